Release 1.0
===========

Release runs from a clean checkout
----------------------------------

The release steps start from a clean checkout with an empty build folder and
an empty ``HOME``:

.. code-block:: text

   env -i PATH=... HOME=<empty folder> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow PYTHON_EXE=... \
     make signoff THREADS=14 LANE_SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--release

``SIGNOFF_FLAGS=--release`` makes both sign-off runs of ``make signoff``
release runs (commit 7276b19). A release run is a whole run with nothing
allowed open, which also compares its figures with ``runs/signoff.csv``.
Since 7276b19, ``make signoff`` runs the lane's sign-off beside the top's
build.

Two faults of the new target showed on the first start, at 7276b19:

- The command refuses ``--record`` with ``--release`` ("CI and releases
  compare figures with the record; write it in a run of your own"), so the
  lane's release run stopped at once. A release run now writes no record.
- The lane's run was started through ``make signoff-lane``, so two makes
  rewrote the lane's stage stamps at once. One of them failed on a stamp file
  that the other had moved (``mv: cannot stat
  build/cba_lane/stamps/1_synth.new``), and the top's make stopped. The
  other gave the lane's synthesis stamp a new date, and the lane's synthesis
  ran again. Its netlist was the same: the stamps of every later stage kept
  their content and were not rebuilt. The background run now calls
  ``signoff`` itself, and only one make reads the stamps (commit 3631327).

``make signoff`` was started again at 3631327 on the same build folder. The
lane had been built once, from its RTL, at 7276b19, with no lane input
changed since, so only the top's stages and the sign-off runs were left.

Lane
~~~~

The lane was built from its RTL to GDS in 2 h 18 min, with its ECO and clock
ECO stages. The flow's final timing (``build/cba_lane/reports``, extracted)
is setup +0.155 ns and hold +0.221 ns at slow, and hold +0.034 ns at fast.

The lane's release run (``build/signoff/lane``, ``-j 8``, beside the top's
build) took 2,503 s:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    3 of 3 items passed, 613 s
   PASS  antenna      1 of 1 items passed, 731 s
   PASS  crossings    7 of 7 items passed, 786 s
   PASS  lvs          10 of 10 items passed, 867 s
   PASS  equiv        6 of 6 items passed, 878 s
   PASS  grid         7 of 7 items passed, 1180 s
   PASS  parasitics   3 of 3 items passed, 1273 s
   PASS  electrical   19 of 19 items passed, 1274 s
   PASS  corners      12 of 12 items passed, 1275 s
   PASS  slack        39 of 39 items passed, 1275 s
   PASS  routing      6 of 6 items passed, 1323 s
   PASS  bench        16 of 16 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1396 s
   PASS  power        4 of 4 items passed, 1844 s
   PASS  constrained  19 of 19 items passed, 1871 s
   PASS  clocks       16 of 16 items passed, 1871 s
   PASS  exceptions   3 of 3 items passed, 1871 s
   PASS  sdc          23 of 23 items passed, 1872 s
   PASS  macros       7 of 7 items passed, 1905 s
   PASS  coverage     12 of 12 items passed, 1928 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  rtl          7 of 7 items passed, 2393 s
   PASS  gatesim      24 of 24 items passed, 2480 s
   PASS  mutants      2 of 2 items passed, 2503 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS cba_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run judged every check with none open, and ``record`` compared
its 17 figures with ``runs/signoff.csv`` within 2%. Its figures equal those
of the lane's whole run below:

- setup +0.131 ns and hold +0.034 ns (fast);
- clock skew 0.235 ns;
- power 32.25 mW and a static drop of 0.07% (0.84 mV);
- mutants 28 of 30, and 18 of 20 in control;
- bench simulation 29.3 s (``rtl_simulation_s``) against 40 s.

It notes that the kit's extra rules and density were not run ("a release of
over 10,000 cells"), and that 48 of 18,436 compare points of ``rtl`` rest on
20,000 random cycles.

When ``make signoff`` was started a third time on the same build folder, for
the top's remaining stages (commit 80099a6, no design input changed since
3631327), its lane run ran again on the same lane and gave the same verdict,
``SIGNOFF PASS cba_lane: 30 passed``, with ``record`` 17 of 17 and the same
figures (setup +0.13115 ns, hold +0.033654 ns), in 2,681 s beside the top's
ECO rounds and a CI rehearsal.

