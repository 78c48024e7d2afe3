ECO stages on the routed lane and top
=====================================

Both levels now have an ECO stage on their routed database (``flow/eco.mk``).
The stage extracts the routed database with sign-off's parasitics
(``write_corner_spefs``, slow, typical and fast), times it in both modes,
repairs slew, capacitance, fanout, setup and hold on the SPEF at all three
corners, legalizes the new cells with every other cell locked, strips the
wires of the changed nets, and routes them again with antenna rounds and
fill. The result is extracted and timed again, and only then written as
``9_eco.odb``.

Repair runs in the functional SDC with ``scan_en`` and ``test_mode`` free.
That times the scan and reset bypass paths at 10 ns, which is stricter than
the shift mode at 40 ns, and hold does not depend on the period.

Held clock nets
---------------

Every clock net is held as it was routed:

- ``clock_network`` in ``flow/lane/eco_common.tcl`` walks from the ``clk``
  and ``ring_clk`` ports through buffers, inverters and clock gates. On the
  lane it finds 1,499 nets (exactly the nets that the tree builder marked
  CLOCK) and 1,914 cells, which include the tree builder's dummy loads
  (``clkload*``) with open outputs. On the top's global-routed database it
  finds 2,322 nets and 2,760 cells, the H-tree's trunk, legs and taps among
  them.
- These nets and cells are marked dont-touch before ``repair_design`` and
  ``repair_timing``. The stage stops if a held net is on any changed cell,
  since its wires would then be stripped.
- Before each detailed route the wires of the held nets are written again
  with every path of type FIXED. The router reads a net whose wire starts
  FIXED as a fixed net, never rips it, and then runs its rip-up-all
  iterations in incremental mode. Only the type bits change: the words of
  all 1,499 lane wires were compared before and after the rewrite and are
  equal.
- After routing, every held net is compared with its snapshot (each segment
  and via, by layer and box) and walked for connectivity: shapes that touch
  on a common layer join, a via joins its two layers, and a pin joins every
  shape that lands on it. Any changed or open held net fails the stage.

The check was run once on a broken input (``9_eco_routed.odb`` of the lane
with ``clknet_0_clk`` cut after its first path, then with ``ring_clk``'s
wire removed):

.. code-block:: text

   good database: 0 0
   cut clknet_0_clk: changed 1 (clknet_0_clk) open 1 ({clknet_0_clk: delaybuf_41_clk/A clkbuf_1_0_0_clk/A clkbuf_0_clk/X})
   and ring_clk unrouted: changed 2 open 2 ({ring_clk: unrouted} {clknet_0_clk: ...})

At the top the stage also compares the tap report (``flow/top/taps.tcl``) of
the ECO's extracted database with that of ``9_named``. Every tap's late and
early arrival at the slow and the fast corner must agree within 2 ps. The
comparison failed as it should on a copy of a report with one late arrival
moved by 44 ps, and on one with a tap missing.

Why the legs opened
-------------------

The old stage's databases were rebuilt since, so the wires of the four open
legs could not be looked at again. What is known from that run: none of the
tree's cells moved, each open leg was in two pieces with the small one at
the leg's first buffer at the branch point, and the router reported no
violation. The five first buffers of the legs stand side by side at the
branch point in the band, so the legs' double-width wires are densest there.

The router's code gives the likely mechanism. On a database that has wires,
its first iterations keep existing routes. Its later search-and-repair
iterations rip up every net in a clip that has a violation, the tree's
nets included, and join them again only inside that clip. A connection lost
there is not a design-rule violation, so the run ends with none. In the old
stage the tree's nets were not dont-touch either, so nothing kept repair off
them, and whether a leg net was among its 370 rerouted nets was not logged.
In the new stage no clock net was on a changed cell, since the stage stops if
one is. We did not rerun the old stage on the new top to confirm the
mechanism, for lack of time.

On the lane a control run without the FIXED rewrite (dont-touch kept) also
left all 1,499 clock nets unchanged. Its single new buffer gave 12 violations
in the first iteration and none in the second, so no clock net lay in a
ripped clip there. That run shows nothing about the top, which has many more
changes in the band.

Lane
----

