Run table
=========

One row per run that decided something. Timing is at the slow corner
(slow_1p08V_125C) with 5% OCV and 0.3 ns setup uncertainty, with estimated
parasitics and ideal clocks up to placement. Overflow is that of global
routing, and DRC counts the router's markers and the antenna nets left after
detailed routing. Area is the standard-cell area after the stage, SRAMs, lanes
and fill excluded.

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - First synthesis of the lane, 57 terms
     - lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 608,743 um2, 31,758 cells
   * - First synthesis of the lane, 25 terms
     - lane
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 471,216 um2, 24,559 cells
   * - Lane placement without scan
     - lane
     - detailed placement
     - -0.268
     - -2.773
     - -0.419
     - not run
     - not run
     - die 1.468 mm2, 51.87% after global placement
   * - Lane scan insertion and shift simulation
     - lane
     - detailed placement
     - -0.126
     - -1.735
     - -0.338
     - not run
     - not run
     - die 1.630 mm2, 51.94% after global placement
   * - Top flow to detailed placement (unscanned lane)
     - top
     - detailed placement
     - -0.035
     - -0.035
     - -0.378
     - not run
     - not run
     - hub 510,255 um2, die 9.771 mm2
   * - Top placement on the scanned lane
     - top
     - detailed placement
     - +0.023
     - 0.000
     - -0.394
     - not run
     - not run
     - hub 476,195 um2, die 10.536 mm2
   * - Hub scan chains in the top flow
     - top
     - detailed placement
     - +0.029
     - 0.000
     - -0.293
     - not run
     - not run
     - hub 602,756 um2, die 10.536 mm2
   * - Lane clock tree, first tree (Lane clock tree)
     - lane
     - clock tree, global route stopped
     - +0.051
     - 0.000
     - +0.054 (fast +0.034)
     - did not converge, 57 in a trial
     - not run
     - 657,319 um2, skew 0.35 ns slow
   * - Lane clock tree, second tree (Lane clock tree)
     - lane
     - clock tree
     - +0.118
     - 0.000
     - +0.068 (fast +0.029)
     - not run
     - not run
     - 638,393 um2, skew 0.30 ns slow
   * - First routed lane (Lane routing to GDS, first pass)
     - lane
     - GDS
     - +0.137 (sign-off)
     - 0.000
     - -0.037 (fast, sign-off)
     - 0
     - 0 router, 7 antenna nets
     - die 1276.80 x 1281.42 um
   * - Second routed lane (Lane routing to GDS, second pass)
     - lane
     - GDS
     - -0.107 (sign-off)
     - -0.813
     - +0.010 (fast, sign-off)
     - 0
     - 0 router, 0 antenna nets
     - 649,971 um2, 32,623 cells without fill
   * - Third routed lane (Lane routing to GDS, third pass)
     - lane
     - GDS
     - +0.105 (sign-off)
     - 0.000
     - +0.022 (fast, sign-off)
     - 0
     - 0 router, 1 antenna net, drc pass
     - 654,525 um2, 32,729 cells without fill
   * - Fourth routed lane (Lane routing to GDS, fourth pass)
     - lane
     - GDS
     - -0.136 (sign-off)
     - -0.645
     - +0.049 (fast, sign-off)
     - 0
     - 0 router, 0 antenna nets, drc pass
     - 654,240 um2, 32,643 cells without fill
   * - H-tree and repair after the tree (placed lane's view)
     - top
     - repair after the tree
     - +0.066
     - 0.000
     - +0.050
     - not run
     - not run
     - hub 709,176 um2, 163 hold buffers
   * - First routed top (placed lane's view)
     - top
     - detailed route
     - -0.186
     - -0.186
     - -0.106
     - 0
     - 0 router, 23 antenna nets
     - hub 718,626 um2
   * - Routed top on the routed lane, two-corner repair
     - top
     - GDS
     - +0.163
     - 0.000
     - -0.066
     - 0
     - 0 router, 0 antenna nets
     - hub 735,835 um2, hold buffers 1.86%
   * - Top trial on the third lane, gated roots (Routing the top, third routed top)
     - top
     - GDS
     - +0.175 (sign-off -0.350)
     - 0.000
     - +0.034
     - 0
     - 0 router, 0 antenna nets
     - hub 733,003 um2, hold buffers 2.08%
   * - Third routed top on the fourth lane, ECO (Routing the top, third routed top)
     - top
     - ECO, left out (4 legs open)
     - +0.172
     - 0.000
     - +0.053
     - 0
     - 0 router, 0 antenna nets, 4 opens (lvs)
     - hub 734,010 um2, hold buffers 2.18%
   * - Third routed top on the fourth lane, final from the routed database (Routing the top, third routed top; whole sign-off run in First sign-off pass at both levels)
     - top
     - GDS
     - +0.039 (sign-off -0.243)
     - 0.000 (sign-off -0.971)
     - -0.139 (sign-off -0.125)
     - 0
     - 0 router, 0 antenna nets
     - hub 732,266 um2
   * - Trial lane with the 300 um clock tree (Closure pass, lane clock tree)
     - lane
     - GDS
     - not timed at sign-off
     - not timed
     - not timed
     - 0 after a full reroute
     - not counted
     - routed clock spread 0.462 ns (was 0.535)
   * - Closure lane, ECO stage (Closure pass; ECO stages)
     - lane
     - GDS, whole sign-off run SIGNOFF PASS
     - +0.248 (sign-off +0.213)
     - 0.000
     - +0.314 slow, +0.065 fast (sign-off +0.314, +0.078)
     - 0
     - 0 router, 0 DRC
     - 650,029 um2, hold buffers 1.53% at the tree
   * - Closure top on the closure lane, final from the routed database (Closure pass)
     - top
     - GDS, whole sign-off run SIGNOFF FAIL (clocks on a stale pending row; electrical open)
     - +0.577 (sign-off +0.534)
     - 0.000
     - +0.036 fast (sign-off +0.078)
     - 0
     - 0 router, 0 DRC
     - 752,858 um2, hold buffers 5.21%
   * - Second top, hub tree at 400 um repeaters, routed database (Closure pass, hub clock tree; leg to u_lane1)
     - top
     - detailed route and extraction (9_named)
     - +0.236
     - 0.000
     - +0.008 fast
     - 0
     - 0 router; 63 electrical misses at slow; taps 175 ps
     - hub sinks 2.143 to 2.860 ns (were 2.263 to 3.200)
   * - Tree-first route of the second top, three attempts (Closure pass, leg to u_lane1)
     - top
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - tree nets 6 to 12 vias each; crash in antenna repair (twice), then four tree nets rerouted
     - not kept
   * - First release top, one ECO round (Release 1.0 pass, first release pass)
     - top
     - GDS, whole sign-off run SIGNOFF OPEN (slack, one packer path; 28 groups pass)
     - -0.010 (sign-off -0.0098)
     - -0.010
     - +0.042 fast
     - 0
     - 0 router, 0 electrical misses
     - 747,204 um2, hold buffers 5.29%
   * - Release top on the second release pass, tree routed first (Release 1.0 pass; Closure pass, tree routed first)
     - top
     - detailed route and extraction (9_named)
     - +0.252
     - 0.000
     - -0.006 fast
     - 0
     - 0 router; 65 electrical misses at slow; taps 74 ps
     - tree nets 12 vias at most on the legs
   * - Release top, ECO in three rounds, whole sign-off run (Release 1.0 pass; Closure pass, ECO in rounds)
     - top
     - GDS, whole sign-off run SIGNOFF FAIL (routing and lvs on one short, clocks on one typical-corner slew; electrical open on one SRAM output; 26 groups pass)
     - +0.231 (sign-off +0.386)
     - 0.000
     - +0.051 fast (sign-off +0.052)
     - 0
     - 1 short at sign-off, 0 router markers in the flow
     - 747,578 um2, hold buffers 5.33%
   * - Release top, fourth ECO round (Release 1.0 pass)
     - top
     - GDS, groups run alone (see the record)
     - +0.231
     - 0.000
     - +0.051 fast
     - 0
     - 0 electrical misses in the flow
     - 747,593 um2
   * - Lane clock ECO trial, two rounds (Lane clock ECO trial)
     - lane
     - detailed route and extraction, trial copy
     - +0.135
     - 0.000
     - +0.037 fast
     - n/a
     - 0 router, 0 antenna nets
     - clock spread 0.240 ns slow (was 0.475)
   * - Lane clock ECO stage on a copy of the lane (Lane clock ECO trial)
     - lane
     - detailed route and extraction, copy
     - +0.155
     - 0.000
     - +0.034 fast
     - n/a
     - 0 router, 0 antenna nets
     - clock spread 0.247 ns slow (was 0.475); not in the build (LANE_CLOCK_ECO=0)
   * - Top clock ECO after the rounds (Closure pass, "Clock ECO after the rounds")
     - top
     - GDS, whole sign-off run
     - +0.210 (flow)
     - 0.000
     - +0.024 fast (flow)
     - n/a
     - 0 router markers, 0 shorts against held nets
     - 747,593 um2
   * - Lane clock ECO stage in the flow, whole lane run (Lane clock ECO trial, "Stage on in the flow")
     - lane
     - GDS, whole sign-off run
     - +0.131 (sign-off)
     - 0.000
     - +0.034 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - clock spread 0.247 ns slow; SIGNOFF PASS, 29 groups
   * - Top rebuilt on the new lane views, hub balance in the clock ECO (Closure pass, "Hub balance against the lanes' window")
     - top
     - GDS, whole sign-off run, flat run
     - +0.372 (flow)
     - 0.000
     - +0.050 fast (flow)
     - n/a
     - 0 router markers, 0 shorts against held nets
     - flat skew 0.558 ns (was 0.924), taps 71 ps; SIGNOFF PASS, 30 groups (sign-off setup +0.372, hold +0.050 fast)
   * - Lane from a clean checkout, release run (Release 1.0 pass, "Release runs from a clean checkout")
     - lane
     - GDS, release sign-off run
     - +0.131 (sign-off; flow +0.155)
     - 0.000
     - +0.034 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - 1,636,117 um2 die; SIGNOFF PASS, 30 groups, record 17 of 17 within 2%
   * - Top from a clean checkout, release run (Release 1.0, "Release runs from a clean checkout")
     - top
     - GDS, release sign-off run, flat run
     - +0.372 (sign-off and flow)
     - 0.000
     - +0.050 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - SIGNOFF PASS, 31 groups, record 17 of 17; flat run passes (skew 0.558 ns, taps 71 ps)
   * - Top placement with a 0.75 ns transition bound, trial (Release 1.0, "Setup through the hierarchy")
     - top
     - detailed placement, scratch folder
     - +0.021
     - 0.000
     - n/a
     - n/a
     - n/a
     - +1.1% (6,233 buffers); ``sym3_q[6]`` reaches ``u_lane3`` 1.2 ns earlier with a 0.33 ns slew
   * - Repeater round on the routed top before its ECO rounds, trial 2 (Repeater ECO: rebuild and first trials)
     - top
     - repeaters placed and legalized, scratch folder
     - n/a
     - n/a
     - n/a
     - congestion left with 10 iterations
     - see record
     - +686 ``sg13g2_buf_16`` on 501 lane inputs over 0.5 ns
   * - Rebuilt released top, sign-off and flat run (Repeater ECO on the released top, "Base top")
     - top
     - GDS, sign-off run, flat run
     - +0.372 (sign-off and flow)
     - 0.000
     - +0.050 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - SIGNOFF PASS, 30 groups; flat setup +0.014 ns, as release 1.0
   * - Repeater ECO stage on the released top, attempt 2 (Repeater ECO on the released top)
     - top
     - repeater round, hold round, extraction, checks
     - +0.370
     - 0.000
     - +0.050 fast
     - 0
     - 0 router markers, 0 antennas; 1 short against a clock leaf (sign-off LVS)
     - +667 ``sg13g2_buf_16``, +11 hold-round cells; lane pins within 0.75 ns; taps moved up to 27 ps (stage failed)
   * - Repeater ECO stage on the released top, attempt 3 (same record)
     - top
     - repeater round, hold round, extraction
     - +0.365
     - 0.000
     - +0.050 fast
     - 0
     - 0 router markers, 0 antennas; the same short
     - 75 repeaters kept 12 um off the tree; ``u_lane2/ring_in_valid`` 1.36 ns (stage failed)
   * - Lane rebuilt for the top of the ``MERGE_GAP`` fix, sign-off run (MERGE_GAP during a running gap)
     - lane
     - GDS, sign-off run
     - +0.131 (sign-off)
     - 0.000
     - +0.034 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - SIGNOFF PASS, 30 groups; every figure as in release 1.0
   * - Top of the ``MERGE_GAP`` fix, ECO stage (same record)
     - top
     - four ECO rounds, tap check
     - +0.191
     - 0.000
     - +0.054 fast
     - n/a
     - not read
     - failed the tap check: ``u_lane0`` +32 ps (``dsc_counter[8]`` beside its tap net); spread 85 ps before the stage
   * - Top of the ``MERGE_GAP`` fix, main route in a session after the tree's, to GDS and sign-off (same record)
     - top
     - GDS, sign-off run, flat run
     - +0.223 (sign-off)
     - 0.000
     - +0.050 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - SIGNOFF PASS, 30 passed; taps 57 ps; flat run fails one target: skew 0.638 ns against 0.6
   * - Top of the ``MERGE_GAP`` fix, clock window from the lanes' earliest sink and balance round, to GDS and sign-off (same record)
     - top
     - clock stage, balance round, GDS, sign-off run, flat run
     - +0.221 (sign-off)
     - 0.000
     - +0.050 fast (sign-off)
     - n/a
     - 0 (drc, routing, lvs pass)
     - SIGNOFF PASS, 30 passed; taps 57 ps; flat run passes every item: skew 0.581 ns

Hold is shown before any clock tree, so its misses (SRAM data inputs and
reset removal at ideal clocks) are not yet meaningful. From the tree on, the top
is timed with propagated clocks, and routed rows are read from the SPEF of the
extracted top at the slow corner only. Where a sign-off figure differs from
the flow's, both are given.