The lane's hand-off views were written from this lane by the lane's targets
of ``make handoff`` (``build/handoff/cba_lane``, 2 min 44 s): GDS, LEF,
netlist, SDC of both modes, and Liberty and SPEF at slow, typical and fast.
Their ``clk`` clock tree paths are those of the earlier lane build:
1.236 to 1.464 ns slow, 0.805 to 0.959 ns typical and 0.568 to 0.683 ns fast
(rise).

Top
~~~

The top was rebuilt from synthesis on the clean-checkout lane's views through
its ECO rounds (four), its clock ECO and its final stage. Its flow figures
equal those of the top built at 5ef73a6: final timing setup +0.372 ns slow,
hold +0.153 ns slow and +0.050 ns fast (``reports/6_final_func_*_timing.txt``);
clock window skew 0.757, 0.579 and 0.558 ns after the ECO, the first round
and the final round (``reports/9_*_clock_window.txt``); taps moved by at most
7 ps (``reports/htree_taps_clock_compare.txt``). The H-tree report
(``reports/htree_taps_final.txt``) is the one printed under "H-tree report"
below, unchanged: tap spread 67 ps slow and 39 ps fast, insertion 2.649 ns.
The clock round moved the 8 hold buffers whose repair routes shorted held
clock wires, as before.

The top's release run (``build/signoff/top``, ``-j 14``) took 2,119 s:

.. code-block:: text

   PASS  lock 2/2, design 14/14, size 2/2, structure 6/6, crossings 8/8,
         placement 3/3, parasitics 3/3, electrical 19/19, slack 39/39,
         antenna 1/1, corners 12/12, equiv 6/6, grid 7/7, bench 16/16,
         routing 4/4, coverage 13/13, clocks 16/16, constrained 19/19,
         exceptions 3/3, sdc 23/23, rtl 6/6, power 4/4, macros 15/15,
         gatesim 24/24, ir 2/2, lvs 12/12, drc 3/3, mutants 2/2,
         levels 1/1, goals 2/2, record 17/17
   SIGNOFF PASS cba_top: 31 passed; not applicable: frozen, rebuilt, faults

Figures: setup +0.37184 ns, hold +0.050347 ns (fast), power 166.61 mW, static
drop 0.30% (3.58 mV), die 12,530,257 um2. ``record`` compares all 17 figures
with ``runs/signoff.csv`` within 2%. drc notes that the kit's extra rules and
density were not run (a release of over 10,000 cells).

Flat run and own checks on the release databases (``make signoff``):
``FLAT TIMING PASS: 0 items failed, 0 problems``; setup +0.014 ns
(``sym3_q[6]`` into ``u_lane3``), hold +0.212 ns slow and +0.034 ns fast,
insertion 2.649 ns, skew 0.558 ns slow in both modes, taps 71 ps slow and
41 ps fast, every figure equal to the flat run below. Hold buffers 1.72%
(lane) and 5.72% (top), lane utilization 51.80%, xcheck 19 control outputs
known in all 428 samples, scan shift simulation passes on all 20 chains.
``make signoff`` exited 0.

