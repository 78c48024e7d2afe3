Flat timing across the hierarchy
================================

``signoff`` times the top with the lane's Liberty view, so it never sees a
path inside a lane in its placement. ``make flat-timing`` does that in
OpenSTA. It reads both levels' final netlists (``OUT/layout/final.v`` of the
sign-off runs in ``build/signoff/lane`` and ``build/signoff/top``), links
``cba_top``, and reads the top's extracted parasitics and the lane's, the
latter once for each of ``u_lane0`` to ``u_lane3`` with ``-path``. Each mode
(``func``, ``shift``) and corner (slow, fast) gets a session of its own,
because with several corners loaded a clock's latency mixes them. The
session reads the top's SDC with ``clock_tree_built`` set and is then set up
as the sign-off run sets up its own: every clock propagated, on-chip
variation with the SDC's 5% derates on cells and nets, and recovery, removal
and clock gating checks. The parasitics are read again after the SDC, because
the timer keeps each net's reduced model from the arrivals that the SDC asked
for, and a later ``set_load`` would not reach it. Each session takes about 8
minutes on one thread, and the two modes of a corner run side by side, so the
whole run took 14 to 17 minutes on two threads.

Method
------

``scripts/flat_timing.tcl`` writes one line for each item, and
``scripts/flat_summary.tcl`` joins the four sessions. The run fails on any
missed item, on a missing session or item, and on a line that does not
read. Parasitics estimated from placement are accepted only by ``make
flat-timing-dev``, whose verdict is at best DEVELOPMENT and never PASS.

- Parasitics: every driven net must carry them. Outputs that drive nothing,
  such as the tree builder's dummy loads, are left out of the count.
- Boundary paths: setup and hold slack, TNS and the failing endpoints for
  paths from the top's registers and SRAMs into each lane and back, from the
  die ports into each lane and back, and between every pair of lanes. The
  lane pairs that share paths are the link and ring neighbours. Each lane
  must have paths in and out of at least one other lane, or the item fails.
- Insertion delay: the latest late arrival of ``clk`` at any flop, at most
  5.1 ns.
- Skew: the latest late arrival less the earliest early arrival over every
  flop and SRAM clock pin of ``clk``, at most 0.6 ns. The path from the
  ``clk`` port to the last buffer common to all of them is credited once, as
  the timer's pessimism removal does on a path, because its derate moves
  every sink alike. The range of each level's sinks is reported beside it.
- Tap spread: the same measure over the five taps, at most 100 ps. The hub's
  tap is ``clk_hub_root/A``, the root buffer that the H-tree script places.
  A lane's tap is its ``clk`` pin, which is hierarchical in the flat netlist
  and has no arrival of its own. ``scripts/lane_clock_wire.tcl`` drives the
  lane's ``clk`` net from an ideal source in a lane-alone session, which gives
  the delay of the lane's own wire to each cell on the pin. The flat run takes
  that wire, derated as the SDC derates nets, off the arrival at each cell.
  Wire delays are Elmore delays, so the two parts add, and the three cells on
  a routed lane's pin agree on its arrival within 4 ps.
- Lane port budgets: ``scripts/lane_budgets.tcl`` reads the lane's own SDC on
  the lane alone and lists each port's delays. In the flat run an input
  must reach its first cell inside the lane by the required time there,
  as if it arrived at the budget after the mean clock arrival at that lane's
  registers. An output must leave its driver inside the lane by the mean
  arrival plus the cycle, less the setup uncertainty and the output budget.
  Hold is checked alike with the ``-min`` delays. The top's own delays,
  slews and loads at each lane are used, so this holds the budgets in all
  four placements.

Insertion delay, skew and tap spread are judged at the slow corner, as the
specification states them. The fast corner's figures are reported only.
Setup and hold are judged at both.

Fourth routed lane and the third routed top
-------------------------------------------

``make flat-timing`` on the netlists and parasitics of the whole sign-off
runs of the fourth routed lane (``build/signoff/lane``) and of the third
routed top built on it (``build/signoff/top``, final views from the routed
database without the ECO stage, commit 429f193). Every driven net is
annotated in every session (the 2,182 unannotated drivers drive nothing).
The run fails, with 11 items missed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Target
   * - setup WNS, ``func``, all paths (ns)
     - -0.243 (TNS -0.976), inside ``u_merge``
     - +2.649
     - >= 0
   * - hold WNS, all paths (ns)
     - -0.125 (TNS -0.144), into the output SRAM's data inputs
     - -0.027, the same pins
     - >= 0
   * - every top-to-lane, lane-to-top and lane-to-lane group
     - setup and hold met
     - met; worst hold +0.074 ns (``u_lane3`` to ``u_ring``)
     - >= 0
   * - tap spread (ns)
     - 0.098
     - 0.066
     - <= 0.1
   * - insertion delay (ns)
     - 3.383
     - 1.544
     - <= 5.1
   * - skew through the hierarchy (ns)
     - 0.903 (miss)
     - 0.431
     - <= 0.6
   * - lane output budgets
     - met in all four placements
     - met
     - >= 0
   * - lane input budget of ``dsc_ready`` (ns)
     - -0.012 to -0.159 (miss)
     - met
     - >= 0

