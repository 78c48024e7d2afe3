First sign-off pass at both levels
==================================

``signoff`` ran on the routed lane and on the routed top, every group and
both modes, to see each class of violation before closure. Nothing is signed
off. Every failure has a row in ``signoff/pending``.

Lane
----

Two whole runs were made on the lane, one on each routed pass (records in
Lane routing to GDS). The first pass failed antenna (7 nets), electrical
(slew, capacitance and a clock buffer with 16 loads), fast-corner hold
(-0.037 ns into an SRAM's data input), crossings (no entries yet), coverage
and gatesim. The flow and the configuration were mended, and the second run
gave:

.. code-block:: text

   PASS  lock, design, size, structure, crossings, lvs, placement, equiv,
         routing, grid, parasitics, corners, antenna, macros, clocks,
         constrained, exceptions, sdc, bench, coverage
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_queue/u_sram_even.u_macro/A_REN 0.6612 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.1065 ns (at least 0), dsc_ready to u_link/link_out[9]_reg/D

The second run stopped in its drc group when its processes were stopped,
so power, ir, drc, gatesim, mutants and rtl have no result on the second
pass. On the first pass power, ir, drc and lvs passed, and gatesim failed on
a start-up weakness of the bench that has since been mended: the lane's
gatesim then passed 22 of 22 items on both netlists of the second pass
(``--only lock,design,bench,gatesim``).

Top
---

The whole run on the routed top (built on the first routed lane's views)
gave:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, antenna, routing,
         bench, corners
   FAIL  crossings    8 of 9 items passed (an entry that matched nothing, since removed)
   FAIL  parasitics   652 of 38866 loaded nets have no or partial parasitics
   FAIL  electrical   245 slews up to 6.18 ns, 117 capacitances up to 844 fF (slow)
   FAIL  slack        setup -0.131 ns (ts_ready), hold -0.024 ns slow and -0.001 ns fast
   ERROR power, ir    the parasitics do not fit the layout (instance u_lane0/drx_data\[0\]_diode:A not found)
   ERROR lvs          12 of 13 items passed; the lane has no passing run

The edge diodes were named after the lane pin they guard
(``u_lane0/drx_data[0]_diode``), which the readers take for a pin inside the
lane. The flow now names them without the slash, but the top has not been
routed again. The unbuffered nets that lane pins drive across the channels
give the slew and capacitance failures.

That run also stopped when its processes were stopped, after lvs. The
groups it had not reached ran again on the same database with ``--only``:

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  grid         7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 253.81 ps (at most 150), u_hub/u_pack/u_buffer/_11020_/CLK; 116 of 5668 pins over
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   FAIL  macros       14 of 15 items passed
           fail lef/cba_lane: 6 differences from the LEF that the layout was made with: the obstructions on Metal1, ...
   PASS  gatesim      22 of 22 items passed
   FAIL  rtl          4 of 6 items passed
           fail outputs: 3 of 259 outputs differ from the RTL: ts_keep[5], ts_keep[6], ts_keep[7]
           fail registers: 92 of 5670 registers' next states differ from the RTL: ring_out_valid, ring_out_data[0], ...
           note: 5 registers of the final netlist have no partner: u_hub.u_ring._1205_, u_hub.u_ring._1206_, u_hub.u_ring.state[2], u_hub.u_ring.state[3], u_hub.u_ring.mode[2]

Synthesis recoded the ring node's two state registers, and every register
that the ring node's state feeds is left without a proven partner. The
netlist matches the synthesized netlist (equiv passes), so the next step is
to keep the encoding in synthesis and see whether the misses go, before
looking for a functional difference. The output buffer's ``ts_keep`` bits
are not yet diagnosed.

Coverage and mutants of the top run in CI (both pass).

Whole runs on the fourth lane and the third top
-----------------------------------------------

Both levels were built from a clean build folder by the flow of commit
429f193 (the frozen RTL; records in Lane routing to GDS, fourth pass, and
Routing the top, third routed top), and ``signoff`` ran whole on each, every
group and both modes, with ``--record``, the lane first. The rebuilt
databases gave the same flow figures as the earlier build of the same
commit (lane synthesis 24,485 cells; top taps 84 ps slow and 69 ps fast,
flow setup +0.039 ns and hold -0.139 ns, cell area 732,266 um2).

Lane (``build/signoff/lane``, 44 min at four threads): ``SIGNOFF OPEN``, 25
groups passing, among them drc, lvs, antenna, crossings, power (33.67 mW),
ir (0.11%), gatesim (24 of 24), coverage and mutants. The open groups, each
under its row in ``signoff/pending``:

.. code-block:: text

   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_queue/_2258_/X 335.4 fF (at most 300) (and shift)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.13636 ns (at least 0), dsc_ready to u_link/link_out[7]_reg/D; 13 of 11754 endpoints miss
   OPEN  rtl          fail registers: 116 of 5818 registers' next states differ from the RTL

Top (``build/signoff/top``, 43 min at six threads): ``SIGNOFF OPEN``, 25
groups passing, among them drc, lvs (12 of 12), antenna, parasitics,
crossings, power (173.06 mW, each lane at its own run's 33.67 mW), ir
(0.33%, 3.9 mV, at the 72 VDD and 58 VSS points of the power sources),
gatesim (24 of 24), coverage, mutants and macros. The open groups:

.. code-block:: text

   OPEN  electrical   fail slew/func/slow_1p08V_125C: 166 pins over; worst u_hub/u_fetch/_1346_/B 3.953 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 139 pins over; worst input4967/X 871.4 fF (at most 600)
                      (108 at typical, 70 at fast; the same in shift)
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.24287 ns, u_hub/u_merge/_6183_/Q to u_hub/u_merge/_5889_/D; 13 of 12281 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.12543 ns, u_hub/u_obuf/u_stage/_2113_/Q to u_hub/u_obuf/u_sram.u_macro/A_DIN[49]
                      (typical -0.050 ns, fast -0.027 ns; the same in shift)
   OPEN  clocks       fail slew/func/typ_1p20V_25C: 220.6 ps (at most 150), u_hub/u_pack/u_buffer/_10648_/CLK; 108 of 5662 pins over (and shift)
   OPEN  rtl          fail outputs: 3 of 259 outputs differ from the RTL: ts_keep[5], ts_keep[6], ts_keep[7]
                      fail registers: 45 of 5674 registers' next states differ from the RTL
   OPEN  levels       fail cba_lane: build/signoff/lane/report.json says OPEN

Both runs wrote their figures to ``runs/signoff.csv``.

A first top run of this build was started beside the lane's run and was
stopped: its lvs reported ``nothing shows that this macro is clean`` for
``cba_lane``, since the lane's run had not yet finished, and its clocks group
failed without a pending row. The row was added and the top ran again once
the lane had finished; that is the run above. The order lane first, then top,
is the one ``make signoff`` keeps.

The figures behind the open rows:

- The top's setup and hold misses and its electrical misses are those that
  the top's ECO stage repaired (Routing the top, third routed top). It stays
  out of the flow until it keeps the H-tree's wires whole. Why sign-off reads
  the ``u_merge`` path 0.28 ns slower than the flow's own extraction is not
  yet diagnosed.
- The packer's gated tree breaks the typical corner's 150 ps clock slew
  limit; moving the gated roots beside their gates did not cure it.
- Both ``rtl`` failures sit behind registers that synthesis merged or
  re-encoded (``ts_keep``, the ring node's state, the correlator's sums),
  while ``equiv`` against the synthesized netlist passes at both levels.
