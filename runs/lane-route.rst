Lane routing to GDS
===================

The lane of commit edaf14a now goes past detailed placement through four more
stages: ``7_cts`` (clock tree), ``8_grt`` (global route, timing repair and
antennas), ``9_drt`` (fill and detailed route) and ``10_final`` (database,
netlist, DEF and GDS). ``make lane-final`` builds them, and ``make lane``
builds everything to GDS. ``make lane-ci`` still stops at detailed placement.
The stages run at five threads, and both the slow and the fast corner are
loaded from the clock tree on. We made three routed passes, each judged by a
sign-off run.

First pass
----------

Global route used layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5, and put an ``sg13g2_antennanp`` beside the first
cell of each of the 190 signal inputs. It had no overflow. Setup read
-0.850 ns at the slow corner, so the stage repairs setup and hold on the
global routes, in an incremental route, before antenna repair. Detailed
routing then converged to no violations in five iterations (6,158, 1,140,
..., 0) and 15 min 41 s.

The sign-off run on this layout passed lock, design, size, structure,
placement, grid, parasitics, corners, equiv, routing, constrained,
exceptions, clocks, sdc, lvs, macros, bench, power, ir and drc, and failed
these:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 7 nets break an antenna rule: net1730 on Metal4 at u_queue/release_words[9]_reg/D (ratio 278.95, at most 200.00), ...
   FAIL  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_queue/wire2391/A 4.032 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_queue/_2261_/X 312.2 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_frx/previous_clock/X 16 (at most 8)
   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.036698 ns (at least 0), u_queue/buffer_word[63]_reg/Q to u_queue/u_sram_odd.u_macro/A_DIN[63]
   FAIL  crossings    1 of 2 items passed

Coverage and gate simulation failed too, on the RTL and on the synthesized
netlist alike. We stopped the run in the mutants check, which does not read
the layout, to free the cores for the second pass.

Second pass
-----------

- Antennas. Seven nets that detailed routing lengthened on Metal4 broke the
  rule, up to a ratio of 348. Detailed routing now checks antennas, and for
  up to three rounds takes the fill out, repairs with diodes, puts the fill
  back and routes again.
- Slew and capacitance. After timing repair, the incremental route sent
  ``u_queue/head_data[32]`` from the channel mouth down the west side of the
  lower SRAM, along its south edge and up the 6.7 um strip between the SRAM
  and the east die edge into the channel (about 2.2 mm). The stage now
  repairs slew and capacitance once more on the routes that the repair left.
- Clock fanout. The tree builder left the root of the gated
  ``u_frx/previous_clock`` tree driving 16 buffers. The clock tree stage now
  splits any clock buffer above eight loads by position, with buffers made in
  the database, because ``insert_buffer`` crashed with a segmentation fault
  in ``makeNewInstName`` on these nets.
- Hold. The SRAM data inputs missed by 37 ps at the fast corner with
  extracted parasitics, against +23 ps in the flow's estimate. The hold
  margin of both repairs is now 0.1 ns.
- Crossings. The lane configuration had no ``[[crossing]]`` entries. It now
  lists the ring handshake synchronizers, the held data on both sides of the
  handshake (qualified by the synchronized request and acknowledge) and the
  two reset synchronizers.

With the larger hold repair, the first global route ended with two overflows
on Metal5 in the queue channel (x = 583 um, y = 878 to 893 um):

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   comment: capacity:19 usage:20 overflow:1

The adjustments are now 0.4 on Metal3 and 0.1 on Metal5, which gives the
channel more horizontal tracks, and global routing had no overflow. The
sign-off run passed crossings, antenna and every check up to the decks, and
failed two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_queue/u_sram_even.u_macro/A_REN 0.6612 ns (at most 0.5952)
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.1065 ns (at least 0), dsc_ready to u_link/link_out[9]_reg/D; 9 of 11758 endpoints miss, by 0.8133 ns in all

The global-route estimate had read -0.089 ns on its worst path, and the
``dsc_ready`` path was not among the worst there. We stopped this run too,
before drc and the function checks, once the flat timing of both levels had
shown more on the lane's ports.

Third pass
----------

- Setup repair at global route now works to a margin of 0.2 ns, the largest
  difference that we saw between its estimate and extraction on a port path.
