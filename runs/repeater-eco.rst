Repeater ECO on the released top
================================

This record covers ``make eco`` on the rebuilt released top (``build/cba_top/6_final``)
and what was run around it: sign-off and the flat run of the base top, the
probe of sign-off's electrical group with the bound views, and the attempts of
the ECO stage. The trials on the routed top before its ECO rounds are in the
record "Repeater ECO: rebuild and first trials".

Base top
--------

The top was rebuilt from the RTL with the release scripts (same record,
section "Rebuild of the released design").

- Flow (``build/cba_top/reports/6_final_*_timing.txt``): setup +0.372 ns at
  slow, hold +0.153, +0.098 and +0.050 ns at slow, typical and fast in both
  modes, no electrical miss, hold buffers 3.31% of cell area. H-tree taps
  spread by 67 ps (slow) and 39 ps (fast), insertion 2.649 ns, skew with OCV
  0.558 ns (``reports/htree_taps_final.txt``). These are release 1.0's figures.
- ``signoff run signoff/cba_top.toml -j 6 --record --out build/signoff/top``:
  **SIGNOFF PASS cba_top: 30 passed** (not applicable: frozen, rebuilt,
  faults, record), 3,365 s beside the ECO runs. Setup +0.371837 ns, hold
  +0.050347 ns (fast), power 166.61 mW, IR drop 0.30%. The record rewrote
  ``runs/signoff.csv`` with the same figures, so the file did not change.
- ``make flat-timing FLAT_OUT=build/checks/flat-base`` on that run and the
  lane's release run: FLAT TIMING PASS, 0 items failed. Setup +0.014 ns
  (``sym3_q[6]`` to ``u_lane3/u_acq/u_input.port_q[6]_reg``), hold +0.212 ns
  at slow, as in release 1.0.

The bound seen by sign-off
--------------------------

``make eco-views-probe`` runs sign-off's ``electrical`` group on the base top
with the ECO's lane views in place of the flow's (a copy of
``signoff/cba_top.toml`` with ``views`` changed, in ``build/cba_top_eco/probe``).
It fails, as it should, in all six sessions, and names the lane pins against
the views' 0.75 ns:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 127 s
           fail slew/func/slow_1p08V_125C: 377 pins over; worst u_lane0/link_prev_in[23] 2.286 ns (at most 0.75), u_lane3/link_next_in[4] 2.213 ns (at most 0.75)
           fail slew/func/typ_1p20V_25C: 243 pins over; worst u_lane0/link_prev_in[23] 1.754 ns (at most 0.75), u_lane3/link_next_in[4] 1.718 ns (at most 0.75)
           fail slew/func/fast_1p32V_m40C: 164 pins over; worst u_lane0/link_prev_in[23] 1.386 ns (at most 0.75), u_lane3/link_next_in[4] 1.37 ns (at most 0.75)

(and the same three lines for the shift mode). With the flow's own views,
``make eco-views-probe PROBE_VIEWS=build/cba_top/lane``, the group passes 19 of
19 items and the target fails ("sign-off did not fail"), as it must. So
sign-off's electrical group reads the bound from the lane's Liberty, and the
ECO'd top's sign-off holds every lane pin to it. The ECO stage's own check
(``eco/pin_slews.tcl``) gives the same counts on the base top: 377, 243 and 164
pins over, worst 2.286 ns.

