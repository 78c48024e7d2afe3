MERGE_GAP during a running gap
==============================

A write of ``MERGE_GAP`` did not act on the gap already running. The
interface specification (hub registers, ``MERGE_GAP``) and the protocol notes
(section "Heads of the group") void the last counter once ``MERGE_GAP``
cycles have passed since the group last took a frame, and nothing latches the
register, so its present value applies. ``cba_merge`` loaded ``merge_gap``
into a down-counter at each group take and voided the counter when it reached
zero, so a new value was seen only after the next take. Lowered from 200,000
to 1,260 at take + 7,077, the last counter was still valid at take + 9,430;
raised from 4,000 to 60,000 at take + 1,000, it went void at take + 4,000.

Fix
---

The merge now counts the cycles since the last take while the last counter
is valid, and voids it once that count is at least ``MERGE_GAP`` (commit
a96f7a1). With an unchanged value the void comes in the same cycle as
before: in the cycle after ``MERGE_GAP`` cycles, and at 0 in the cycle after
the take. The count ends with the void, so it cannot wrap.

The other registers that feed the datapath were read for the same pattern.
``MERGE_TIMEOUT`` is taken when a head becomes the head, as the specification
states. The lane compares its counts with ``SYNC_CFG`` and its metric with
``SYNC_THRESH`` where they are used, and ``QSHIFT`` and ``ACQ_EN`` act
directly. No other register value is copied into a running count.

Tests
-----

Both tests were run on a copy of the hub with the old ``cba_merge`` and
failed, and pass on the new one.

- Top bench, run ``merge``: ``MERGE_GAP`` raised from 3,000 to 6,000 after a
  take, with bit 22 of ``GROUP_STATUS`` still 1 at take + 3,200 and 0 at take
  + 6,200; then lowered from 200,000 to 1,000 once 1,200 cycles have passed,
  with bit 22 at 0 in the next read. The take is bounded from outside (tb
  notes). Old hub::

      ERROR at cycle 25255: GROUP_STATUS past the old MERGE_GAP of node 4 is 00056afd, expected 00456afd
      ERROR at cycle 52973: GROUP_STATUS after lowering MERGE_GAP of node 4 is 00400000, expected 00000000
      BENCH FAIL GROUP_STATUS past the old MERGE_GAP of node 4 is 00056afd, expected 00456afd (2 errors)

- Hub unit bench (``make unit-hub``), ``case_merge_gap_write``: six cases of
  a gap with and without a write, each checked for its first void cycle.
  Old hub: ``FAIL hub_tb: 7 errors``, for example ``merge gap of 200 written
  as 600 in cycle 100: last counter void from cycle 201 of the gap, expected
  601``. A copy with ``>`` in place of ``>=`` failed five cases by one cycle.

