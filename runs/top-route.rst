Routing the top
===============

The top now runs past the tree to a routed database: ``8_grt`` (edge diodes,
global route, repair and balance on the routes, antenna repair), ``8_fill``
(``sg13g2_fill_*`` only, ahead of detailed routing), ``9_route`` (with antenna
rounds), ``6_final`` (database, DEF, netlist and SPEF, timed from the SPEF)
and ``6_final.gds``, streamed by ``flow/top/stream.py`` with the lanes' GDS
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

Not checked
-----------

* The second routed lane (00:13) arrived while the top was being streamed.
  The routed top was built on the views of the first, and its GDS may hold
  either. Both have the same outline. ``make top`` rebuilds from the views.
* The hold misses that remain (-0.066 ns at the output SRAM's data inputs)
  were found only after routing, and no ECO was run.