The routed lane of 17:36 (``build/cba_lane/9_drt.odb``), copied to
``build/h_eco/lane``:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns), 9_drt
     - Setup WNS (ns), 9_eco
     - Hold WNS (ns), 9_drt
     - Hold WNS (ns), 9_eco
   * - slow, func
     - +0.680
     - +0.680
     - +0.277
     - +0.277
   * - typical, func
     - +1.896
     - +1.896
     - +0.151
     - +0.151
   * - fast, func
     - +2.492
     - +2.492
     - +0.053
     - +0.053
   * - slow, shift
     - +0.923
     - +0.923
     - +0.277
     - +0.277
   * - typical, shift
     - +4.587
     - +4.587
     - +0.151
     - +0.151
   * - fast, shift
     - +6.673
     - +6.673
     - +0.053
     - +0.053

TNS is 0 everywhere. This lane meets timing in the flow's own extraction, so
the ECO had one miss to mend, a fanout of 10 against 8 on ``fanout3281/X``,
which ``repair_design`` split with one buffer. The capacitance misses of the
fourth routed pass (``u_queue/_2258_/X``, 335 fF) are not present in this
lane's extraction at any corner. One cell was added, 2 nets were rerouted,
the route ended with 0 violations and 0 antenna nets, and all 1,499 clock
nets came through unchanged and whole. ``make`` ran the stage from the
committed files in 21 minutes on 4 threads, with the same figures and 1
electrical miss at each corner before against 0 after.

Top
---

The top routed at 18:45 (``build/cba_top/9_route.odb``, with its lane views),
copied to ``build/h_eco/top``. The stage's commands were run one by one from
a shell script in the order of the make rules, not through ``make``.

``9_named`` read 60 electrical misses at the slow corner (slews up to 3.19 ns
against 2.51 ns on ``u_hub/u_fetch`` nets), 7 at typical and 6 at fast, and
hold at the fast corner was only 2 ps. ``repair_design`` found 27 slew, 5
fanout and 1 capacitance misses and mended them with 17 buffers and 17
resized cells. Setup repair found nothing to do, and hold repair added 7
buffers. Of 41 changed cells, 24 are new, and 91 nets were rerouted. The
detailed route started at 1,509 violations (mostly Metal3 shorts at the new
cells) and reached 0 in its fourth iteration. One antenna round followed (3
nets, 3 diodes), whose route went from 51 violations to 0, and no antenna net
was left. The stage took 23 minutes on 4 threads.

.. code-block:: text

   held clock nets 2322, wires changed 0, open 0
   tap slow_1p08V_125C, u_lane3 late -0.001 early +0.000 ns
   tap fast_1p32V_m40C, hub late -0.001 early +0.000 ns
   tap arrivals unchanged within 0.002 ns

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS (ns), 9_named
     - Setup WNS (ns), 9_eco
     - Hold WNS (ns), 9_named
     - Hold WNS (ns), 9_eco
     - Electrical misses, 9_named
     - Electrical misses, 9_eco
   * - slow, func
     - +0.189
     - +0.191
     - +0.151
     - +0.171
     - 60
     - 4
   * - typical, func
     - +1.808
     - +1.809
     - +0.059
     - +0.104
     - 7
     - 3
   * - fast, func
     - +2.723
     - +2.724
     - +0.002
     - +0.051
     - 6
     - 3
   * - slow, shift
     - +2.686
     - +2.680
     - +0.150
     - +0.171
     - 60
     - 4
   * - typical, shift
     - +5.658
     - +5.656
     - +0.059
     - +0.104
     - 7
     - 3
   * - fast, shift
     - +7.323
     - +7.323
     - +0.002
     - +0.051
     - 6
     - 3

TNS is 0 in every row. The misses left are three fanouts of 12 to 20 on the
hub's gated clock nets (``clkbuf_4_5__f_clk_gated_32/X`` and two more), which
are held and so not repaired here, and at the slow corner one capacitance
exactly at its 0.30 pF limit (``wire12522/X``). The taps still spread by
87 ps slow and 50 ps fast, and the skew with OCV stays at 0.840 ns slow
against 0.6 ns, as in ``9_named``.

Not checked
-----------

- Sign-off was not run on either ECO database, so its capacitance and slack
  readings on them are not known. The last whole sign-off runs were on older
  databases of both levels.
- The top stage was not run through ``make`` end to end. Its rules in
  ``flow/eco.mk`` were checked with ``make -n``, and the tap comparison in
  them was run on the reports of this run and on the two broken inputs.
- The held clock nets are not repaired, so the three gated-clock fanout
  misses at the top must be mended ahead of routing.
- DRT-1231 on untouched nets, seen on other designs, did not occur, and the
  stage has no retry for it.
