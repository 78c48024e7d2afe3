Routing the top
===============

The top now runs past the tree to a routed database: ``8_grt`` (edge diodes,
global route, repair and balance on the routes, antenna repair), ``8_fill``
(``sg13g2_fill_*`` only, ahead of detailed routing), ``9_route`` (with antenna
rounds), ``6_final`` (database, DEF, netlist and SPEF, timed from the SPEF)
and ``6_final.gds``, streamed by ``flow/stream.py`` with the lanes' GDS
merged in.

First routed run, on the placed lane's views
--------------------------------------------

Global routing met no overflow in 57 s, with the layer adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above:

.. code-block:: text

   Metal2          342320        104838           30.63%             0 /  0 /  0
   Metal3          593417        222300           37.46%             0 /  0 /  0
   Metal4          842041        115366           13.70%             0 /  0 /  0
   Metal5         1010432        207848           20.57%             0 /  0 /  0
   TopMetal1         758986          7161            0.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5662274 um

The flow placed 1,478 diodes at the lane edges before global routing, and
``repair_antennas`` added 258 more, which left one net. Detailed routing
reached 0 violations after 25 minutes on 5 threads, with 283,729 vias and
27,160 um of TopMetal1.

Three faults showed once the database was extracted:

* ``check_antennas`` found 23 nets over the ratio after detailed routing
  (sign-off: ratios from 206 to 246 against 200). Most are nets without a
  diffusion of their own at the top, such as ``ring_clk`` from its port and
  lane outputs whose first gate became a hold buffer after the diodes were
  placed.
* The electrical report had 411 lines: slews up to 5.8 ns on nets out of the
  lanes, 0.73 pF on input port buffers and clock nets with up to 16 loads.
