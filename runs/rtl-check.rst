Register comparison with the RTL
================================

The ``rtl`` check of ``signoff`` pairs the registers of the final netlist with
those of the RTL and proves each pair's next state equal. In the whole
sign-off runs of the fourth routed lane and the third routed top it failed at
both levels, while ``equiv`` against the synthesized netlists passed. Both
failures came from registers that the check could not pair, and every miss sat
behind them.

We ran the check on floorplan databases of our own, with scratch
configurations that point ``[files]`` at them and keep the rest of
``signoff/cba_lane.toml`` and ``signoff/cba_top.toml``. The check reads the
netlist of the database, so a floorplan is enough: the lane's floorplan gave
the same 116 misses as the routed lane.

Lane
----

Floorplan of the lane as synthesized by the committed flow
(``build/signoff/h_rtl-lane``, 101 s at two threads):

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 101 s
           fail registers: 116 of 5818 registers' next states differ from the RTL: u_acq.sync_state[1], u_acq.u_corr.metric[0], ...
           note: 101 registers of the RTL have no partner: u_acq.u_corr.plus_abs_im[11], u_acq.u_corr.plus_abs_im[6], ...
           note: 4 registers of the final netlist have no partner: u_regs._2370_, u_ring_node._1172_, u_ring_node.state[0], u_ring_node.state[1]

``points.txt`` held these groups:

.. list-table::
   :header-rows: 1

   * - Points
     - Registers
   * - unmatched, ``u_ring_node``: state, mode, held request, response and ring output
     - 92
   * - unmatched, ``u_acq.u_corr.metric``
     - 18
   * - unmatched, ``u_acq.u_plsdec.second_round``
     - 5
   * - unmatched, ``u_acq.sync_state[1]``
     - 1
   * - only in the RTL, ``u_acq.u_corr.plus_*``
     - 88
   * - only in the RTL, ``u_acq.u_plsdec.first_round``
     - 11
   * - only in the RTL and only in the netlist, ``u_ring_node.state[0]``, ``state[1]``
     - 2 and 2
   * - only in the netlist, ``u_regs._2370_``, ``u_ring_node._1172_``
     - 2

The two netlist flops with generated names hold registers that reset to one:
``miss_field[0]`` of the register bank (reset value 3) and ``mode[1]`` of the
ring node (reset to ``MODE_DISCARD``). ``dfflibmap`` maps such a register as a
reset flop between two inverters, so the flop holds the complement and its
output net has no name. Synthesis named flops after the net on Q once they
were mapped, which left these two with generated names. The ring node's mode
decides its state machine, so the state and every ring register behind it were
left unproved, and ``lock_misses`` from ``miss_field`` took the frame sync
state with it.

Synthesis now names every flop after its register before ``dfflibmap``
(``rename -wire -suffix _reg`` on the generic flops), at both levels. With the
same RTL this changes only the names of the 30 lane flops that reset to one
(``u_corr.sof_re`` and ``sof_im`` bits, nine in ``u_regs`` and
``u_ring_node.mode[1]``). All other register names are as before.

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 115 s
           fail pending/registers: nothing fails under the pending row cba_lane:rtl:registers: remove the row
           note: not a full proof: 48 of 18436 compare points rest on 20000 random cycles (u_acq.u_corr.sof_im[10], ...)

Once the two set flops had partners, the registers that synthesis merged
(``plus_*``, which equal ``minus_*`` at 25 terms, and the ``first_round`` leaf
bits that hold their index after the first cycle) were paired as well, so they
needed no change. The 48 undecided points (``u_corr.sof_re`` and ``sof_im``,
``u_plsdec.project_i`` and ``project_q``) rest on the random runs. On the
scanned database of the same build (``2_scan``) both ``rtl`` (7 of 7) and
``equiv`` (6 of 6) pass.

Top
---

The top had no flop renaming at all, and its ring node carries the same
``mode[1]`` (``u_hub.u_ring._1122_`` in the sign-off run). The second cause is
in the output buffer. ``ts_keep`` only takes ``8'hFF`` and ``8'hF0``, so its
upper half was four registers that are zero after reset and one from the first
word on, and the skid copy of that half (``skid_side[12:9]``) has no reset and
is only ever loaded with ones. Synthesis kept one flop for the upper half and
tied the skid copy to one, and the check cannot show that the skid copy is one
whenever it is used.

``cba_obuf`` now holds each half of ``ts_keep`` in one register
(``keep_upper``, ``keep_lower``), and the skid register keeps only the lower
half. The outputs are unchanged in every cycle. A side-by-side simulation of
the old and new ``cba_obuf`` compared every output for 2,000,000 random cycles,
with a reset about every 100,000 cycles and 774,355 words sent, and found no
difference. It reported a difference from the first cycle when the new upper
half was given a reset value of one. The top's bench passes 16 of 16 runs at 1,000 words per kcycle,
and the packer's unit bench passes.

.. list-table::
   :header-rows: 1

   * - Top floorplan
     - Outputs differing
     - Registers differing
     - RTL registers without partner
     - Netlist registers without partner
   * - no renaming, new ``cba_obuf``
     - 0
     - 85 of 5,661 (ring node, ``rel_valid``, ``rel_words``)
     - 6
     - 5 (``rel_valid``, ``u_hub.u_ring._1122_``)
   * - renaming, old ``cba_obuf``
     - 3 (``ts_keep[5]`` to ``ts_keep[7]``)
     - 1 of 5,678 (``u_hub.u_obuf.ts_keep[4]``)
     - 7 (``skid_side[12:9]``, ``ts_keep``)
     - 0
   * - renaming, new ``cba_obuf``
     - 0
     - 0
     - 0
     - 0

The last build passes ``rtl`` with nothing in ``points.txt`` and ``equiv``
6 of 6 (``build/signoff/h_rtl-top``). Both versions of ``cba_obuf``
synthesize to 24,217 cells and 5,662 flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - lane, ``rtl``
     - 116 of 5,818 registers differ
     - every register proved, 48 of 18,436 points on random runs
   * - lane, ``equiv``
     - pass
     - pass (floorplan and scanned databases)
   * - lane synthesis, same RTL
     - 24,489 cells, 472,042 um2, 5,779 flops
     - 24,676 cells, 474,383 um2, 5,779 flops
   * - top, ``rtl``
     - 3 of 259 outputs and 45 of 5,674 registers differ
     - pass
   * - top, ``equiv``
     - pass
     - pass

The lane's cell count moves by 0.8% because ABC sees the renamed netlist in
another order. The lane's "before" figure is from its floorplan and the top's
from its whole sign-off run.

Not checked
-----------

- No routed database of either level was built with these changes, so the
  ``rtl`` figures rest on floorplan and scanned databases.
- The rows ``cba_lane:rtl:registers`` and ``cba_top:rtl:*`` in
  ``signoff/pending`` no longer cover any failure and must be removed.
- Coverage and mutants were not run on the new ``cba_obuf``.
