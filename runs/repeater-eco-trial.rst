Repeater ECO: rebuild and first trials
======================================

Release 1.0 left the nets into the lanes as the post-route repair made them,
and the lane views gave scalar input checks at an ideal edge (release record,
section "Setup through the hierarchy"). This record covers the first pass at
the repeater ECO that follows from it: the rebuild of the released design
from an empty build folder, the lane views with an input slew bound, and three
trials of the repeater round on the routed top before its ECO rounds. The ECO
stage itself has not yet run on the released top's final database, and no
sign-off run of the ECO'd top exists.

Rebuild of the released design
------------------------------

The build folder was empty at the start, so both levels were rebuilt from the
RTL with the release commit's flow scripts, which this work leaves unchanged
(``make lane THREADS=14``, then ``make top THREADS=14``, with an empty HOME).

- The lane took 1 h 35 min from synthesis to GDS. Its final timing equals the
  release figures: setup +0.155 ns and hold +0.221 ns at slow, hold +0.034 ns
  at fast (``build/cba_lane/reports/6_final_func_*_timing.txt``).
- ``signoff run signoff/cba_lane.toml --release -j 6`` on that lane gave
  ``SIGNOFF PASS cba_lane: 30 passed`` in 2,032 s, with ``record`` 17 of 17.
  Setup +0.131 ns, hold +0.034 ns (fast), power 32.25 mW and a static drop of
  0.07% are the release figures.
- The top's routed database before its ECO rounds (``9_named``) times as in
  the release build: setup +0.342 ns at slow, hold -0.015, -0.020 and
  -0.034 ns at slow, typical and fast, and H-tree taps spread by 59 and 35 ps
  (``reports/9_named_func_timing.txt``, ``reports/htree_taps_named.txt``).
- After the four ECO rounds the top reads setup +0.366 ns and hold +0.153,
  +0.098 and +0.053 ns (``reports/9_eco_routed_func_timing.txt``).
- The clock ECO and the final stage ran in the next pass, on the same build
  folder: the clock stage again from its start, then the final stage and GDS,
  in 71 min. The final
  database times as release 1.0's: setup +0.372 ns at slow, hold +0.153,
  +0.098 and +0.050 ns at slow, typical and fast, hold buffers 3.31% of cell
  area (``reports/6_final_func_*_timing.txt``); taps spread by 67 and 39 ps,
  insertion 2.649 ns, skew with OCV 0.558 ns (``reports/htree_taps_final.txt``).

Input slew bound and views
--------------------------

``make eco-slew-bound`` on the rebuilt lane gives the table in the plan
(section "Lane input slew bound"). ``dsc_ready`` binds at every slew, and the
lane meets its budgets up to about 0.95 ns; the bound is 0.75 ns, where
``dsc_ready`` keeps +0.037 ns. The lane views written by ``eco/lane_views.tcl``
at eight slews from 0 to 0.75 ns carry 756 check tables and limit 201 input
pins. Written again at each midpoint, the models differ from the tables by at
most 2.4 ps (slow), 1.9 ps (typical) and 1.8 ps (fast). The table's first
column equals the release view's scalar (``dsc_ready`` setup 1.636 ns at slow),
and at 0.75 ns it reads 1.847 ns.

A session with a two-flop test cell showed that the timer reads the tables
(setup 0.57 ns at a 0.6 ns edge, between the 0.5 and 0.75 ns samples) and that
``report_check_types -max_slew`` flags a pin driven at 1.4 ns against the
view's 1.0 ns ``max_transition``.

Routed wires
------------

``eco/wire_capacitance.tcl`` on the rebuilt lane's long two-pin nets (45 nets
of 300 um or more, at least 80% on Metal3 and Metal4) gives a median of
0.175 fF/um at slow and 0.74 ohm/um, against 0.103 fF/um (with the slow scale)
and 0.515 ohm/um of a minimum-width wire in the technology LEF. The plan
scales the LEF by such medians; ``make eco-plan`` takes them from the released
top's own channel nets, which has not run yet. With the lane's medians, the
plan picks ``sg13g2_buf_16`` at up to 1,240 um.

``eco/lane_runs.tcl`` on the placed top gives the longest run of each kind
into the lanes (Manhattan, driver to lane pin): 4,000 um from the west edge
(``sym3_q[15]``), 3,900 um for other die pins (``test_mode``), 2,870 um from
the notch (``drx0_valid`` to ``u_lane0``), 3,115 um lane to lane
(``u_lane2`` ring output to ``u_lane3``) and 1,508 um from the hub
(``dsc_ready`` of ``u_lane0``).

Trials of the repeater round
----------------------------

