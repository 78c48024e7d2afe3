Electrical misses, SRAM hold and the packer's clock slew at the top
===================================================================

The whole sign-off run of the third routed top left three kinds of miss
outside setup: slew and capacitance on long nets through the band, hold at the
output SRAM's data inputs at every corner, and clock-pin slew in the packer's
gated tree at the typical corner. We fixed each at placement, at the tree or
at global routing, and judged the result at global route with sign-off's
parasitic scale (``flow/common/parasitics.tcl``). The top was not routed in
detail and sign-off was not run on it.

Causes
------

Lane outputs and port buffers
   Every lane output drives a net of up to 4 mm across the band to the hub,
   the notch edges or the next lane, with the lane's view as the driver. The
   repair on global routes left such nets unbuffered, and sign-off found 166
   slews up to 3.953 ns (``u_hub/u_fetch/_1346_/B``). Die inputs got the
   smallest port buffer, and the far lanes' inputs loaded one with 871 fF
   (``input4967/X``, limit 600 fF).

SRAM data-input hold
   The SRAM needs about 0.92 ns of hold at the slow corner, and the data comes
   from the staging FIFO two gates away. The repair on global routes worked to
   0.1 ns of margin at the slow and fast corners, and sign-off still read
   -0.125 ns slow, -0.050 ns typical and -0.027 ns fast at ``A_DIN[49]``.

Packer clock slew
   The 64 flops of one packer word share a clock gate, but each lies beside
   the read path of its bit, so a word spans about 1,100 x 340 um. The tree
   builder's H-tree left its leaf buffers where the tree branches and not at
   their sinks. One leaf net of four flops ran 1.4 mm, and the flops read
   0.66 ns of clock slew at the typical corner on the placement estimate
   (``clknet_4_5__leaf_clk_gated_46``). The sinks were grouped correctly, so
   moving the gated roots beside their gates could not help. The tree
   builder's clustering options (``-sink_clustering_max_diameter 100``,
   ``-sink_clustering_levels 1``, clustering off) gave the same tree.

Fixes
-----

* ``detail_place.tcl`` puts an ``sg13g2_buf_4`` in front of each of the 720
  lane outputs, 12 um outside the keep-out, before ``repair_design``. Repair
  then sees a cell driving each long net. Input ports get ``sg13g2_buf_4``
  port buffers (was ``sg13g2_buf_1``).
* ``detail_place.tcl`` legalizes with a reach of 700 um. On the current RTL,
  repair put a repeater in the middle of ``u_lane1`` (``wire9738``), and the
  default reach of 100 rows stopped placement with DPL-0036.
* ``global_route.tcl`` loads the typical corner beside the slow and fast
  ones, repairs with 20% slew and capacitance margins, and writes
  ``8_grt_electrical_CORNER.txt`` for each corner with its count in
  ``8_grt_timing.txt``.
* ``tree_repair.tcl`` and ``global_route.tcl`` give the SRAM clock pins a
  hold uncertainty of 0.25 ns (against 0.05 ns) for the hold repair only.
* ``htree.tcl`` moves every tree buffer that drives only register clock pins
  to the centre of its loads (1,146 buffers), so the long wires run between
  buffers. The clock fanout split now passes pin objects, since names with
  brackets were not found when given as a list.

Results
-------

The run is ``build/h_top`` on the lane of 17:35 (``lane_src/6_final.odb``),
through ``8_grt``, with the uncommitted RTL of the working tree at 17:40.
Electrical counts are from ``report_check_types`` on the global routes. The
clock-slew counts are register clock pins over 150 ps at the typical corner
on the placement estimate of ``7_htree`` with Metal5 clock wire. The earlier
figure comes from a build on an older lane view (``build/h_top/pre``).

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (``build/h_top``)
   * - slews, slow / typ / fast
     - 166 at slow (sign-off, third routed top)
     - 0 / 0 / 0 (global route)
   * - capacitances, slow / typ / fast
     - 139 / 108 / 70 (sign-off)
     - 0 / 0 / 0 (global route)
   * - fanout
     - 0 (sign-off)
     - 1 at each corner, ``fanout7511`` with 8 buffers and 1 antenna diode
   * - hold WNS, slow / typ / fast (ns)
     - -0.125 / -0.050 / -0.027 (sign-off)
     - +0.260 / +0.154 / +0.089 (global route)
   * - setup WNS (ns)
     - -0.243 (sign-off)
     - +0.053 (global route, slow)
   * - clock pins over 150 ps at typ, tree estimate
     - 988, worst 0.659 ns in ``u_pack``
     - 23, of which 8 are lane clock pins; none in ``u_pack/u_buffer``
   * - tap spread, slow / fast (ns)
     - 0.084 / 0.069 (routed, extracted)
     - 0.057 / 0.034 (tree estimate)
   * - global route overflow
     - 0
     - 0, after 10 min of extra iterations
   * - hold buffers after the tree
     -
     - 311, 2.61% of cell area added with setup repair

The repair on global routes met 72 slews and 38 capacitances and put in 90
buffers, then 414 hold buffers. The floorplan check passed (93 items), and
the placed timing report (``make top-place``) found no ``check_setup`` item,
with setup at -0.071 ns on ideal clocks.

Failed attempt
--------------

A second tree run placed each skew trim at the clock pin that it drives, not
at the corner of the pin's instance, and let leaf buffers that drive clock
gates move as well. The SRAM clock pins then left the list of slow clock pins
(21 pins over 150 ps), but the trims overshot: 231 trim buffers (165 in the
second round), hub sinks up to 5.961 ns from the pin at the slow corner and
3.241 ns of skew, against 3.119 ns and 0.647 ns in the run above. A trim
beside its pin measures a short stage, so the next round adds too many. The
run was stopped at the repair after the tree, and both changes were taken
out again.

Open and not checked
--------------------

* No detailed route, extraction or sign-off run was made, so the margins
  (20% electrical, 0.25 ns at the SRAM clock pins) are not yet proven against
  routed parasitics.
* The global route needed extra iterations to clear its overflow (57 s before,
  10 min here). The cause was not looked into.
* Of the 23 clock pins still over 150 ps on the tree estimate, the SRAM clock
  pins (0.331 ns and 0.228 ns) are driven by trims that the legalizer left up
  to 590 um of wire away, and a few ``clk_hub_regs`` leaves drive clock gates
  as well as flops, so they were not moved.
* The flow's own fanout count includes antenna diodes, which sign-off leaves
  aside. The electrical counter of this run missed that line, so its summary
  read 0; the committed script counts it.
* The typical lane view is read at global route, but ``flow/top.mk`` does not
  list it among the stage's inputs.
