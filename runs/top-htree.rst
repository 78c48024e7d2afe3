Scripted H-tree of the top
==========================

``flow/top/htree.tcl`` builds the tree of ``clk`` on the placed top
(``6_dpl.odb``) and writes ``7_htree.odb``. ``flow/top/taps.tcl`` then times
the taps, one corner a session, into ``reports/htree_taps.txt``. These runs
used the view of the placed lane, so every figure here rests on the lane's
estimated clock tree (``min_clock_tree_path`` 1.842 ns and
``max_clock_tree_path`` 2.158 ns at the slow corner) and on placement
parasitics. They are estimates.

Structure
---------

The clock pin stands at x = 2191.2 um, exactly halfway between the clock pins
of ``u_lane0`` and ``u_lane3``, so the branch point lies straight above it in
the middle of the band (2191.2, 1436.4). Three ``sg13g2_buf_16`` form the
trunk. At the branch point five legs start, each with two ``sg13g2_buf_16``.
The second buffer of every leg stands 833 um of Manhattan wire from the branch
point and 833 um from its tap, half the longest leg. A short leg reaches that
length by a detour, found on the diamond of 833 um around the branch point.

.. code-block:: text

   leg u_lane0 tap 678.2 1284.8 second 1358.6 1438.3 first_half_um 834.4 second_half_um 833.9 trim_um 0.0
   leg u_lane1 tap 732.5 1588.0 second 1386.0 1408.0 first_half_um 833.5 second_half_um 833.4 trim_um 0.0
   leg u_lane2 tap 2088.5 1588.0 second 2897.0 1563.0 first_half_um 832.5 second_half_um 833.5 trim_um 0.0
   leg u_lane3 tap 3703.7 1284.8 second 3023.3 1438.3 first_half_um 834.0 second_half_um 833.8 trim_um 0.0
   leg hub tap 2127.3 866.1 second 2742.5 1721.8 first_half_um 836.7 second_half_um 1470.9 trim_um 1467.3

With the pin in the middle, ``u_lane0`` and ``u_lane3`` have the longest legs
(1,664 um straight), and ``u_lane1`` is 54 um shorter. The plan expected
``u_lane1`` and ``u_lane0`` to be longest.

The hub's tap drives only the input of the root buffer ``clk_hub_root``,
against 0.141 pF at a lane's clock pin, so it arrived 70 ps early. The script
lengthens the second half of an early leg by a secant search. The hub's leg
reached the longest detour that the geometry allows (1,471 um) and still
arrives 22 ps before the lanes at the build's estimate.

Trunk, legs and taps carry the rule ``clock_double`` (twice the width and the
spacing on Metal5 and TopMetal1), and every non-leaf clock net routes on
Metal5 and TopMetal1 (``set_routing_layers -clock``).

Hub tree
--------

The tree builder runs on ``clk_hub``, the 58 gated nets and ``ring_clk``.
Three trials decided the settings:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hub tree latency (mean, ns)
     - Hub sinks, min to max (ns from the pin)
     - Skew with OCV (ns)
   * - platform clock wire (2.5 ohm/um), buffers every 100 um
     - 2.778
     - 3.133 to 4.975
     - 2.069
   * - Metal5 wire, buffers every 200 um, one pad buffer
     - 1.980
     - 1.794 to 2.974
     - 1.355
   * - as above, with skew trims
     - 1.980
     - 2.728 to 3.136
     - 0.623

The platform's clock wire estimate is ten times the resistance of the Metal5
and TopMetal1 that the upper levels use, so the builder spaced its buffers
every 100 um across a 2.6 mm spread of hub flops and the tree came out 0.8 ns
longer than the lane's. The script now estimates clock wire as Metal5 and
spaces buffers at 200 um, and then pads the root with ``sg13g2_buf_8`` until
the mean latency from ``clk_hub_root`` reaches the mean of the lane's two
clock paths (2.000 ns).