- The 8x output buffers of the third and fourth lanes met every output
  budget that the second lane missed (``link_out`` was -1.714 ns).
- The ``dsc_ready`` input misses in every placement, the same port on which
  the lane's own sign-off misses setup.
- The hub's hold misses into the output SRAM and its setup miss in
  ``u_merge`` are the ones that the top's ECO stage repaired and that stay
  open while it is left out.
- The latest sinks come 0.95 ns after the earliest, before the common trunk
  is taken off. The lanes' own trees spread by 0.51 ns.

An earlier run on the ECO's database of the same top, whose four legs were
open, read a tap spread of 0.200 ns and partly annotated legs. That is how
the opens were first seen in flat timing.

Second routed lane and the top on it
------------------------------------

The run of record reads the netlists and extracted parasitics of the two
sign-off runs started at 00:13 and 00:14: the second routed lane
(``build/signoff/lane``, with its clock fanout, slew and hold fixes) and the
top built on the routed lane (``build/signoff/top``). Both are on RTL commit
edaf14a. Every driven net was annotated in every session, and the 2,058
unannotated drivers are the tree builder's dummy loads. The run fails, with 14
items missed.

.. list-table::
   :header-rows: 1

   * - Figure
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - setup WNS, all paths (ns)
     - -0.048
     - +2.642
     - +1.392
     - +6.886
   * - hold WNS, all paths (ns)
     - -0.024
     - -0.001
     - -0.024
     - -0.001
   * - top to lanes, setup / hold (ns)
     - +4.126 / +0.804
     - +7.729 / +0.175
     - +34.125 / +0.804
     - +37.729 / +0.175
   * - lanes to top, setup / hold (ns)
     - +2.395 / +0.767
     - +6.938 / +0.268
     - +32.395 / +0.767
     - +36.939 / +0.268
   * - lane to lane, setup / hold (ns)
     - +1.633 / +1.787
     - +6.886 / +0.615
     - +31.633 / +1.787
     - +36.886 / +0.615
   * - die ports to lanes, setup / hold (ns)
     - +1.344 / +1.040
     - +4.109 / +0.337
     - +1.392 / +1.040
     - +6.886 / +0.337
   * - insertion delay (ns)
     - 3.504
     - 1.538
     - 3.504
     - 1.538
   * - skew (ns)
     - **0.958**
     - 0.414
     - **0.958**
     - 0.414
   * - tap spread (ns)
     - 0.095
     - 0.053
     - 0.095
     - 0.053
   * - worst lane budget, input setup (ns)
     - **-0.297** (``u_lane0``, ``dsc_ready``)
     - +2.136
     - +15.551
     - +18.172
   * - worst lane budget, output setup (ns)
     - **-1.714** (``u_lane2``, ``link_out[23]``)
     - +1.907
     - +17.428
     - +18.835
   * - worst lane budget, input / output hold (ns)
     - +0.311 / +0.289
     - +0.073 / +0.052
     - +0.311 / +0.289
     - +0.073 / +0.052

Every path across a lane boundary meets setup and hold in both modes at both
corners, the lane-to-lane links and the ring included. The worst hold across
a boundary is +0.175 ns at the fast corner, from ``u_hub/u_fetch`` into
``u_lane2/u_queue``. Lane-to-lane hold is at least +0.615 ns. The tap spread
meets the 100 ps target, at 95 ps (slow) and 53 ps (fast), and the insertion
delay is 3.504 ns against 5.1 ns. The misses are these:

- Skew, 0.958 ns at the slow corner. The hub's sinks arrive from 2.522 to
  3.504 ns (earliest early, latest late), and each lane's from about 2.50 to
  3.25 ns. The latest hub flop (``u_hub/u_pack/u_buffer``) is 0.25 ns after
  the latest lane flop, and the hub alone spreads by 0.98 ns.
- Lane output budgets, up to -1.714 ns at the slow corner on ``link_out`` of
  ``u_lane0``, ``u_lane2`` and ``u_lane3``. Each lane output leaves through a
  ``sg13g2_buf_1`` port buffer, and the top drives the channel to the
  neighbouring lanes with it directly. The lane's own SDC assumes 10 fF. The
  top must buffer each lane output at the pin, or the lane must drive harder.