``make handoff`` (``THREADS=4``, beside the top's release run) wrote every
view of both levels from the release databases. The top's Liberty views now
take their clock tree paths from the latency report with the lanes' trees
(commit 661bbcd): ``clk`` 2.049 to 2.466 ns slow, 1.342 to 1.653 ns typical,
0.936 to 1.181 ns fast; ``ring_clk`` 0.943 to 1.804 ns slow. The script set
4, 4 and 3 values in the top's slow, typical and fast views and none in the
lane's, whose slow view came out byte-identical.

A CI rehearsal on 661bbcd (clean clone, empty ``HOME``) ran ``.ci/run`` to
exit 0 in 1,679 s beside the top's ECO rounds; later commits change records
and documents only.

Review checks on the release design
-----------------------------------

The review table (``doc/design_review.rst``) names a check for every row.
Most are groups of the two release runs or reports of the release build. The
Murphi models, the unit benches, the lane's floorplan check and the port cone
listing are outside ``make signoff`` and CI, so they were run once more on
054ee38, whose RTL, models, benches, constraints and flow scripts are those
of 3631327 (``git diff 3631327 054ee38`` touches records, documents and
``flow/handoff`` only). ``rumur`` had to be installed first on this machine;
the first ``make model`` stopped with "rumur: command not found".

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make model``
     - ``bonding`` 4,817,170 states in 55 s, ``bonding_mask`` 7,002,228
       states in 81 s, ``descriptor_port`` 1,199,489 states in 50 s, each
       "No error found"
   * - ``make model-faults``
     - all 8 seeded faults (4 in each model) caught with their expected
       messages, 7 min in all
   * - ``make unit``
     - ``acq``, ``lanedata``, ``hub`` (with the case "outage on a mask
       change") and ``pack`` pass
   * - ``make unit-lanedata-link-mutants``
     - both copies fail on ``link_out[22:0]`` (7 errors early, the late copy
       from cycle 1011), as they must
   * - ``make lane-check`` on the release lane's ``6_dpl.odb``
     - PASSED: 123 queue pins on the north edge at 362.9 to 480.0 um, pin
       sides and layers with none misplaced, chains traced
   * - ``scripts/lane_port_depth.tcl`` on the same database
     - ``dsc_ready`` 8 cells and 2.368 ns to ``u_frx/written[1]_reg``, slack
       +0.756 ns on the placement estimate, as in the record "Closure pass"
   * - ``make top-picture lane-picture``
     - both pictures drawn again from the release databases came out
       byte-identical to the committed ones

The top release run's bench group ran every testbench run on the RTL
(``workload``, ``reset_main``, ``reset_ring``, ``acq``, ``decode``,
``merge``, ``pack``, ``mask``, ``protocol`` and the vector cases
``acq_s2_s2x``, ``bonded3`` and ``stream_errors``), and its gatesim group ran
each on the synthesized and the final netlist from three random start states
and from all ones.

Hand-off views, one corner a session
------------------------------------

Each Liberty view of both levels is written in a session with one corner
loaded (``flow/handoff/liberty.tcl``, and ``flow/top/lane_abstract.tcl`` for
the views that the top's flow reads). With several corners loaded, the fast
view would take the slow clock-to-output and hide hold misses at the top. The
release lane's views show three distinct corners, for example the
clock-to-output of ``dtx_valid`` at the smallest load and slew:

.. code-block:: text

   cba_lane_slow.lib  2.685 ns
   cba_lane_typ.lib   1.672 ns
   cba_lane_fast.lib  1.108 ns

The top's copies of the lane views (``build/cba_top/lane``) equal the hand-off
copies in this arc.

Antenna probe with a stricter deck
----------------------------------

The kit's antenna deck exempts a gate whose net holds a diode anywhere,
even one that only a higher metal joins, and the top's flow reads the
hardened lane through an abstract without partial antenna areas. A copy of
the kit's deck drops that per-net flag and sets a gate's ratio to zero only
where the net on which the ratio is evaluated holds more than 0.16 um2 of
diode. It was first run by hand with KLayout on both hand-off GDS files, and
is now ``make antenna-strict`` (``scripts/antenna_strict.py``, which makes the
copy from the kit's deck at run time). The target fails on any gate over the
ratio, on a report that it cannot parse and on a missing GDS.
``make own-checks-selftest`` sees it fail on each of those three and pass on
a clean report (the whole self-test gives 13 of 13 cases as expected). Its
first real run stopped on a fault of its own, since the deck wrote its report
beside the layout, and it now passes absolute paths. Run again, the target
gave the by-hand figures (``build/checks/antenna/LEVEL/summary.txt``):

.. code-block:: text

   cba_lane: FAIL strict antenna: 4 gates over the ratio, worst 201.47
   cba_top:  FAIL strict antenna: 10 gates over the ratio, worst 201.47

.. list-table::
   :header-rows: 1

   * - GDS
     - Result
   * - ``cba_lane`` (12 min 28 s, 1.9 GB)
     - 2 nets, 4 gates over the cumulative ratio: 201.47 and 201.00 against
       200 (Metal1 to Metal4). The first is the input ``link_next_in[22]`` at
       the hold buffer ``hold5326`` (220.94, 1240.43 um), the second an input
       of the clock gate ``u_acq/u_plsdec.u_y_gate.u_cell`` (861.70,
       261.42 um)
   * - ``cba_top`` (34 min 48 s, 3.7 GB)
     - the same 2 lane nets and no net of the top's own: the first in each
       of the four placements, the second once in the lane cell, for all
       four

The two nets are 0.7% and 0.5% over the limit. These are findings of a
probe, not of the sign-off; the kit's own deck and the ``antenna`` group of
both release runs pass. The lane would need a diode on each net, which means
a new lane build.

Setup through the hierarchy
---------------------------

The flat run's worst setup path (+0.014 ns) was traced again on the release
netlists and SPEF (slow corner, OCV, as the flat run sets it up):

.. code-block:: text

   4.000    6.444 ^ input external delay
   0.010    6.455 ^ sym3_q[6] (in)
   0.147    6.602 ^ input5389/X (sg13g2_buf_4)
   0.723    7.325 ^ wire12566/X (sg13g2_buf_1)        slew 0.894
   1.225    8.550 ^ wire12600/X (sg13g2_buf_1)        slew 1.290
   1.654   10.204 ^ wire12565/X (sg13g2_buf_1)        slew 1.734
   1.222   11.426 ^ u_lane3/hold5243/X (sg13g2_dlygate4sd3_1)
   0.153   11.578 ^ u_lane3/input1775/X (sg13g2_buf_1)
                  0.014   slack (MET)

Every ``sym`` pin is on the die's west edge, and ``u_lane3``'s are about
3.1 mm east of them. Up to the route the net has one driver, the port
buffer. The design repair of the first two ECO rounds then buffered it with
three ``sg13g2_buf_1`` about 0.7 to 0.8 mm apart (``wire12566`` and
``wire12565`` in round 1, ``wire12600`` in round 2), which meets the kit's
2.5 ns slew limit but leaves the edge at the lane's pin at 1.73 ns. The lane's input hold buffer then takes
1.22 ns, against 0.66 ns on ``sym0_q[6]`` at ``u_lane0``, whose pins lie
beside the die's. The top's own timing with the lane's Liberty view reads
+0.442 ns on the same path. The lane view's setup and hold constraints at
its input pins are scalars (``setup_rising``, ``rise_constraint(scalar)``,
-0.324 ns at ``sym_q[6]``), written from a session with no input transition,
so the view gives the same setup at any slew and misses the 0.56 ns that the
slow edge costs inside the lane. The fix lies in the top's flow: repeaters sized for the 3 mm wire, or
a transition bound on the lane's input pins, so that the slew at the lane
pins stays near that of a local net. It needs a new top build and new release
runs, and was not started.

One trial was run at placement only, in a scratch folder: the top's
detailed placement stage with ``set_max_transition 0.75`` on the design
before its design repair, from the release build's ``5_scan.odb``. Its
figures, on placement estimates with the lane's view:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release ``6_dpl``
     - Trial
   * - ``sym3_q[6]`` to ``u_lane3``: repeaters
     - none (port buffer only)
     - 4 ``sg13g2_buf_8``
   * - arrival at ``u_lane3/sym_q[6]`` after the input delay
     - 3.235 ns
     - 2.017 ns
   * - slew at ``u_lane3/sym_q[6]``
     - 4.98 ns
     - 0.33 ns
   * - buffers inserted by the design repair
     - not counted
     - 6,233 (+1.1% area)
   * - core instances after the stage
     - 34,623
     - 36,805
   * - worst setup slack after legalization
     - -0.071 ns
     - +0.021 ns

The bound reaches every net of the top, so it costs thousands of buffers; a
bound on the nets into the lanes' input pins alone would cost far fewer. The
trial went no further than placement.

Not run or not checked
----------------------

- The kit's extra rules and density checks: the drc group notes that they
  were not run for a release of over 10,000 cells. Metal fill is left to the
  chip.
- The per-sink comparison of estimated and extracted clock arrivals (record
  "Closure pass") was not repeated on the release lane; the stage figures
  are in the review table, row R20.
- ``make antenna-strict`` is outside ``make signoff`` and CI, and it fails on
  the release GDS files with the two lane nets above (a listed miss).

Whole runs before the release runs
----------------------------------

This pass turned on the lane's clock ECO stage (``LANE_CLOCK_ECO = 1``,
commit 1c377ee), rebuilt the top from synthesis on the lane's new views with
the hub balance in its clock ECO stage (commit 5ef73a6), and ran ``signoff``
whole on both levels with ``--record``, then the flat run and the own checks.
``signoff run --release`` was not run on these builds. Figures name the report
that they come from; the whole runs are ``build/signoff/lane`` and
``build/signoff/top``, the flat run ``build/checks/flat``.

Verdicts
~~~~~~~~

Lane, whole run (``make signoff-lane THREADS=6``), lane built with its clock
ECO stage:

.. code-block:: text

   SIGNOFF PASS cba_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.131 ns, hold +0.034 ns (fast), clocks 16 of 16, rtl 7 of 7 (48 of
18,436 compare points rest on 20,000 random cycles), mutants 28 of 30 and 18
of 20 in control, power 32.25 mW, static drop 0.07%.

Top, whole run (``signoff run signoff/cba_top.toml -j 14 --record --out
build/signoff/top``), top built at 5ef73a6:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  crossings    8 of 8 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  placement    3 of 3 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        39 of 39 items passed, 152 s
   PASS  corners      12 of 12 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 482 s
   PASS  constrained  19 of 19 items passed, 483 s
   PASS  exceptions   3 of 3 items passed, 484 s
   PASS  sdc          23 of 23 items passed, 489 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  routing      4 of 4 items passed, 596 s
   PASS  macros       15 of 15 items passed, 617 s
   PASS  coverage     13 of 13 items passed, 620 s
   PASS  rtl          6 of 6 items passed, 760 s
   PASS  lvs          12 of 12 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 827 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  ir           2 of 2 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 2560 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cba_top: 30 passed; not applicable: frozen, rebuilt, faults, record

2,560 s at ``-j 14`` (drc last), beside the flat run, the hand-off build and,
from 2,190 s, a lane ``--release`` run. ``slack`` passes at every corner and
mode: setup +0.372 ns (func, slow, inside ``u_merge``), hold +0.050 ns (fast).
The flow's final timing read the same +0.372 and +0.050 ns. Power is
166.6 mW and the static drop 0.30% (3.58 mV); mutants 90% of all and 100% of
control.

H-tree report
~~~~~~~~~~~~~

Tap arrivals of the final top, routed and extracted, 5% OCV, in ns from the
``clk`` pin (``reports/htree_taps_final.txt``):

.. code-block:: text

   corner slow_1p08V_125C, 5558 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.941 early 0.852 leg 0.444
   tap u_lane1  late 0.922 early 0.835 leg 0.425
   tap u_lane2  late 0.914 early 0.827 leg 0.416
   tap u_lane3  late 0.915 early 0.827 leg 0.417
   tap hub      late 0.930 early 0.841 leg 0.432
   lane_clock_tree_path min 1.236 max 1.464
   tap_spread_ns 0.067 target 0.100 met
   longest_leg_ns 0.444 target 0.500 met
   hub_sink_arrival_ns min 2.259 max 2.649
   insertion_ns 2.649 target 5.100 met
   corner fast_1p32V_m40C, 5558 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.438 early 0.396 leg 0.226
   tap u_lane1  late 0.429 early 0.388 leg 0.216
   tap u_lane2  late 0.425 early 0.384 leg 0.212
   tap u_lane3  late 0.423 early 0.383 leg 0.211
   tap hub      late 0.419 early 0.379 leg 0.206
   tap_spread_ns 0.039 target 0.100 met

Through the ECO rounds and the clock ECO each tap moved by at most 7 ps (``u_lane0``, slow)
against the routed top before them (``reports/htree_taps_clock_compare.txt``).

Flat run
~~~~~~~~

``make own-checks`` ran the flat run on the whole runs' netlists and SPEF,
four sessions: 311 items pass and none fails (``FLAT TIMING PASS``).

.. code-block:: text

   PASS  func/slow/setup/all        0.014  worst sym3_q[6] to u_lane3/u_acq/u_input.port_q[6]_reg/D
   PASS  func/slow/hold/all         0.212  worst scan_in[19] to u_hub/u_ring/reg_wdata[4]_reg/SCD
   PASS  func/fast/hold/all         0.034  worst u_lane1/u_queue/buffer_word[57]_reg/Q to u_lane1/u_queue/u_sram_odd.u_macro/A_DIN[57]
   PASS  func/slow/clock/insertion  2.649  <=5.1
   PASS  func/slow/clock/skew       0.558  <=0.6  latest late 2.649 less earliest early 2.044 (0.605) less 0.047
   PASS  func/slow/clock/taps       0.071  <=0.1  latest late 0.944 less earliest early 0.826 (0.118) less 0.047
   INFO  func/fast/clock/skew       0.334
   INFO  func/fast/clock/taps       0.041

The shift mode gives the same skew (0.558 ns). The sinks of each level at
the slow corner, earliest early to latest late: hub 2.044 to 2.649 ns,
``u_lane0`` 2.130 to 2.597, ``u_lane1`` 2.097 to 2.561, ``u_lane2`` 2.087 to
2.550, ``u_lane3`` 2.089 to 2.552. Hold on every top-to-lane, lane-to-top and
lane-to-lane group is met in both modes; the worst is ``u_lane3`` to the
hub's ring node (+0.141 ns fast). The lane budgets are met in all four
placements: worst input setup ``dsc_ready`` at ``u_lane1`` (+0.206 ns), input
hold +0.126 ns, output setup +2.010 ns, output hold +0.086 ns.

The setup slack through the hierarchy fell from +0.425 to +0.014 ns. The
worst path now runs from the die input ``sym3_q[6]`` into ``u_lane3``'s
input register; with its clock tree reshaped, the lane clocks that register
earlier, and the top's input budget to it is unchanged. It is met, with no
margin for a later change.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

0.924 ns before this pass, 0.558 ns now. The lane's clock ECO took each
lane's span from 1.979 to 2.718 ns down to about 2.09 to 2.60 ns, and the
top's clock ECO brought the hub's sinks from 1.879 to 2.851 ns into 2.044 to
2.649 ns (record "Closure pass", section "Hub balance against the lanes'
window"). The stage's own window session on the final top, with the flow's
extraction, read the same 0.558 ns.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold buffers (``make check-hold``)
     - lane 1.72%, top 5.72% of cell area, against under 8%
   * - lane utilization (``make check-util``)
     - 51.80% after global placement
   * - four-state simulation after reset (``make xcheck``)
     - 19 control outputs known in all 428 samples, on the whole runs'
       netlists
   * - scan shift simulation (``make scan-sim-top``)
     - all 20 chains of the final netlists pass
   * - ``make handoff``
     - GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at slow,
       typical and fast for both levels, and the tap reports, in
       ``build/handoff``, from the final databases. The top's Liberty gives
       ``clk`` clock tree paths of 0.813 to 2.466 ns slow and 0.936 to
       1.181 ns fast; the slow minimum was a lane's clock pin, not a register
       (the view's latency report lists ``u_lane0/clk`` at 0.84 ns). The
       hand-off script sets the clock tree paths from the latency report
       with the lanes' trees since 661bbcd (section "Release runs from a
       clean checkout")

Not run at that pass
~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` at either level. A lane ``--release`` run was
  started near the end of the pass and stopped unfinished (its first eight
  groups had passed); it gives no verdict.
- The CI rehearsal ran on 5ef73a6 (exit 0, 1,110 s); the commits after it
  change records and documents only.

Previous pass
-------------

The pass before rebuilt the top from its route on the same lane views and ran
``signoff`` whole on it with ``--record``, then the flat run and the own
checks. The lane is the closure lane, unchanged, and its whole run of the
first release pass (SIGNOFF PASS, 28 groups) stands: no file that the lane
reads changed after it.

Three stages of the top changed:

- The route (7113599) routes the H-tree first and alone, gives its nets their
  antenna diodes in that route, and then routes the rest with the tree held
  (record "Closure pass", section "Tree routed first").
- The ECO stage runs in rounds (7113599, 4fb728e, 4b9a66c), each on the
  previous round's routed and extracted database, the last one buffering a
  macro output that the design repair leaves (record "Closure pass", section
  "ECO in rounds").
- A clock ECO stage after the rounds (68b8a81) moves the cell whose net
  shorted a held clock wire and puts the two registers over the clock slew
  bound on nearby leaves (record "Closure pass", section "Clock ECO after the
  rounds").

The last whole run (``build/signoff/top``, started on 68b8a81) judged the top
after the clock ECO. The earlier runs of this pass, on the top after three and
after four ECO rounds, are kept below. Figures name the report that they come
from; the flat run is ``build/checks/flat``.

Verdicts
~~~~~~~~

Whole run, top after the clock ECO, 2,882 s (the slowest group, drc, finished at 2,874 s beside the flat run, the hand-off build and a CI rehearsal) at ``-j 12``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 140 s
   PASS  slack        39 of 39 items passed, 141 s
   PASS  corners      12 of 12 items passed, 143 s
   PASS  grid         7 of 7 items passed, 357 s
   PASS  clocks       16 of 16 items passed, 428 s
   PASS  constrained  19 of 19 items passed, 428 s
   PASS  exceptions   3 of 3 items passed, 428 s
   PASS  sdc          23 of 23 items passed, 430 s
   PASS  bench        16 of 16 items passed, 760 s
   PASS  routing      4 of 4 items passed, 785 s
   PASS  coverage     13 of 13 items passed, 790 s
   PASS  power        4 of 4 items passed, 801 s
   PASS  macros       15 of 15 items passed, 810 s
   PASS  gatesim      24 of 24 items passed, 811 s
   PASS  rtl          6 of 6 items passed, 834 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  lvs          12 of 12 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 2874 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cba_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``slack`` passes at every corner and mode: setup +0.373 ns (func, slow), hold
+0.024 ns (fast, both modes). Power is 166.32 mW and the static drop 0.29%
(3.46 mV).

Whole run, top after three ECO rounds, 2,175 s at ``-j 12``:

.. code-block:: text

   SIGNOFF FAIL cba_top (not signed off): 26 passed; failed: routing, lvs, clocks; open: electrical
   OPEN  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hub/u_obuf/u_sram.u_macro/A_DOUT[19] 67.86 fF (at most 64)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 153.23 ps (at most 150), u_hub/u_pack/carry[35]_reg/CLK; 1 of 5662 pins over
   FAIL  routing      2 of 4 items passed
         fail shorts: 1 shorts: clknet_4_4__leaf_clk_gated_40 to u_hub/u_pack/u_buffer/g_word[10].value[0] on Metal2 at 1450.560 618.240 um
   FAIL  lvs          11 of 12 items passed
         fail shorts: 1 shorts: u_hub/u_pack/u_buffer/g_word[10].value[0] [...] with clknet_4_4__leaf_clk_gated_40 [...]

``slack`` passes at every corner and mode (setup +0.386 ns, hold +0.052 ns
fast), and so do drc (0), ir (0.29%, 3.46 mV), power (166.34 mW), gatesim,
mutants (90%, control 100%), coverage, levels and goals. An earlier start of
this run still had the packer's setup row in the pending list, and its slack
group failed on that unused row; the run was stopped and started again
without it.

The run of the groups that the fourth round can change, on the top after it
(``build/signoff/top-eco4``, ``--only lock,design,parasitics,electrical,slack,
clocks,routing,lvs,antenna,drc``, 2,129 s at ``-j 10``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   OPEN  clocks       14 of 16 items passed (the same typical-corner slew)
   OPEN  routing      2 of 4 items passed (the same short)
   OPEN  lvs          11 of 12 items passed (the same short)
   PASS  drc          3 of 3 items passed
   SIGNOFF PARTIAL cba_top (not signed off): 7 passed; open: routing, lvs, clocks

The buffer beside the SRAM pin cleared the capacitance miss, and slack stays
at setup +0.386 ns, with hold +0.051 ns at the fast corner (setup.rpt and
hold.rpt of that run).

Causes of the misses
~~~~~~~~~~~~~~~~~~~~

- The short: the ECO's first round put a hold buffer (``hold12454``,
  ``sg13g2_dlygate4sd3_1``) with its ``A`` pin under the Metal2 wire of the
  held gated clock leaf ``clknet_4_4__leaf_clk_gated_40``. The router reached
  the pin through that wire and reported no violation. On the final top, 84
  pins of repair cells lie under held Metal2 clock wires and only this one
  shorted, so the stage needs a check for shorts against held nets after its
  route, and a move and reroute of the cell that it finds.
- The clock slew: one pin of the packer's gated tree reads 153 ps at the
  typical corner after the new route (the release top's first pass passed). The
  ECO holds every clock cell, and no stage after the route resizes a leaf.
- The capacitance: mended by the fourth round, see above.

H-tree report
~~~~~~~~~~~~~

Tap arrivals of the top after the fourth ECO round, routed and extracted, 5%
OCV, in ns from the ``clk`` pin (``reports/htree_taps_final.txt``; the final
views after the third round gave the same figures):

.. code-block:: text

   corner slow_1p08V_125C, 5558 hub sinks, extracted parasitics, 5% OCV
   tap u_lane0  late 0.931 early 0.843 leg 0.433
   tap u_lane1  late 0.940 early 0.850 leg 0.442
   tap u_lane2  late 0.918 early 0.831 leg 0.420
   tap u_lane3  late 0.908 early 0.822 leg 0.410
   tap hub      late 0.917 early 0.829 leg 0.418
   tap_spread_ns 0.071 target 0.100 met
   longest_leg_ns 0.442 target 0.500 met
   hub_sink_arrival_ns min 2.077 max 2.851
   insertion_ns 2.851 target 5.100 met
   corner fast_1p32V_m40C
   tap u_lane0  late 0.430 early 0.389 leg 0.217
   tap u_lane1  late 0.441 early 0.399 leg 0.228
   tap u_lane2  late 0.426 early 0.386 leg 0.213
   tap u_lane3  late 0.418 early 0.378 leg 0.205
   tap hub      late 0.412 early 0.373 leg 0.199
   tap_spread_ns 0.048 target 0.100 met

The leg to ``u_lane1`` is now routed straight (843 um, 12 vias, against 891 um
and 60 vias in the first pass), and its tap is 0.10 ns earlier than there.
Through the ECO's four rounds each tap moved by at most 8 ps
(``reports/htree_taps_compare.txt``); the coupling of a rerouted net beside
the tap net of ``u_lane0`` is the cause.

Flat run
~~~~~~~~

``make flat-timing`` on the whole runs' netlists and SPEF (the lane's of the
first pass, the top's of the run after the clock ECO), four sessions. 308
items pass and 2 fail, the skew at the slow corner in both modes.

.. code-block:: text

   PASS  func/slow/setup/all        0.425  worst ts_ready to u_hub/u_obuf/skid_data[37]_reg/D
   PASS  func/slow/hold/all         0.199
   PASS  func/fast/hold/all         0.024  worst u_hub/u_pack/carry[52]_reg/Q to u_hub/u_pack/u_buffer/g_word[24].value[50]_reg/SCD
   PASS  func/slow/clock/insertion  2.852  <=5.1
   FAIL  func/slow/clock/skew       0.924  <=0.6  latest late 2.852 less earliest early 1.881 less 0.047
   PASS  func/slow/clock/taps       0.074  <=0.1  latest late 0.942 less earliest early 0.821 less 0.047
   INFO  func/fast/clock/skew       0.483
   INFO  func/fast/clock/taps       0.050

Hold on every top-to-lane, lane-to-top and lane-to-lane group is met in both
modes. The worst is ``u_lane3`` to the hub's ring node (+0.142 ns fast). The
lane budgets are met in all four placements: the worst input setup is
``dsc_ready`` at ``u_lane3`` (+0.265 ns). The fast hold through the hierarchy
fell from +0.052 to +0.024 ns: the packer's ``carry[35]`` register now sits
one leaf stage later, and the scan path into the next word's register reads
the same figure in the flow's final timing.

Skew through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew is 0.924 ns, as before the clock ECO. The lanes' sinks lie between
1.979 and 2.718 ns; the hub's reach from 1.881 ns (early, the descriptor
SRAM's clock pin behind two trim buffers) to 2.852 ns (late, the packer's
input entries behind the clock gates on ``clknet_leaf_7_clk_hub``, whose
trees are three buffers deep below the gate). Both ends are hub sinks, and
the lanes' own spread is the next limit: with the hub inside the lanes'
window the skew would still be about 0.69 ns. The lane clock ECO stage
(``make lane-clock-eco``) brought a copy of the lane's spread from 0.475 to
0.247 ns with every slack positive, but a whole lane run on its result failed
``rtl`` on the pairing of 23 correlator registers while ``equiv`` passed
(record "Lane clock ECO trial"), so it stays off (``LANE_CLOCK_ECO=0``) and
no flat run was made with it.

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - hold buffers (``make check-hold``)
     - lane 1.72%, top 5.33% of cell area, against under 8% (top after the
       clock ECO)
   * - lane utilization (``make check-util``)
     - 51.80% after global placement (lane unchanged, not rerun)
   * - four-state simulation after reset (``make xcheck``)
     - 19 control outputs known in all 428 samples, on the whole runs'
       netlists (top after the clock ECO)
   * - scan shift simulation (``make scan-sim-top``)
     - all 20 chains of the routed top pass after the clock ECO
   * - ``make handoff``
     - GDS, LEF, netlist, SDC of both modes, Liberty and SPEF at slow,
       typical and fast for both levels, and the tap reports, in
       ``build/handoff``, the top's from the database after the clock ECO
       (clock tree paths of the top's Liberty 1.923 to 2.659 ns slow, 0.845 to
       1.241 ns fast)

First release pass
~~~~~~~~~~~~~~~~~~

The first pass (top of 420d161: one route of all nets, one ECO round) ended
``SIGNOFF OPEN`` at the top with 28 groups passing and slack open on one
packer path (-0.0098 ns), taps 0.180 ns and skew 0.874 ns in the flat run.
Its hand-off views were built from those databases.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release``: the top is not signed off.
- No whole run on the top after the fourth ECO round; the groups that it can
  change were run alone (above).
- The lane was not run again; its whole run of the first pass stands.
- The logs of the ECO's first round were overwritten when a later ``make``
  started the stage again and was stopped; its reports are kept.