All trials ran ``eco/repeaters.tcl`` on a copy of ``9_named`` in a scratch
build folder, with the new lane views.

Before the round, 383 of the 752 lane data inputs are over 0.75 ns at slow
(261 at typical, 184 at fast). The worst is ``u_lane3/link_next_in[13]`` at
2.645 ns. 501 are over the plan's 0.5 ns. The database before the ECO rounds
has no repair repeaters on these nets, so no buffer was removed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Repeaters
     - Nets rerouted
     - Largest legalization move
     - Outcome
   * - 1: a repeater beside every driver weaker than ``sg13g2_buf_8``, then
       at most 1,200 um apart
     - 1,118
     - 1,532
     - 59.7 um
     - the incremental global route was still resolving overflow after
       45 min, in FastRoute's maze routing, and was stopped
   * - 2: each driver takes its run as far as the plan's reach for its cell
       (``sg13g2_buf_4`` 1,500 um), repeaters of neighbouring runs staggered
       by 20 um
     - 686
     - 1,100
     - 59.2 um
     - the incremental global route again worked on overflow for over
       45 min, and warned that it took the NDR off the H-tree's tap net
       ``clk_tap_u_lane0``
   * - 2, with ``-allow_congestion -congestion_iterations 10``
     - 686
     - 1,100
     - 59.2 um
     - global route ended with congestion after about 15 min (GRT-0115).
       Detailed routing left 17,925 markers after its first pass, then
       3,810, 4,244, 3,556 and 3,420, and was still running when this pass
       ended

The detailed router's markers after its first and third passes:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
   Short                0      1    832     13   5629      7   1014     15   2795     36    248
   Recheck              1      0   1335      0   2724      0   1357      0   1277      0      0

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 To..a1 To..l1
   Short              795   1614    528    502      6    734

The trial's session, like the flow's ECO rounds, let signals route up to
TopMetal1. The flow's own global route keeps signals on Metal2 to Metal5, and
TopMetal1 carries the straps and the tree. The round now gives the global
router the flow's signal and clock layers and the detailed router the layers
of the flow's detailed route (commit 5b5238d).

Third trial: the cause of the overflow
--------------------------------------

The third trial is the second one with those layers, the flow's layer
adjustments and a stagger of 40 um, on the same copy of ``9_named``
(686 repeaters, largest legalization move 52.1 um, 1,100 nets). Its global
route with ``-allow_congestion`` ended after about 13 min with 18,996 gcells
of overflow (Metal3 12,427, Metal2 3,267, Metal4 2,895, Metal5 407) and
2,778,796 um of wire on the 1,086 nets it routed.

The gcells of the routed database (``dbGCellGrid`` capacity and usage, read
in a session of its own) put all of that overflow west of x = 1,450 um: in the
40 um channel between the die's west edge and ``u_lane0``, and in bands
straight across ``u_lane0`` and ``u_lane1``, where the lanes block every
layer up to Metal5. In the channel the vertical layers read full
(Metal2 15 of 15, Metal4 12 to 13 of 15). The west edge's runs to ``u_lane3``
had been sent across the lanes.

Dropping the layer adjustments changed no figure of the report. The cause was
the order of two steps. The global router counts every wire in the database
as taken when it starts, and frees the wires of the nets it reroutes itself.
The round destroyed the touched nets' wires before the router's end step, as
the flow's ECO rounds do, so their tracks stayed taken in the router's grid and
the new routes had to find room beside their own old wires. With the wires
destroyed after the global route (commit d0ff17a), the same trial read:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          263959         17692            6.70%             0 /  0 /  0
   Metal3          490743         91090           18.56%             0 /  0 /  0
   Metal4          774251         22835            2.95%             0 /  0 /  0
   Metal5          913761         85451            9.35%             0 /  0 /  0
   Total          3204006        217068            6.77%             0 /  0 /  0

with 1,600,171 um of wire. The detailed router then ended with 0 violations,
the antenna check found none, and the held-net check found no changed or open
clock net among 1,996. The whole round, from reading the database to fill,
took 10 min on 8 threads. The flow's own ECO rounds keep their order: they
touch a few hundred short nets, and the release scripts are not changed.

Not run
-------

- The ECO stage (``make eco``) on the released top's final database, its
  hold round, extraction, timing, tap comparison and route checks.
- ``signoff run signoff/cba_top_eco.toml``, the flat run on the ECO'd top,
  the comparison of the lane views with the flat run (``make
  eco-view-check``), the own checks and the scan shift simulation on it.
- ``signoff/cba_top.toml`` on the rebuilt released top.
- Release 1.1.