With the bound views, the base top's own timing reads setup -0.076 ns at slow
(the repeater round's summary, "before"), against +0.372 ns with the flow's
scalar views and +0.014 ns in the flat run.

Attempts of the ECO stage
-------------------------

Each attempt is a full ``make eco THREADS=14`` on ``build/cba_top/6_final``,
with the released lane and the ECO's views. The repeater round took about
10 min on 8 threads, the flow's hold round about 20 min on 4.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Repeater round
     - After the hold round
     - Stage
   * - 1 (commit d0ff17a)
     - 667 ``sg13g2_buf_16`` on 502 lane inputs over 0.5 ns, 0 repair buffers
       removed, 1,086 nets rerouted, largest move 67.2 um, 0 markers, 0
       antennas, 0 held nets changed; setup -0.484 ns (``sym3_q[6]``), 56
       electrical misses at slow
     - 57 buffers on 53 slew misses; setup +0.356 ns, 55 electrical misses
       at slow (``wire13366`` ``sg13g2_buf_1`` at 0.61 pF and 3.85 ns)
     - failed: timing gate, electrical misses
   * - 2 (commit a5371d4, and again at 2561a0b)
     - as 1, and 435 lane pin diodes moved with their pins; setup +0.370 ns,
       6 electrical misses at slow
     - 11 cells added, 22 nets rerouted; setup +0.370 ns, hold +0.192,
       +0.116 and +0.050 ns, no electrical miss in either mode at any corner;
       lane pins within 0.75 ns at every corner (worst 0.731 ns slow,
       ``u_lane2/qrd_addr[9]``); no router marker, antenna or open net; held
       clock nets unchanged
     - failed: tap comparison (``u_lane1`` +27 ps, ``hub`` -23 ps,
       ``u_lane2`` -21 ps at slow; spread 94 ps slow, 56 ps fast)
   * - 3 (commit 5efc4da, run at c9a3497)
     - as 2, and 75 repeaters moved to at least 12 um from any H-tree wire;
       setup +0.365 ns after the hold round
     - 11 cells added, 25 nets rerouted; hold +0.202, +0.116 and +0.050 ns;
       one electrical miss, ``u_lane2/ring_in_valid`` at 1.36 ns against
       0.75 ns at slow (the hold round's repair, on estimates, did not see it)
     - failed: timing gate

In attempt 1 the round left each lane pin's antenna diode, which the flow
places beside every lane input, on the first net of the run. The driver then
still ran the whole old route to the diode, and the hold round's design
repair drove 11 such stubs with ``sg13g2_buf_1`` (435 diodes were left so). The diode now goes with its
pin to the last repeater's net.

Attempt 2 ran twice: once as above, and once with the global route's
``set_global_routing_region_adjustment`` set to 1.0 within 3 um of every
H-tree wire on its layer. Both gave the same tap moves. The slow SPEF shows
why (``clk_tap_u_lane1``, coupling to other nets):

.. code-block:: text

   base top        ground 0.0921 pF  coupling 0.0104 pF
   attempt 2       ground 0.0698 pF  coupling 0.0834 pF
      eco_repeater_net_3712697   0.0418 pF
      eco_repeater_net_8512745   0.0242 pF

The tap net runs on Metal3 along the band at y = 1,522.9 um for 670 um.
Two repeaters of a west-edge run were placed on the old route at
y = 1,523.3 um, and the net between them took the next Metal3 track
(y = 1,522.5 um) for 375 um. The net's global route guide lies on that
gcell row on Metal3 with the region adjustment as without it, so the
adjustment was dropped. The two legs whose taps came earlier lost coupling:
``clk_leg_hub`` went from 0.1174 to 0.0939 pF and ``clk_leg_u_lane2`` from
0.0936 to 0.0748 pF, as nets that ran beside them were rerouted.

Attempt 3 kept the repeaters off the tree, which took ``clk_tap_u_lane1``'s
coupling from 0.0834 to 0.0452 pF, but the run between two other repeaters
(``eco_repeater_net_1012670``, 0.032 pF) still lies beside it, and the legs
that lost their neighbours are as in attempt 2 (``clk_leg_hub`` 0.0937 pF,
``clk_leg_u_lane2`` 0.0748 pF, and now ``clk_leg_u_lane3`` 0.0713 against
0.0886 pF). The taps were not timed, since the gate stopped the stage first.
The first run of attempt 3 stopped in the round itself: a repeater between two
tree wires 2,728 um east could not leave the keep-out by the first rule, and
the rule is now a search for the nearest free point.

Views against the flat run
--------------------------

``make eco-view-check FLAT_TOP_RUN=build/signoff/cba_top_eco_eval
FLAT_OUT=build/checks/flat-eco-eval`` times the same top with the ECO's lane
views, on the flat run's netlist and parasitics, and compares the slack
through each of the 752 lane inputs with the flat run's. Its first run
stopped on its own fault: the views' session listed the lanes' ``VDD`` and
``VSS`` as inputs, which the flat run's lane netlist has not, and the
comparison refused two tables with different pins (760 and 752). The script
now leaves the supply pins out. The second run fails, and the target is not
met:

.. code-block:: text

   session      slacks over the margin   worst setup excess                  worst hold excess
   func/slow    975 of 1,480             0.248 u_lane2/ring_in_data[6]       0.764 u_lane0/scan_in[3]
   func/fast    1,150                    0.110 u_lane2/ring_in_data[0]       0.269 u_lane0/scan_in[3]
   shift/slow   983                      1.671 u_lane3/rst_n                 0.764 u_lane0/scan_in[3]
   shift/fast   1,164                    0.730 u_lane1/rst_n                 0.269 u_lane0/scan_in[3]

Most excesses are near 0.08 ns at slow (hold into ``u_lane3/sym_q[*]``
0.083 to 0.084 ns, setup into ``u_lane0/link_next_in[*]`` 0.12 to 0.13 ns), on
paths whose slew at the pin is now within the bound. That is the size of the
5% OCV derate on the lane's own clock tree (1.24 to 1.46 ns at slow), which
the flat run applies and a view written from the lane alone folds into its
checks at one value; this cause is inferred and not yet shown by a run. The
reset (``rst_n``, recovery in the shift mode) and scan inputs read the most.
The views are therefore still optimistic against the flat run at most lane
inputs, by more than the 0.020 ns that the ECO's target allows.

A short that the router did not report
--------------------------------------

The database of attempt 2 (the run with the region adjustments) was finished
by hand in a scratch folder, with the flow's final stage, its timing and tap
reports and the GDS, and judged by sign-off under a copy of
``signoff/cba_top_eco.toml`` that points at it
(``build/signoff/cba_top_eco_eval``, 3,624 s at ``-j 6`` beside other runs).
It is not the product of ``make eco``, whose stage had failed on its taps,
and its name has no row in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF FAIL cba_top_eco_eval (not signed off): 29 passed; failed: routing, lvs, record; not applicable: rebuilt, faults
   PASS  frozen       5 of 5 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  goals        5 of 5 items passed
   FAIL  lvs          11 of 12 items passed
           fail shorts: 1 shorts: clknet_4_0__leaf_clk_gated_48 [...] with net11964 [wire11974/X (776.88, 1483.65)]
   FAIL  routing      2 of 4 items passed
           fail rules/Short/Metal2: 1 [...]: clknet_4_0__leaf_clk_gated_48 and net11964 at 1366.560 1109.640 um
   ERROR record       0 of 1 items passed

Its figures: setup +0.370 ns (slow), hold +0.050 ns (fast), 678 cells added,
0 removed, 1,229 nets rerouted, cell area 781,161 um2 (base 750,712), power
167.13 mW (base 166.61), IR drop 0.28%, no DRC violation.

The flat run on it (``make flat-timing FLAT_TOP_RUN=build/signoff/cba_top_eco_eval
FLAT_OUT=build/checks/flat-eco-eval FLAT_SETUP_MIN=0.1``, with the lane's
release run): FLAT TIMING PASS, 0 items failed.

- Setup +0.370 ns at slow (worst now inside the hub, ``u_hub/u_merge``);
  ``sym3_q[6]`` into ``u_lane3`` went from +0.014 to +0.732 ns. Shift mode
  +1.676 ns.
- Hold +0.221 ns at slow, +0.034 ns at fast.
- Skew 0.568 ns at slow (0.558 on the base), taps 98 ps at slow and 58 ps at
  fast in the flat reading (71 and 41 ps on release 1.0): within the
  specification's 100 ps, over the ECO's target of 80 ps.

``net11964`` is a west-edge run's first net, from ``wire11974`` to the planned
repeater ``eco_repeater_58513255``, whose input the router reached by a via
into the Metal2 wire of a hub clock leaf that the round holds fixed. The
router's reports of the round and of the hold round read 0 violations. The
same short is in attempt 3's routed database.

The stage now has a check of its own, ``eco/short_check.tcl``: every wire
and via of every signal net against those of the clock nets. On the finished
database of attempt 2 it fails with that short (two boxes, the wire and the
via's enclosure); on the released top it passes (1,980 clock nets, 94,750
boxes, 37,989 signal nets); on attempt 3's routed database it fails with the
same short. It takes 18 s.

Not run or open
---------------

- The ECO stage has not passed. In order: the short above (the repeater's
  input lies under a clock wire, so the round must keep repeater pins off
  the clock nets' lower metal, or reroute such a net), the tap moves (nets
  of the round run beside the tree's legs, and nets that ran beside them are
  gone), and the slew of ``u_lane2/ring_in_valid`` in attempt 3.
- The views against the flat run: 975 to 1,164 of 1,480 slacks read more
  than 0.020 ns better through the views (section "Views against the flat
  run").
- Sign-off of an ECO'd top from ``make eco``, its flat run, ``make
  eco-view-check``, the own checks and the scan simulation on its netlist.
- Release 1.1.