- Lane input budgets on ``dsc_ready``, -0.145 to -0.297 ns in all four lanes
  at the slow corner. This ready enters logic inside the lane before any
  register, toward ``u_link/link_out``, and it is 0.29 ns worse than on the
  first routed levels.
- Setup inside the hub, -0.048 ns from ``u_hub/u_merge/_5930_`` to
  ``u_hub/u_merge/_5888_``, and hold at the hub's output buffer SRAM,
  -0.024 ns (slow) and -0.001 ns (fast) into
  ``u_hub/u_obuf/u_sram.u_macro/A_DIN[58]``. Neither crosses a boundary.

.. code-block:: text

   PASS  func/slow/clock/taps      0.095  <=0.1   latest late 0.941 less earliest early 0.799 (0.142) less 0.047 common to all at clk_trunk_buffer_2/X
   FAIL  func/slow/clock/skew      0.958  <=0.6   28278 flop and SRAM clock pins, latest late 3.504 less earliest early 2.499 (1.005) less 0.047 common to all at clk_trunk_buffer_2/X
   FAIL  func/slow/budget/u_lane2/output_setup  -1.714  >=0  180 ports, worst link_out[23], mean clk arrival 2.932
   FAIL  func/slow/budget/u_lane0/input_setup   -0.297  >=0  184 ports, worst dsc_ready, mean clk arrival 2.920

The misses stand in ``signoff/pending`` under ``flat_timing_setup``,
``flat_timing_hold``, ``flat_timing_clock_skew`` and ``flat_timing_budget``.

The first routed levels (lane sign-off run of 22:05, top built on the placed
lane's view) gave these figures at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - first routed levels
     - second routed levels
   * - setup WNS, all paths (ns)
     - -0.727
     - -0.048
   * - hold WNS, all paths, slow / fast (ns)
     - -0.081 / -0.037
     - -0.024 / -0.001
   * - worst boundary hold, fast (ns)
     - +0.071
     - +0.175
   * - insertion delay (ns)
     - 3.602
     - 3.504
   * - skew (ns)
     - 1.014
     - 0.958
   * - tap spread (ns)
     - 0.090
     - 0.095
   * - worst lane output budget (ns)
     - -1.870
     - -1.714
   * - worst lane input budget (ns)
     - -0.007
     - -0.297

Development runs on placement estimates
---------------------------------------

Before the routed levels existed we ran ``make flat-timing-dev`` on the lane
after its clock tree (``build/cba_lane/7_cts.odb``) and the top after global
routing (``build/cba_top/8_grt.odb``), both with parasitics estimated from
placement. It showed the same two faults, larger: a skew of 1.69 ns and a
lane output budget missed by 0.43 ns, where ``u_lane2`` drove ``link_out[23]``
into 0.588 pF with a 3.66 ns slew.

.. code-block:: text

   3    0.143    0.902    0.920    4.767 ^ u_lane2/u_link/lane_locked_reg/Q (sg13g2_sdfrbpq_1)
   5    0.588    3.663    2.853    7.620 ^ u_lane2/output1874/X (sg13g2_buf_1)
   1    0.062    0.418    1.678    9.299 ^ u_lane3/input1699/X (sg13g2_buf_1)

An early version read the lane taps at the first cell inside each lane. The
lane's own ``clk`` net runs 175 um to one cell and 600 um to another, so the
taps read 40 to 100 ps late on estimates. With the first routed top and the
lane on estimates the spread was 0.189 ns, where the pins gave 0.095 ns. The
taps are now read at the pins.

Checks of the script
--------------------

- On placement estimates, a lane-alone run of the lane's own SDC on the same
  netlist gave +0.132 ns for the worst queue and descriptor input, against
  -0.048 to +0.102 ns in the four flat placements. The flat figure differs by the top's real slew
  at each lane input and by taking the mean arrival in place of one
  reference register.
- The self-test (``make own-checks-selftest``, run record "Own checks of
  hold buffers, lane utilization and unknown outputs") feeds it lane budgets
  longer than the cycle, a session cut short and a missing lane SPEF, and it
  fails on each.
- The sign-off extraction may declare ``|`` as the SPEF divider, since the
  flat layout has slashes in its names. With the divider set to ``|`` no
  name under ``-path u_lane0`` was found (727,179 warnings), so the files are
  read with the netlist's divider, and then every driven net is annotated.

Not done
--------

- The lane's ``dsc_ready`` input budget is not met, so the budgets are not
  proven in any placement (the output budgets now are).
- The typical corner is not run.
- The run was made on copies of the sign-off runs' netlists and parasitics
  (``build/checks/inputs2``), taken when each run had written them, not by
  ``make signoff``.
