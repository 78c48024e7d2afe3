Release 1.0 pass
================

This pass built the release databases of both levels, ran ``signoff`` whole on
each with ``--record``, ran the flat run, the own checks and ``make handoff``
on them. The lane is the closure lane, unchanged. The top was rebuilt from its
lane views with the hub tree at 400 um repeaters (9b8f9ff), the ECO stage
holding every clock net through its antenna repair (d76624e), and one
detailed route of all nets, the route of the second top in the record "Closure pass"
(420d161). Every figure below names the report it
comes from; the whole runs are ``build/signoff/lane`` and
``build/signoff/top``, the flat run ``build/checks/flat``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cba_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.009757 ns (at least 0), u_hub/u_pack/state[2]_reg/Q
         to u_hub/u_pack/region_wdata[48]_reg/D; 1 of 12281 endpoints miss

The lane's run started on d76624e; no file that the lane reads changed after
it. The top's run ended ``SIGNOFF OPEN cba_top (not signed off): 28 passed; open:
slack``, with drc, lvs, ir (0.29%), power (166.33 mW), gatesim, mutants and
levels passing.

Top ECO stage
-------------

The ECO stage ran on the release top and kept every clock net
(``reports/9_eco_summary.txt``):

.. code-block:: text

   cells changed 78, added 48, nets rerouted 165
   held clock nets 1994, wires changed 0, open 0
   tap arrivals unchanged within 0.002 ns

Before it, the routed top had 63 slew, capacitance and fanout misses at the
slow corner (``9_named_func_electrical_slow.txt``). After it there are none at
any corner, and sign-off's ``electrical`` passes. The stage's repair of fanout
put ``fanout12411`` (``sg13g2_buf_1``, 0.80 ns) into the packer's select tree
after its setup repair had read that path on estimated wires. Routed and
extracted, that one path misses setup by 10 ps, and the flow's final timing
(``reports/6_final_func_slow_timing.txt``, -0.010 ns) and sign-off (-0.0098
ns) agree. A second ECO round was not run in this pass.

H-tree report
-------------

Tap arrivals of the release top, routed and extracted, 5% OCV, in ns from the
``clk`` pin (``reports/htree_taps_final.txt``, also in the hand-off):

.. code-block:: text

   corner slow_1p08V_125C, 5558 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.922 early 0.835 leg 0.422
   tap u_lane1  late 1.048 early 0.948 leg 0.547
   tap u_lane2  late 0.921 early 0.833 leg 0.420
   tap u_lane3  late 0.911 early 0.824 leg 0.410
   tap hub      late 0.941 early 0.852 leg 0.440
   tap_spread_ns 0.176 target 0.100 MISSED
   hub_sink_arrival_ns min 2.143 max 2.860
   insertion_ns 2.860 target 5.100 met
   corner fast_1p32V_m40C
   tap u_lane0  late 0.425 early 0.385 leg 0.210
   tap u_lane1  late 0.525 early 0.475 leg 0.310
   tap u_lane2  late 0.428 early 0.388 leg 0.213
   tap u_lane3  late 0.420 early 0.380 leg 0.205
   tap hub      late 0.438 early 0.396 leg 0.223
   tap_spread_ns 0.124 target 0.100 MISSED

The leg to ``u_lane1`` is 0.12 ns slower than the others: its route weaves
around the strap via stacks (record "Closure pass", section "Leg to u_lane1
on the second top"). The hub's sinks now span 2.143 to 2.860 ns, against
2.263 to 3.200 ns on the closure top.

Flat run
--------

``make flat-timing`` on both whole runs' netlists and SPEF, four sessions
(func and shift at slow and fast). 305 items pass and 5 fail.

.. code-block:: text

   FAIL  func/slow/setup/all        -0.010  worst u_hub/u_pack/state[2]_reg/Q to u_hub/u_pack/region_wdata[48]_reg/D
   PASS  func/slow/hold/all          0.174
   PASS  func/fast/hold/all          0.052
   PASS  func/slow/clock/insertion   2.860  <=5.1
   FAIL  func/slow/clock/skew        0.874  <=0.6  latest late 2.860 less earliest early 1.939 less 0.047
   FAIL  func/slow/clock/taps        0.180  <=0.1  latest late 1.050 less earliest early 0.823 less 0.047
   INFO  func/fast/clock/skew        0.455
   INFO  func/fast/clock/taps        0.126

The shift sessions give the same clock figures. Hold on every top-to-lane,
lane-to-top and lane-to-lane group is met in both modes; the worst are
(``build/checks/flat/report.txt``):

.. code-block:: text

   func/slow/hold/u_lane3_to_top        0.348  u_lane3/u_ring_node/ring_out_data[7]_reg/Q to u_hub/u_ring
   func/slow/hold/u_lane0_to_u_lane1    1.441  u_lane0/u_ring_node/ring_out_data[0]_reg/Q to u_lane1/u_ring_node
   func/fast/hold/u_lane3_to_top        0.150  u_lane3/u_ring_node/ring_out_data[7]_reg/Q to u_hub/u_ring/held_bad_reg/D
   func/fast/hold/top_to_u_lane2        0.305  u_hub/u_fetch/rel_words[21]_reg/Q to u_lane2/u_queue/release_words[1]_reg/D
   func/fast/hold/u_lane0_to_u_lane1    0.546  u_lane0/u_ring_node/ring_out_data[0]_reg/Q to u_lane1/u_ring_node/reg_addr[0]

The lane budgets are met in all four placements at slow and fast: the worst
input setup is ``dsc_ready`` at ``u_lane3`` (+0.266 ns), the worst input hold
``scan_in[0]`` at ``u_lane1`` (+0.087 ns, fast), and outputs keep at least
+1.915 ns of setup (slow) and +0.105 ns of hold (``ring_out_data[2]`` at
``u_lane0``, fast).

The closure top's flat hold miss (-0.009 ns from ``scan_in[16]``) is gone: the
input budgets count from the mean clock arrival, and with the hub's tree
closer to the lanes' latency that mean moved little between the top alone and
the flat run.

Skew through the hierarchy
--------------------------

The skew fell from 1.167 to 0.874 ns. Both of its ends are hub sinks now:
the hub's sinks reach from 1.939 ns (early, an SRAM clock pin after its trims)
to 2.860 ns (late), and the lanes' from 1.981 ns (early, ``u_lane3``) to
2.824 ns (late, ``u_lane1``, whose tap is 0.12 ns late). Without the hub's
extremes, the lanes alone give 0.796 ns, and without the late leg about
0.70 ns, as the plan's skew budget derives ("Skew budget through the
hierarchy"). The lane's routed spread of 0.475 ns is the larger cause; the
attempts on it are in the record "Closure pass". On the lane's placement,
estimated and extracted sink arrivals differ by 0 to 0.2 ns sink by sink, so a
tree balanced on estimates cannot bring the lane to the 0.35 ns it needs; balancing on the routed lane's
extracted arrivals is the next step.

Own checks and hand-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold buffers (``make check-hold``)
     - lane 1.72%, top 5.29% of cell area, against under 8%
   * - lane utilization (``make check-util``)
     - 51.80% after global placement
   * - ``make handoff``
     - GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at slow,
       typical and fast for both levels, and the tap reports, in
       ``build/handoff``

Not run or not checked
----------------------

- ``signoff run --release``: the top is not signed off, so the release bars
  were not run.
- No second ECO round for the packer path.
- The tree-first route that would hold the legs is not in the flow (record
  "Closure pass").