The builder also clocks the SRAMs 1.1 ns and the gated branches up to 0.4 ns
before its register tree, because with ``-clk_nets`` it does not balance gated
branches or macros. ``sg13g2_buf_2`` stages in front of each SRAM clock pin
bring it to the lanes' earliest flop, and stages in front of each clock gate
bring its branch to the lanes' mean. The first round adds one stage each to
measure its delay. A first version guessed 80 ps a stage, added 323 buffers
in one round and overshot the SRAMs to 3.34 ns. The measured version added
236.

Results
-------

.. code-block:: text

   corner slow_1p08V_125C, 5562 hub sinks, placement estimate, Metal5 wire parasitics, 5% OCV
   tap_spread_ns 0.060 target 0.100 met
   longest_leg_ns 0.416 target 0.500 met
   insertion_ns 3.136 target 5.100 met
   skew_ns 0.408 skew_with_ocv_ns 0.623 target 0.600 MISSED
   corner fast_1p32V_m40C, 5562 hub sinks, placement estimate, Metal5 wire parasitics, 5% OCV
   tap_spread_ns 0.041 target 0.100 met
   skew_ns 0.454 skew_with_ocv_ns 0.557 target 0.600 met

The spread is the latest late arrival less the earliest early one, with the
trunk's own early and late difference credited once (45 ps slow). Skew
through the hierarchy counts a lane's flops at its tap plus the view's two
clock paths. The lane's own spread of 0.316 ns is most of it, and OCV on the
2.5 ns that a lane and the hub do not share adds about 0.2 ns.

After the tree the functional SDC was read again and repaired (stage
``7_repair``), then the shift SDC (stage ``7_shift``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold buffers
     - Area added
   * - ``7_repair`` (func, test controls free)
     - +0.066
     - +0.050
     - 163
     - 0.38%
   * - ``7_shift`` (shift)
     - +1.710
     - +0.050
     - 0
     - 0.00%

The shift-mode miss at ``rst_n`` (-0.314 ns at placement) was a constraint
fault. Its input delay counted from the mean clock arrival, which after the
tree added 4.56 ns of latency to a bound that ignores clock latency, and the
functional pass then missed by 0.808 ns at ``u_lane3/rst_n``. Both SDCs now
launch ``rst_n`` and ``ring_rst_n`` at their clock's edge, and the shift pass
meets with 1.7 ns to spare.

On the routed lane
------------------

With the routed lane's view (clock paths 1.702 to 2.050 ns) the same script
gave, at placement:

.. code-block:: text

   hub tree latency 1.719 ns against 1.576 before padding
   corner slow_1p08V_125C, 5562 hub sinks, placement estimate, Metal5 wire parasitics, 5% OCV
   tap_spread_ns 0.060 target 0.100 met
   insertion_ns 2.917 target 5.100 met
   skew_ns 0.600 skew_with_ocv_ns 0.776 target 0.600 MISSED
   corner fast_1p32V_m40C, 5562 hub sinks, placement estimate, Metal5 wire parasitics, 5% OCV
   tap_spread_ns 0.043 target 0.100 met
   skew_ns 0.290 skew_with_ocv_ns 0.379 target 0.600 met

On the first routed run the hub's tree came out 0.2 to 0.3 ns longer than the
Metal5 estimate, and padding cannot be taken back. The padding and the trims
(``flow/top/balance.tcl``) therefore hold every target back by 0.3 ns at
placement (``balance_guard``), and the global route stage runs them again on
the routes with no guard. There the hub's tree read 1.796 ns against 1.876 ns,
and took one pad buffer and 82 trims. The routed figures are in the routing
record.

Not checked
-----------

* The figures in this record are placement estimates. Skew with OCV misses at
  the slow corner here and after routing, and the lane's own spread of
  0.35 ns is most of it.
* The hub's leg reaches only the longest detour that the geometry allows, and
  stays about 20 ps early at placement.