On the new hub, ``make function-ci THREADS=6`` (``signoff run
signoff/cba_top.toml --only lock,design,bench,coverage,mutants``) passed
every group: bench 16 of 16 items, coverage 13 of 13, mutants 2 of 2 with
the same three survivors as before (``bad[0]`` in ``cba_merge``, ``scan_en``
on a hub clock gate's test enable, one bit of ``plus_re`` in ``cba_corr``).
``make unit`` passed all four unit benches. The ``merge`` run takes 84,109
cycles (81,098 before) and the twelve runs 713,946.

Layout of the top
-----------------

The lane does not change. It was rebuilt from its RTL with ``make lane
THREADS=14`` (90 min), and ``signoff run signoff/cba_lane.toml -j 6``
(``build/signoff/lane``) gave SIGNOFF PASS, 30 groups, with the release
figures to the last digit: setup +0.131147 ns, hold +0.033654 ns, 32.248 mW,
25,963 cells at synthesis.

The top was laid out again from synthesis with ``make top THREADS=14``.
Synthesis gives 26,064 cells for the hub (25,947 in release 1.0; sign-off
counts 26,058). The stages up to the routed database of this first layout,
whose main route ran in the same session as the tree's, read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - With the fix
   * - Detailed placement, setup (estimated, ideal clocks)
     - not kept
     - +0.043 ns
   * - H-tree taps, slow / fast
     - 67 / 39 ps
     - 73 / 45 ps
   * - Routed and named (``9_named``), setup slow
     - +0.342 ns
     - +0.212 ns
   * - ``9_named``, hold slow / typ / fast
     - -0.015 / -0.020 / -0.034 ns
     - +0.014 / +0.013 / +0.003 ns
   * - After the four ECO rounds, setup slow
     - +0.366 ns
     - +0.191 ns
   * - After the four ECO rounds, hold slow / typ / fast
     - +0.153 / +0.098 / +0.053 ns
     - +0.168 / +0.101 / +0.054 ns

The worst setup path after the rounds is the descriptor SRAM's write address
(``u_desc/write_ptr[2]`` into ``u_desc/u_sram``, +0.191 ns), not the merge.

The ECO stage then failed its tap check::

    tap slow_1p08V_125C, u_lane0 late +0.032 early +0.028 ns
    spread slow_1p08V_125C, 0.082 ns
    tap fast_1p32V_m40C, u_lane0 late +0.020 early +0.018 ns
    spread fast_1p32V_m40C, 0.049 ns
    tap arrivals MOVED or missing

The coupling of ``clk_tap_u_lane0`` in the extracted SPEF went from 0.5 fF at
``9_named`` to 72.9 fF after the first round, 72.4 fF of it to
``dsc_counter[8]``. The first round changed a cell on that lane output, the
net lost its wires, and the detailed router put it on the Metal3 track beside
the tap net, which runs 850 um at y = 1289.4 um. The tree's double rule
covers only Metal5 and TopMetal1, and the tap nets' Metal2 to Metal4 runs had
nothing to keep a rerouted net off their neighbouring tracks.

The main route had already done the same on another tap. At ``9_named``
``clk_tap_u_lane1`` couples 74.3 fF to ``u_hub/u_fetch/net8845``, which the
detailed router put on the next Metal3 track along most of the tap's 670 um run;
in the release top that tap net had 10 fF of coupling. Its tap comes 45 ps after
``u_lane0``'s, and the spread at ``9_named`` is 85 ps at slow, so the stage's
spread check (80 ps) would have failed even with ``u_lane0`` unmoved:

.. code-block:: text

    tap u_lane0  late 0.907 early 0.821 leg 0.412
    tap u_lane1  late 0.952 early 0.862 leg 0.457
    tap u_lane2  late 0.920 early 0.833 leg 0.425
    tap u_lane3  late 0.910 early 0.823 leg 0.414
    tap hub      late 0.927 early 0.839 leg 0.432
    tap_spread_ns 0.085 target 0.100 met

Fix in the ECO rounds (``tree_keepouts`` in the top's held-net procedures):
while a round routes, the free tracks within two pitches of every Metal2 to
Metal4 run of the H-tree's trunk, leg and tap nets are blocked, 10 um short of
each end. Wires already there stay and split a blockage, since the stage's
tap check compares against them, and the blockages are removed before the
database is written. The tree's double rule already keeps Metal5 and
TopMetal1 clear. On ``9_named`` the procedure gives 21 blockages with no wire
inside, for example 658 um and 704 um beside ``clk_tap_u_lane0``;
``clk_tap_u_lane1`` gets none on Metal3, because ``net8845`` and other wires
already hold its neighbouring tracks.

A rerun of the stage with the fix (after the main route below) gave, after
its first round, the same repair as before (56 cells changed, 26 added, 122
nets rerouted), 0 router markers, no held wire changed, and 0.5 fF of
coupling on ``clk_tap_u_lane0`` against 72.9 fF without the blockages. The
router needed 23 iterations to clear 5 Metal2 shorts that its first pass left
beside the blockages. The rest of that run was cut off by the end of the
session.

The same blockages were tried in the main route, made after the tree's own
route and before the other nets' route in the same session (14 blockages, one
on each side of each run). They had no effect: ``net8845`` took the same
Metal3 track at y = 1514.94 um beside ``clk_tap_u_lane1`` (1515.36 um), and
``9_named`` read the same timing and taps to the picosecond. The detailed
router seems to take blockages only when it first loads the design, which in
that session happens for the tree's route.

Main route in two sessions
--------------------------

The route stage is now two sessions (commit 3158809). The first routes the
trunk, legs and taps alone, gives them their diodes, holds them, puts every
other net's guides back and writes ``9_tree.odb``. The second loads that
database, checks that it holds the same 13 tree nets and 39,933 nets with
guides as the first session wrote, makes the 14 blockages beside the tree's
Metal2 to Metal4 runs, and only then routes the other nets; it removes the
blockages after the antenna rounds. ``make top THREADS=14`` was run again
from the route stage on the same placed and filled database.

- The main route's last pass (after one antenna round) left router markers
  at one place only: Metal2 spacing, 30 nm short, between
  ``u_hub/u_desc/net10829`` and one of the blockages at (733.31, 1542.94) um
  (two markers, each listed twice). The blockage is removed before the
  database is written, so nothing stands on the other side of that gap. The
  ECO rounds, whose markers the ECO stage checks, ended with none, and the
  sign-off run's drc group reads the GDS.
- Tap nets at ``9_named``: coupling 0.0 fF on each of the four lane taps
  (``clk_tap_u_lane1`` 74.3 fF before), 11.5 fF on the hub's tap, which
  is mostly to the hub's own leaf nets.
- Taps at ``9_named``, slow: ``u_lane0`` 0.908, ``u_lane1`` 0.913 (0.952
  before), ``u_lane2`` 0.919, ``u_lane3`` 0.910, hub 0.927 ns late; spread
  59 ps (85 before). Fast: spread 32 ps (52 before).
- ``9_named`` timing: setup +0.220 ns, hold +0.017 / +0.015 / +0.004 ns at
  slow / typical / fast, 52 electrical misses at slow that the ECO rounds
  mend.
- ECO rounds: round 1 changed 57 cells, added 28 and rerouted 124 nets;
  round 2 changed 3, added 3 and rerouted 6; rounds 3 and 4 changed nothing.
  No held wire changed and no net was left open. After the rounds: setup
  +0.230 ns, hold +0.174 / +0.105 / +0.054 ns, 0 electrical misses at any
  corner, shift mode setup +1.232 ns.
- The stage's tap check passed: every tap within 0.002 ns of ``9_named`` at
  both corners, spread 57 ps slow and 31 ps fast.

Clock stage and final database
------------------------------

The clock ECO stage then ran on the rounds' result as the flow has it: two
rounds of plan and edit against the lanes' window, an ECO round, and a last
clock round.

- Rounds: 7 cells moved and 28 nets rerouted, then 1 and 11, then 3 and 6
  after the repair round; 0 shorts against held clock nets left (5 before the
  last round), 0 open or antenna nets, 0 router markers; no register clock
  pin over 0.140 ns at the typical corner.
- Taps after the stage: unchanged within 0.001 ns at both corners, spread
  57 ps slow and 31 ps fast.
- ``9_clock_routed``, func mode: setup +0.223 ns, hold +0.174 / +0.105 /
  +0.050 ns at slow / typical / fast, 0 electrical misses; shift mode setup
  +1.231 ns.
- ``make check-hold``: hold buffers 1.72% of the lane's cell area and 5.73%
  of the top's, against under 8%. The top's final database holds 39,201
  logic cells.

Skew through the hierarchy: missed
----------------------------------

The stage's window report, which times the routed top with the final lane's
netlist and parasitics in every slot as the flat run does, reads over the
0.6 ns target at every step:

.. list-table::
   :header-rows: 1

   * - Database
     - Hub latest late
     - Hub earliest early
     - Skew with OCV
   * - ``9_eco`` (before the clock stage)
     - 2.823 ns
     - 1.992 ns
     - 0.785 ns
   * - ``9_clock1_routed``
     - 2.716 ns
     - 2.032 ns
     - 0.637 ns
   * - ``9_clock_routed``
     - 2.730 ns
     - 2.046 ns
     - 0.638 ns

The lanes' sinks span 2.072 to 2.550 ns and the credit common to all is
0.047 ns, so the lanes alone leave room. The final H-tree report
(``htree_taps_final``) reads ``skew_with_ocv_ns 0.637 target 0.600 MISSED``
at slow and 0.342 ns at fast.

Cause, read from the window reports and the clock path of the latest sink
(``u_hub/u_fetch/rel_words[6]_reg``, 2.730 ns late):

- The latest sinks are the hub's ungated registers in its west part, on leaf
  nets 14 to 22 of ``clk_hub_regs`` (x = 440 to 550 um); leaf nets 11, 12,
  26 and 33 to 35, up to x = 920 um, are also past the window. They are fourteen
  ``buf_16`` stages from the pin; the earliest hub sinks (``u_pack`` output
  registers on ``clkbuf_7_95__f``) are thirteen.
- The leaf buffers sit at the centre of their loads, as the H-tree stage
  places them, so the wire from ``clkbuf_7_14__f`` at x = 1227 um to
  ``clkbuf_leaf_18`` at x = 464 um spans about 790 um between the cells. It costs 110 ps, with a
  slew of 0.243 ns at the leaf's input.
- The window plan can move a late gated group's clock gate to an earlier net,
  but has no edit for a late ungated leaf, so these groups stay "outside"
  (19 of them in the last plan).
- The clock stage made them later: leaf 18 went from 2.694 ns at ``9_eco`` to
  2.716 and then 2.730 ns. The moved gates and clones of the first round
  load nets near the hub's root (for example ``clk_clone_eco1_1`` beside
  ``clkbuf_0_clk_hub_regs``), which lie above these leaves too.

