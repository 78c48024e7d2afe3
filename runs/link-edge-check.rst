Link counter edge check
=======================

The lane's ``link_out[22:0]`` carries ``has_counter`` and the counter of the
newest descriptor. The interface specification (section "Lane link") fixes
the edge: a descriptor with a counter that is loaded onto ``dsc_*`` at edge e
shows its counter after edge e + 1, whatever ``dsc_ready`` does meanwhile.
Bits 22 to 0 are zero after ``rst_n``, a reset between the two edges loses
the update, and a descriptor without a counter leaves the bits unchanged.
Review row R26 found that the unit bench ``lanedata`` only checked that
``link_out`` carried the newest counter some time after the descriptor, so
the edge was not covered.

Check
-----

We wrote the check from that section alone. A monitor in
``tests/unit/lanedata_tb.sv`` keeps the expected ``link_out[22:0]`` and
compares it after every edge of ``clk`` for the whole bench. It takes edge e
as a load when ``dsc_valid`` rises there, or when ``dsc_valid`` stays high
after a transfer there. A descriptor with a new counter changes the
expected value from edge e + 1, so the check fails if the counter shows after
edge e or is missing after edge e + 1. The monitor clears the expected value
while ``rst_n`` is low, so a reset between the two edges drops the load.

The bench counts each checked load by kind and fails if a kind was never
seen. Two steps were added at the end of the bench:

- ``link counter edge``: ``dsc_ready`` is held low while two frames with
  counters arrive, so the first descriptor is held and the second waits in
  the receiver. When ``dsc_ready`` rises, the second follows the first's
  transfer back to back. A frame without a counter follows.
- ``main reset on the link edge``: ``rst_n`` falls at the falling edge of
  ``clk`` after ``dsc_valid`` rises, so between e and e + 1. Bits 22 to 0
  must be zero in reset and 10 cycles after it.

The bad inputs are built by ``make unit-lanedata-link-mutants``, which patches
a copy of one RTL file in the build folder with ``sed`` and expects the bench
to print ``BENCH FAIL`` with a ``link_out[22:0]`` error. The early copy of
``cba_frx`` takes the counter from the receiver's descriptor store at edge e.
The late copy of ``cba_link`` adds one register stage ahead of the counter.
The RTL in ``rtl/`` is unchanged (last RTL commit 7b608a7).

Runs
----

Commands, from commit 9b8f9ff with the bench change, Verilator 5.046 with 4
build threads::

   make unit-lanedata UNIT_BUILD=build/h_r26/unit
   make unit-lanedata-link-mutants UNIT_BUILD=build/h_r26/unit

The design passes:

.. code-block:: text

   cycle 6349: link counter edge
   cycle 6377: main reset on the link edge
   link edges checked: after idle 6, back to back 1, held 1, without counter 43
   reads checked 1095, words sent 2455
   BENCH PASS

The early copy fails at every checked load with a counter, including the held and back-to-back
cases (cycles 6356 and 6367):

.. code-block:: text

   ERROR at cycle 1010: link_out[22:0] 6a5a5a, expected 000000
   ERROR at cycle 6356: link_out[22:0] 555555, expected 4abcde
   ERROR at cycle 6367: link_out[22:0] 6aaaaa, expected 555555
   BENCH FAIL (7 errors)

The late copy fails in the same places, one edge later:

.. code-block:: text

   ERROR at cycle 1011: link_out does not carry the newest counter
   ERROR at cycle 1011: link_out[22:0] 000000, expected 6a5a5a
   ERROR at cycle 6357: link_out[22:0] 4abcde, expected 555555
   ERROR at cycle 6368: link_out[22:0] 555555, expected 6aaaaa
   BENCH FAIL (8 errors)

We also ran two copies by hand, which are not make targets. One takes the
counter from every descriptor, with or without a counter, and the other keeps
the pending load through ``rst_n``. The previous bench from commit 9b8f9ff
was run against all four copies for comparison.

.. list-table::
   :header-rows: 1

   * - RTL
     - Previous bench
     - Bench with the edge check
   * - ``rtl/`` as committed
     - PASS
     - PASS
   * - counter a cycle early (``cba_frx``)
     - PASS
     - FAIL, 7 errors
   * - counter a cycle late (``cba_link``)
     - FAIL, 1 error (only the good-frame check)
     - FAIL, 8 errors
   * - counter taken without ``has_counter`` (``cba_frx``, by hand)
     - FAIL, 1 error (``LINK_PREV`` read)
     - FAIL, 3149 errors
   * - pending load kept through reset (``cba_frx``, by hand)
     - PASS
     - FAIL, 28 errors

Not covered
-----------

- One back-to-back load is checked. With ``dsc_ready`` low the receiver
  starts a new frame only once the previous descriptor has reached ``dsc_*``,
  so this bench does not build longer runs.
- ``dsc_ready`` is held low or high. The monitor would check any other
  pattern, but the bench drives none, such as a pulse between e and e + 1.
- The reset is asserted between the falling and rising edges only, never on
  a rising edge of ``clk``.
- Bit 23 and ``lane_locked`` are not checked here, because this bench drives
  no symbols. The neighbours' view through ``cba_top`` is not checked.