* Timing read straight from the extractor's memory gave a hold miss of
  0.590 ns at the descriptor SRAM, with the hub's flops clocked at 1.85 ns.
  The same parasitics read back from the SPEF, as sign-off reads them, clock
  those flops at 2.77 ns, and the miss is 0.106 ns. The flow now times the
  routed top from the SPEF in a session of its own
  (``flow/top/final_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Result (func, slow corner)
     - Global route
     - Routed, extracted (SPEF)
   * - setup WNS (ns)
     - -0.190
     - -0.186
   * - setup TNS (ns)
     - -0.734
     - -0.186
   * - hold WNS (ns)
     - -0.063
     - -0.106
   * - hold TNS (ns)
     - -0.082
     - -0.342
   * - tap spread, slow / fast (ns)
     -
     - 0.076 / 0.068
   * - skew with OCV, slow (ns)
     -
     - 0.799

Fixes for the next run:

* ``flow/top/global_route.tcl`` repairs design, setup and hold on the global
  routes inside an incremental route, then places the missing edge diodes
  again, since each diode is named after the pin it guards. Die inputs get
  diodes beside their loads as well.
* ``flow/top/detail_route.tcl`` lifts the fill after detailed routing,
  repairs the remaining antennas and routes again, for at most two rounds.
* ``flow/top/htree.tcl`` splits every clock net with more than 8 loads.

Routed run on the routed lane
-----------------------------

The lane's first routed database (``build/cba_lane/6_final.odb`` of 22:05)
replaced the placed copy. Its views are extracted and read back from the SPEF,
one corner a session, and give clock paths of 1.702 to 2.050 ns at the slow
corner (1.495 to 1.807 ns straight from the extractor's memory). The lane grew
to 1,276.80 x 1,281.42 um, and the die to 4,350.24 x 2,880.36 um
(10.568 mm2).

Sign-off's first look at the earlier run showed hold misses at the fast
corner (-0.165 ns from ``sym0_i[1]`` into ``u_lane0``, 147 endpoints), which
the flow never saw because it repaired at the slow corner only. Repair after
the tree and on the global routes now loads both corners, each with its own
lane view (``load_top_corners``).

* Repair after the tree added 703 hold buffers (2.07% of cell area), and the
  shift pass met setup by 1.205 ns.
* Global routing needed 17 minutes of extra iterations to clear its overflow
  and dropped the double rule on ``clk_tap_u_lane0`` and ``clk_tap_u_lane3``
  (GRT-0273). Both run beside the south lanes' pin edges.
* On the routes the hub's tree read 1.796 ns against the lane's 1.876, so one
  more pad buffer and 82 trim buffers went in, then 134 repair buffers, 7 for
  setup and 192 for hold.
* Detailed routing reached 0 violations. Two antenna rounds then took 23 nets
  to 1 (38 diodes) and to 0 (1 diode).

.. list-table::
   :header-rows: 1

   * - Result (slow corner, SPEF)
     - First routed run
     - Routed lane
   * - func setup WNS (ns)
     - -0.186
     - +0.163
   * - func hold WNS (ns)
     - -0.106
     - -0.066
   * - shift setup WNS (ns)
     -
     - +3.047
   * - antenna nets after routing
     - 23
     - 0
   * - electrical report lines
     - 411
     - 206
   * - cell area (um2)
     - 718,626
     - 735,835
   * - hold buffers, share of cell area
     - 0.12%
     - 1.86%

.. code-block:: text

   corner slow_1p08V_125C, 5562 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.896 early 0.811 leg 0.414
   tap u_lane1  late 0.810 early 0.732 leg 0.328
   tap u_lane2  late 0.900 early 0.815 leg 0.419
   tap u_lane3  late 0.857 early 0.775 leg 0.376
   tap hub      late 0.898 early 0.813 leg 0.417
   tap_spread_ns 0.122 target 0.100 MISSED
   insertion_ns 3.359 target 5.100 met
   skew_ns 0.668 skew_with_ocv_ns 0.879 target 0.600 MISSED
   corner fast_1p32V_m40C, 5562 hub sinks, extracted parasitics, 5% OCV
   tap_spread_ns 0.097 target 0.100 met
   skew_ns 0.343 skew_with_ocv_ns 0.443 target 0.600 met

The legs were equal at placement (0.060 ns of spread), and routing took them
apart. ``u_lane1``'s leg is 90 ps faster than the others, and the two legs
that lost their double rule are among the slow ones. The second buffer of a
long leg is placed at the first point of equal length that the search meets,
which for ``u_lane0`` was on the lane's north edge. A search that prefers the
band's middle, and a scripted trim of the legs on the routed database, are
the next steps. Neither was run.

Electrical misses left in the routed top (slow corner, from the SPEF): 129
slews, the worst 5.5 ns on the lane-to-lane links (``link_prev_in`` and
``link_next_in``, driven by a lane pin across the band), 71 capacitances up to
0.73 pF on input port buffers, and 6 fanouts of 9 or 10, four of them on
gated clock nets. ``repair_design`` on the global routes did not buffer the
nets that a lane pin drives.

Sign-off of the routed top
--------------------------

``signoff run signoff/cba_top.toml -j 5 --out build/signoff/top`` on this
database:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 652 of 38866 loaded nets have no or partial parasitics (unrouted or open?)
   ERROR power        0 of 1 items passed
           error run: the parasitics do not fit the layout (instance u_lane0/drx_data\[0\]_diode:A not found)
   FAIL  slack        34 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.13124 ns (at least 0), ts_ready to u_hub/u_obuf/_2773_/D
           fail hold/func/fast_1p32V_m40C: -0.001183 ns (at least 0), u_hub/u_obuf/u_stage/_2064_/Q to u_hub/u_obuf/u_sram.u_macro/A_DIN[58]

The edge diodes of this run were named after the pin they guard, such as
``u_lane0/drx_data[0]_diode``. A slash after an instance's name makes the
timer look for the diode inside that instance, so the 652 nets with such a
diode lost their parasitics, and power and IR drop could not run.
``flow/top/global_route.tcl`` now joins the names with an underscore, which
takes a new global and detailed route. Antennas, routing, placement,
equivalence and the bench passed. The earlier routed top, with the same
bumps, read 39.6 mW and 0.33% (4.0 mV) of static drop against the 1.5% limit
(``--only routing,power,ir,clocks``, ``build/signoff/top-run1``), and there
133 clock pins in ``u_pack`` had up to 216 ps of slew at the typical corner,
against 150 ps.

Third routed top, on the fourth lane
------------------------------------

The top was built again from synthesis (commit eb31b66) on the fourth routed
lane's views, with these changes against the misses above:

- Synthesis keeps the RTL's state encodings (``-nofsm``).
- The tree builder had put the first buffer of each gated tree at its sinks'
  centre, up to 240 um from the one-fold clock gate that drives it. The H-tree
  script now moves each of these 58 buffers beside its gate.
- The repair on global routes works to 0.2 ns of setup and 0.1 ns of hold
  margin (was 0.05 ns for both).
- A new ECO stage works on the routed database. ``flow/top/eco_extract.tcl``
  gives the edge diodes plain names (``edge_diode_N``), saves the database
  and extracts it in a session of its own, since the extractor alters the
  wires that a later router reads (an ECO that extracted in its own session
  stopped in detailed routing with DRT-1010, non-orthogonal wires).
  ``flow/top/eco.tcl`` reads that SPEF at both corners, runs
  ``repair_design`` and setup and hold repair, legalizes, strips the wires
  of every net on a new, moved or resized cell and routes them again, with
  antenna rounds.

A trial of the same flow on the third lane's views, without the ECO stage,
showed the gated roots' effect and the remaining faults. Its taps spread by
86 ps slow and 60 ps fast, and its skew with OCV was 0.714 ns (was 0.879).
``--only parasitics,power,ir,electrical,slack,clocks,rtl,macros``
(``build/signoff/topA-check``) found that the diode names with brackets
(``u_lane0_drx_data[0]_diode``) still cost 614 nets their parasitics and
stopped power and IR, 121 slews up to 3.84 ns on long ``u_fetch`` nets and
123 capacitances up to 861 fF on input port buffers, a setup miss of
-0.350 ns inside ``u_merge`` where the flow's extraction read +0.175 ns, and
a typical clock slew of 211.9 ps at 111 of the packer's clock pins (was
253.8 ps at 116), so moving the gated roots did not cure that. The diode
names and the electrical misses are why the ECO stage renames the diodes and
repairs on extracted parasitics.

The third routed top, stage by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - H-tree, placement estimate
     - taps spread 60 ps slow, 44 ps fast; 89 trim buffers, 1 pad
   * - repair after the tree
     - setup +0.036 ns, hold +0.050 ns, 2.35% of cell area added
   * - global route and repair
     - no overflow; setup +0.211 ns, hold +0.076 ns (estimated); 1,898 edge diodes
   * - detailed route
     - 0 violations, 0 antenna nets
   * - diode names and extraction (``9_named``)
     - 1,143 diodes renamed; setup +0.029 ns, hold -0.139 ns slow and -0.017 ns fast
   * - ECO repair (``9_eco``, left out, see below)
     - 66 slew, 102 capacitance and 2 fanout misses found; 108 buffers in 120 nets, 12 resized, 14 hold buffers; 235 cells changed, 370 nets rerouted; 0 router violations, 0 antenna nets; flow's extracted timing setup +0.172 ns, hold +0.053 ns
   * - final, from ``9_named`` (flow's view)
     - setup +0.039 ns, hold -0.139 ns (slow), 198 electrical report lines, cell area 732,266 um2

The flow from synthesis took 58 min to the routed database, and the diode
names, final views and GDS 8 min, at four and five threads.

The ECO left four of the H-tree's legs open. A whole sign-off run on the
ECO's database (``build/signoff/topB-eco-run``, stopped after lvs) failed
lvs with 4 opens, ``clk_leg_u_lane1``, ``clk_leg_u_lane2``,
``clk_leg_u_lane3`` and ``clk_tap_hub``, each in two pieces with the small
one at the leg's first buffer at the branch point, and ``parasitics`` with
the same four nets partly annotated. In the SPEF of ``9_named`` all five
legs are connected, and in the ECO's final SPEF those four are not; none of
the tree's 2,448 cells moved in the ECO. The router reported no violation.
The tap report on the ECO's database (spread 0.178 ns) had been read on the
open legs. The final views are therefore made from ``9_named``, and the ECO
stage stays in the flow as ``make top-eco`` until it holds the tree's
wires, as the notes on ECOs describe (the held nets made special in a
scratch session). Its repairs are what the sign-off misses below still
need.

The tap report on the routed, extracted top (``9_named``):

.. code-block:: text

   corner slow_1p08V_125C, 5558 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.918 early 0.831 leg 0.434
   tap u_lane1  late 0.934 early 0.845 leg 0.450
   tap u_lane2  late 0.895 early 0.810 leg 0.411
   tap u_lane3  late 0.888 early 0.804 leg 0.404
   tap hub      late 0.895 early 0.810 leg 0.412
   tap_spread_ns 0.084 target 0.100 met
   insertion_ns 3.268 target 5.100 met
   skew_ns 0.569 skew_with_ocv_ns 0.848 target 0.600 MISSED
   corner fast_1p32V_m40C
   tap_spread_ns 0.069 target 0.100 met
   skew_ns 0.348 skew_with_ocv_ns 0.446 target 0.600 met

The taps now meet their spread at both corners, as in the trial on the third
lane (86 ps). The skew with OCV misses at the slow corner: the lane's own
tree spreads by 0.51 ns in the fourth pass.

Not checked
-----------

* The second routed lane (00:13) arrived while the top was being streamed.
  The routed top was built on the views of the first, and its GDS may hold
  either. Both have the same outline. ``make top`` rebuilds from the views.
* The hold misses of the second routed top (-0.066 ns at the output SRAM's
  data inputs) were found only after routing; the third has the ECO stage.
* The trial on the third lane's views (``build/cba_topA``) is not repeatable
  from the committed flow, which builds on the fourth lane.