Even at the 2.694 ns of ``9_eco``, the skew against the hub's earliest early
sink of 2.046 ns would be 0.601 ns. Section "Clock window from the lanes'
earliest sink" gives the change that followed.

Sign-off and own checks of the top
----------------------------------

``make signoff-top THREADS=12`` (``signoff run signoff/cba_top.toml -j 12
--record``, ``build/signoff/top``, 3,775 s, most of it the drc group) on the
final database above, with the lane's run of this section beside it:

- SIGNOFF PASS cba_top: 30 passed; not applicable: frozen, rebuilt, faults,
  record.
- Setup +0.223353 ns (func, slow; the descriptor SRAM's write address), hold
  +0.174291 / +0.105451 / +0.05024 ns at slow / typical / fast; shift mode
  setup +1.231247 ns.
- 167.09 mW, IR drop 0.28% (3.42 mV), 0 drc violations, 0 router
  violations, 26,058 cells at synthesis as sign-off counts them.
- bench 16 of 16, coverage 13 of 13, mutants 2 of 2 with the same three
  survivors, gatesim 24 of 24, lvs 12 of 12.
- ``--record`` rewrote the top's rows of ``runs/signoff.csv`` with these
  figures.

Own checks (``make own-checks``, on the two sign-off runs' netlists and
parasitics; ``build/checks``):

- ``check-util``: PASS, 51.80% against 52.0 +- 0.5%.
- ``check-hold``: PASS, 1.72% (lane) and 5.73% (top).
- ``xcheck``: PASS, 19 control outputs known in all 428 samples.
- Flat run (``build/checks/flat``): FLAT TIMING FAIL, 2 items, both the skew
  (func and shift at slow): 0.638 ns against 0.6, latest late 2.730 ns at
  ``u_hub/u_fetch/rel_words[6]_reg``, earliest early 2.046 ns, 0.047 ns
  common. Every other item passes:

  - setup +0.223 ns (slow, the same path as sign-off's), shift +1.231 ns;
    the die inputs into ``u_lane3`` now pass with +1.773 ns at slow (worst
    ``sym3_i[2]``; release 1.0 had +0.014 ns on ``sym3_q[6]``);
  - hold +0.216 ns slow, +0.034 ns fast (inside ``u_lane0``, into its
    queue SRAM); top-to-lane and lane-to-lane hold at least +0.124 ns (fast,
    ``u_lane3`` into the hub's ring node);
  - taps 59 ps slow and 32 ps fast against 100 ps; insertion 2.730 ns slow
    and 1.277 ns fast against 5.1 ns; skew 0.342 ns at fast;
  - lane port budgets in all four placements: worst input setup
    ``dsc_ready`` +0.202 ns, input hold +0.128 ns, output setup +2.012 ns,
    output hold +0.087 ns.

  The flat run wrote its row ``flat_timing_clock_skew`` to
  ``signoff/pending``.
- ``make scan-sim``: PASSED, shift simulation of all 20 chains in the final
  netlists of the lane and the top.

The top at this RTL is therefore signed off by ``signoff``, and misses one
target of the specification in the project's own flat run: skew through the
hierarchy, 0.638 ns against 0.6 ns.

Clock window from the lanes' earliest sink
------------------------------------------

Three clock-stage trials on the ECO rounds' result above (``9_eco``), each
read at the window report of its first round (``9_clock1_routed``):

.. list-table::
   :header-rows: 1

   * - Plan
     - Hub latest late
     - Hub earliest early
     - Skew with OCV
     - Outcome
   * - Room split below and above the lanes; late leaves placed back
       toward their drivers; no gate moves onto a net above the latest sinks
       that is not above the earliest
     - 2.731 ns
     - 2.063 ns
     - 0.622 ns
     - second round stopped: a placed leaf (``clkbuf_leaf_77_clk_hub_regs``)
       found no place off the held wires within 15 um of its row
   * - As above, and the buffer above a subtree whose sinks are late
       together taken out
     - 2.770 ns
     - 2.016 ns
     - 0.708 ns
     - stopped by hand in its second round
   * - Window from the lanes' earliest sink (commit 2b08daf)
     - 2.769 ns
     - 2.076 ns
     - 0.650 ns
     - run on to the end of the stage, below

What the trials showed, read from the window reports and the clock paths of
the latest sinks:

- A placed leaf gains about 50 ps. ``clkbuf_leaf_19_clk_hub_regs``, moved
  from 520 to 780 um in x, had 63 ps of wire at its input instead of 110 ps,
  0.154 ns slew instead of 0.243 ns, and 16 ps more on its own net.
- In the first trial the gates' clones on the register tree's root
  (four of ``clkbuf_0_clk_hub_regs`` on ``clk_hub_regs``, two of
  ``clkbuf_1_1_0_clk_hub_regs`` on ``clknet_0_clk_hub_regs``) made
  ``clkbuf_0_clk_hub_regs``'s output 26 ps later and every register sink up
  to 0.05 ns later. While the hub's earliest sink is the earliest of all, such
  a shift does not change the skew; once the hub's early sinks are trimmed up
  to the lanes' earliest, it adds to it one for one.
- Taking out ``clkbuf_7_14__f_clk_hub_regs`` and
  ``clkbuf_5_2_0_clk_hub_regs`` put their loads on the nets above them
  (``clknet_5_3_0_clk_hub_regs`` and ``clknet_3_0_0_clk_hub_regs``) and made
  the sinks below those nets' other buffers later, up to 2.770 ns
  (``clkbuf_leaf_33_clk_hub_regs``, below ``clkbuf_7_15__f_clk_hub_regs`` on
  ``clknet_5_3_0_clk_hub_regs``): the plan's estimate, one stage's delay,
  leaves out the load that the input net gains. That edit was dropped.
- With the room split equally, the window ended at 2.610 ns and about twenty
  groups of the hub's register tree lay past it; from the lanes' earliest
  sink it ends at 2.689 ns, and the early side costs only trims.

The change (commit 2b08daf): the window starts at the lanes' earliest early
arrival with all the room above the lanes, and a margin of 0.03 ns (the
flow's reading and the flat run's agreed to the picosecond on the top of
commit 479d3e1); a late ungated leaf moves from its registers' centre toward
its driver, at most half way and 300 um; a gate moves onto a net above the
latest sinks only where no other net serves; a placed cell that lands under
a held wire is tried up to three rows away; and a last balance round runs on
the clock stage's result (``9_balance``).

Clock stage and balance round at commit 2b08daf
-----------------------------------------------

``make top THREADS=14`` from the clock stage, on the ECO rounds' result of
section "Clock stage and final database" (the stages before it unchanged).
The stage was stopped once by hand in its last timing step; that step and the
ones after it were then run with the recipe's own commands, and ``make top``
went on from its result.

.. list-table::
   :header-rows: 1

   * - Database
     - Hub latest late
     - Hub earliest early
     - Skew with OCV
   * - ``9_eco``
     - 2.823 ns
     - 1.992 ns
     - 0.785 ns
   * - ``9_clock1_routed``
     - 2.769 ns
     - 2.076 ns
     - 0.650 ns
   * - ``9_clock_routed`` (clock stage)
     - 2.725 ns
     - 2.112 ns
     - 0.606 ns
   * - ``9_balance_routed`` (balance round)
     - 2.701 ns
     - 2.105 ns
     - 0.581 ns

The lanes' sinks span 2.073 to 2.550 ns and the credit is 0.047 ns; the
window ends at 2.689 ns.

- First round (plan of 33 edits): three leaves placed
  (``clkbuf_leaf_18`` to ``20_clk_hub_regs``, 250 to 290 um east), twelve
  trims in front of early groups, five trims bypassed, six gates moved with
  two clones; the seven input entries of the packer found no listed net near
  with room and stayed.
- Second round: the seven input entries onto one clone of
  ``clkbuf_1_1_0_clk_hub_regs``, five packer words onto two more clones.
  Repair round: fast hold -0.004 ns before, +0.050 ns after, 63 cells.
  After the stage, input entry 5 was the latest group, 2.725 ns, the farthest
  of the seven gates on that clone; the next was 2.696 ns.
- Balance round (plan of 5 edits): ``clkbuf_leaf_21_clk_hub_regs`` placed,
  four gates moved (two onto new clones); repair round: fast hold -0.019 ns
  (-0.225 ns total) before, +0.050 ns after, 79 cells; the last clock round
  mended 11 shorts of repair cells' nets against held clock wires.
- Every round: 0 shorts left, 0 open or antenna nets, 0 router markers, no
  held wire changed; no register clock pin over 0.140 ns at the typical
  corner. Taps unchanged within 0.001 ns, spread 57 ps slow and 31 ps fast.
- ``9_balance_routed``, func mode: setup +0.221 ns, hold +0.177 / +0.109 /
  +0.050 ns at slow / typical / fast, 0 electrical misses; shift mode setup
  +1.230 ns. The latest sinks are the west leaves (``clkbuf_leaf_15`` and
  ``20_clk_hub_regs``, 2.700 ns) and packer word 14's gate (2.699 ns).

Sign-off and own checks at commit 2b08daf
-----------------------------------------

``make signoff-top THREADS=12`` (``signoff run signoff/cba_top.toml -j 12
--record``, ``build/signoff/top``, 2,985 s) on the final database of the
balance round, with the lane's run of section "Layout of the top" beside it:

- SIGNOFF PASS cba_top: 30 passed; not applicable: frozen, rebuilt, faults,
  record.
- Setup +0.221094 ns (func, slow; the descriptor SRAM's write address), hold
  +0.176669 / +0.108841 / +0.050054 ns at slow / typical / fast; shift mode
  setup +1.230253 ns.
- 167.22 mW, IR drop 0.28% (3.42 mV), 0 drc violations, 0 router
  violations, 26,058 cells at synthesis as sign-off counts them.
- bench 16 of 16, coverage 13 of 13, mutants 2 of 2 with the same three
  survivors, gatesim 24 of 24, lvs 12 of 12.
- ``--record`` rewrote the top's rows of ``runs/signoff.csv`` with these
  figures.

Own checks (``make own-checks``, on the two sign-off runs' netlists and
parasitics; ``build/checks``):

- ``check-util``: PASS, 51.80% against 52.0 +- 0.5%.
- ``check-hold``: PASS, 1.72% (lane) and 5.90% (top; 2,360 hold cells).
- ``xcheck``: PASS, 19 control outputs known in all 428 samples.
- Flat run (``build/checks/flat``): FLAT TIMING PASS, 0 items failed, 0
  problems:

  - skew 0.581 ns at slow in both modes against 0.6 ns: latest late 2.701 ns
    (``u_hub/u_fetch/qrd_addr[4]_reg``), earliest early 2.073 ns (in
    ``u_lane3``), 0.047 ns common; 0.343 ns at fast;
  - the hub's sinks 2.105 to 2.701 ns, the lanes' 2.073 to 2.550 ns at slow;
  - setup +0.221 ns (slow, the descriptor SRAM's write address), shift
    +1.230 ns; die inputs into ``u_lane3`` +1.753 ns (``sym3_i[2]``);
  - hold +0.197 ns slow, +0.034 ns fast (inside ``u_lane0``, into its queue
    SRAM); top-to-lane and lane-to-lane hold at least +0.127 ns (fast,
    ``u_lane3`` into the hub's ring node);
  - taps 59 ps slow and 32 ps fast; insertion 2.701 ns slow and 1.292 ns
    fast;
  - lane port budgets in all four placements: worst input setup
    ``dsc_ready`` +0.202 ns, input hold +0.128 ns, output setup +2.012 ns,
    output hold +0.087 ns.

  The flat run removed its row ``flat_timing_clock_skew`` from
  ``signoff/pending``, which is now empty.
- ``make scan-sim``: PASSED, shift simulation of all 20 chains in the final
  netlists of the lane and the top.

The H-tree report of the final database (``htree_taps_final``), which times
the lanes by their view, reads ``skew_with_ocv_ns 0.595 target 0.600 met`` at
slow and 0.343 ns at fast, tap spread 57 and 31 ps.

The stricter antenna deck was run on the top's GDS of this layout as
``make handoff`` leaves it (``make antenna-strict ANTENNA_LEVELS=cba_top``,
``build/checks/antenna/cba_top``): FAIL, 22 gate polygons of 11 gates over a
cumulative ratio of 200. One is the lane's known gate at 201.00; one gate at
201.47 lies at the same place in each of the four lane slots; six are the
top's own: 207.05 at (1552.6, 118.5) um, 203.09 at
(1384.0, 120.5), 201.90 at (1788.6, 1507.0), 200.58 at (1940.3, 1429.4),
200.56 at (1933.0, 318.3) and 200.02 at (2711.6, 394.0). Release 1.0's top
had none of its own under this deck. The kit's deck (sign-off's antenna
group) passes. Looked up by location in the final database: the first two
lie inside the descriptor SRAM (``u_hub/u_desc/u_sram.u_macro``, its input
pins' gates), the next two in hold buffers of ``u_desc``
(``hold10783`` on ``dsc_words[26]``, ``hold10707`` on ``dsc_counter[65]``),
and the last two in fanout buffers (``fanout9622`` and ``fanout10108``).