- The last electrical repair works to 25% slew margin, because the SRAM read
  enable was within its limit in the estimate.
- Every output port buffer is made ``sg13g2_buf_8``. The flat run of both
  levels ("Flat timing across the hierarchy") found lane outputs driven by
  ``sg13g2_buf_1`` into up to 0.588 pF of top wiring, with a 3.66 ns slew, and
  the lane's output budgets missed by up to 1.714 ns. 180 buffers were
  changed.

Global route read -0.023 ns (TNS -0.031 ns) after repair, with no overflow.
Detailed routing took 17 min 37 s to no violations. The antenna rounds then
left one net of eight, because a diode does not lower its ratio:

.. code-block:: text

   Net: link_next_in[11]
     Pin:   hold5404/A (sg13g2_dlygate4sd3_1)
       Layer: Metal4
         Cumulative area ratio:  226.14
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Sign-off of the third pass
--------------------------

The whole run (both modes, every group) on the third pass ended with
``SIGNOFF FAIL``. Setup and hold are met in every mode and corner, the
electrical misses are down to the one SRAM pin, and drc, lvs, routing,
power, ir, gatesim, coverage and bench pass:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: link_next_in[11] on Metal4 at hold5404/A (ratio 226.14, at most 200.00)
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_queue/u_sram_even.u_macro/A_REN 0.7275 ns (at most 0.5952)
   FAIL  slack        39 of 40 items passed
           fail pending/setup/*: nothing fails under the pending row cba_lane:slack:setup/*: remove the row
   FAIL  mutants      1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
   FAIL  rtl          5 of 6 items passed
           fail registers: 111 of 5830 registers' next states differ from the RTL: u_ring_node.ring_out_data[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cba_lane: run once with --record, and commit it
   SIGNOFF FAIL cba_lane (not signed off): 23 passed; failed: mutants, rtl, antenna, slack, record; open: electrical

- The slack failure is the stale pending row for the second pass's setup
  miss, which is now removed. Setup is met, +0.105 ns.
- The read enable of the even SRAM is driven by an ``sg13g2_nor2b_1`` over a
  net of about 100 um, and its slew grew from 0.661 to 0.728 ns. The global
  route estimate keeps it within the limit even at 25% margin, so a repair
  on extracted parasitics (an ECO on the routed database) is needed.
- The ``rtl`` differences all lie behind ``u_ring_node``, whose state
  register synthesis recoded (``state[1]``, ``state[2]_reg`` and
  ``state[3]_reg`` have no RTL partner). ``equiv`` against the synthesized
  netlist passes, so the layout keeps the netlist's logic. Synthesis without
  FSM recoding should clear it, but we have not tried it.
- Mutants are the testbench's. Every miss stands in ``signoff/pending``.

Fourth pass
-----------

The fourth pass (commit eb31b66) answers the third pass's sign-off misses
with changes to synthesis and to the global route stage. The outline and the
pins are unchanged.

- Synthesis keeps the RTL's state encodings (``-nofsm``), since the rtl
  comparison failed on every register behind the ring node's recoded state.
- Every one-fold cell that drives an SRAM input becomes two-fold before
  global routing (5 cells, among them the read enable's ``sg13g2_nor2b_1``).
- The port diodes go in after timing repair, one beside each of the first
  four loads of a port net (191 diodes), so that a hold buffer that repair
  puts on a port net gets its own diode.
- The antenna rounds after detailed routing work to a 20% margin.

Global route read -0.011 ns after repair (slow, estimated), with no
overflow. Detailed routing and its antenna rounds reached 0 violations and 0
antenna nets. The whole flow ran in 44 min at five threads from the clock
tree on, and synthesis, placement and the tree took 5 min.

The whole sign-off run (``--record``, every group, both modes) gave
``SIGNOFF FAIL`` with 23 groups passing:

.. code-block:: text

   PASS  placement, grid, crossings, macros, parasitics, corners, bench, power,
         equiv, constrained, clocks, exceptions, sdc, lvs, routing, coverage,
         ir, drc, gatesim (24 of 24)
   FAIL  antenna      fail pending/nets: nothing fails under the pending row cba_lane:antenna:nets: remove the row
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_queue/_2258_/X 335.4 fF (at most 300), u_queue/_2257_/X 307.3 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.13636 ns (at least 0), dsc_ready to u_link/link_out[7]_reg/D; 13 of 11754 endpoints miss, by 0.6448 ns in all
   FAIL  mutants      fail pending/all: nothing fails under the pending row cba_lane:mutants:all: remove the row
   OPEN  rtl          fail registers: 115 of 5832 registers' next states differ from the RTL: u_acq.u_corr.metric[0], ...
   FAIL  record       fail pending/run: nothing fails under the pending row cba_lane:record:run: remove the row

- The antenna net and the read enable's slew are gone. The stale rows for
  them, for the mutants (now 28 of 30 and 18 of 20, after the bench's new
  ``decode`` run) and for the record are removed from ``signoff/pending``.
  The run wrote the lane's figures to ``runs/signoff.csv``.
- Setup misses by 0.136 ns on the ``dsc_ready`` input to ``link_out``, the
  same port path that the second pass missed, and two drivers in the queue
  carry 7 to 12% more than their 300 fF. Both want the repair on extracted
  parasitics that the lane flow does not have yet (the top has it, as
  ``flow/top/eco.tcl``).
- The rtl comparison still fails, now on 115 registers: the ring node's
  ``state`` has a partner name on both sides but is not paired, and the
  correlator's ``plus_*`` and the decoder's ``first_round`` registers were
  merged by synthesis. Keeping the state encoding did not clear it, so the
  cause is still open. ``equiv`` against the synthesized netlist passes.

Figures
-------

All timing is from sign-off, with extracted parasitics. The second pass's
drc, power and ir were not run. Cell area counts every placed cell except
fill and the SRAMs, and the share is of the core less the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
     - Third pass
     - Fourth pass
   * - setup WNS, ``func`` slow (ns)
     - +0.137
     - -0.107 (TNS -0.813)
     - +0.105
     - -0.136 (TNS -0.645)
   * - hold WNS, fast (ns)
     - -0.037
     - +0.010
     - +0.022
     - +0.049
   * - global route overflow
     - 0
     - 0
     - 0
     - 0
   * - router violations, antenna nets
     - 0, 7
     - 0, 0
     - 0, 1
     - 0, 0
   * - electrical misses
     - 5 pins
     - 1 pin
     - 1 pin
     - 2 pins (capacitance)
   * - cells, cell area
     - not counted
     - 32,623, 649,971 um2 (60.6%)
     - 32,729, 654,525 um2 (61.1%)
     - 32,643, 654,240 um2 (61.0%)
   * - static drop, VDD
     - 0.08% (0.97 mV)
     - not run
     - 0.08% (0.96 mV)
     - 0.11% (1.27 mV)
   * - drc, lvs
     - pass, pass
     - not run, pass
     - pass, pass
     - pass, pass

Further figures of the fourth pass from its sign-off run: mean clock
arrival of ``clk`` 2.095 ns slow and 0.926 ns fast, clock skew 0.510 ns,
skew of the port registers 0.177 ns, clock slew 75 ps (typical), power
33.7 mW (12.2 mW in the clock), 1,459,789 um of signal wire.

Further figures of the third pass from the sign-off run: mean clock arrival
of ``clk`` 2.232 ns slow and 0.984 ns fast, clock skew 0.366 ns, skew of the
port registers 0.133 ns, clock slew 57 ps (typical), power 33.6 mW (12.2 mW
of it in the clock), 1,464,960 um of signal wire. Hold buffers take 8,802 um2,
1.34% of the cell area.

Stage times of the third pass at five threads: ``7_cts`` 4 min 44 s (second
pass), ``8_grt`` 7 min, ``9_drt`` 57 min (18 min of routing and three antenna
rounds of 10 to 13 min), ``10_final`` and the GDS 14 s.

Not checked
-----------

- Density rules (``[decks] density``) are not run, and the GDS has no metal
  fill beyond the fill cells.
- The flat timing of both levels was not run on the third pass. On the
  fourth it is in "Flat timing across the hierarchy".
- The lane has no ECO stage yet for the setup and capacitance misses of the
  fourth pass.
- The third pass's database is kept only outside the repository. The top's
  trial on it (runs/top-route.rst) is not repeatable from the committed flow.
- The sign-off runs of the first two passes were stopped early, the first in
  mutants and the second before drc and the function checks.
