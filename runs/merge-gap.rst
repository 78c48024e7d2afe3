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
Synthesis gives 26,064 cells for the hub (25,947 in release 1.0). The stages
up to the routed database read:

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
that session happens for the tree's route. The main route therefore needs the
blockages before its session's first ``detailed_route``, for example with the
tree routed and saved in a session of its own. That change is not made yet,
and until it is, the stage's spread check fails on the 85 ps at ``9_named``.
