Marazion-CBA integration notes
==============================

The chip takes ``cba_top`` as one hard block with an L-shaped outline. It holds
four placements of the lane partition ``cba_lane`` (``u_lane0`` to
``u_lane3``) and the hub ``u_hub``, and it is built in IHP SG13G2 for a
100 MHz ``clk`` and a 25 MHz ``ring_clk``. The decoder sits in the notch at
the northeast corner, next to the block's decoder pins. The lane's own views
come with the top's, for flat timing and for a look inside the block. Port
behaviour and the registers are specified in the interface specification.
These notes give what the chip needs besides it.

This is Release 1.0, on the design of commit 3631327. Both levels were
built from the RTL in a clean checkout and pass their release runs
(``signoff run --release``, lane 30 groups, top 31), and the flat run meets
every target (``runs/release-1.0.rst``, section "Release runs from a clean
checkout"). The open items are listed at the end. Every figure names the run
record in ``runs/`` or the report that gave it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/cba_top`` and
``build/handoff/cba_lane`` from the final databases
(``build/cba_top/6_final.odb``, ``build/cba_lane/6_final.odb``). The scripts
are in ``flow/handoff``. The target fails when any view is missing or empty.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``cba_top`` or ``cba_lane``)
     - Contents
   * - ``LEVEL.gds``
     - the layout as streamed by the flow. The top's holds the lanes, the
       SRAMs and the cells, so it stands alone.
   * - ``LEVEL.lef``
     - abstract: signal pins with their antenna areas, supply pins,
       obstructions
   * - ``LEVEL.v``
     - final netlist, fill cells left out, no supply pins
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted parasitics at the same corners
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraints in each mode
   * - ``htree_taps.txt``, ``htree_taps_final.txt`` (top only)
     - the H-tree's tap arrivals after the tree and on the routed top

- Parasitics are extracted with the kit's rules and the cut resistances of
  the technology LEF. Every capacitance is scaled by 1.12 at the slow corner
  and 0.88 at the fast one through the SPEF's ``*C_UNIT`` line, as the
  sign-off runs do, so the views time as the sign-off runs timed the block.
- Each Liberty view is written in a session of its own with only its corner
  loaded, with propagated clocks and no source latency. It carries the
  level's own arcs in both modes, since no case analysis is set. Derates,
  uncertainty, drivers and loads are left to the chip's constraints. The
  top's views take the lane's at the same corner.
- The views' setup and hold constraints at the input pins are scalars, taken
  at an ideal input edge, so a slow edge at a pin costs setup that the view
  does not show. Inside the top, the wire to ``u_lane3``'s ``sym_q[6]``
  reaches the lane with a 1.73 ns slew, and the lane's first cell takes
  0.56 ns longer than it would on a sharp edge. The chip should keep the
  slew at the top's inputs near that of a local net, or allow for it in its
  budgets.
- The SRAMs' fast Liberty is characterised at -55 C, the cells' at -40 C.
  Figures at the fast corner rest on that mix.
- The abstract blocks every layer that holds a shape of the level over the
  whole outline, Metal1 to TopMetal2 at the top and Metal1 to TopMetal1 in
  the lane. The top's outline is also drawn on the ``OVERLAP`` layer as two
  rectangles, so the notch stays free for the decoder although it lies inside
  the block's ``SIZE``.
- Each signal pin has ``ANTENNAGATEAREA`` (the gates that its net reaches
  inside the level) and ``ANTENNADIFFAREA`` (its drivers and diodes). Every
  input port of both levels has an antenna diode beside its loads. No
  partial metal areas are given, because the level's own wiring passed its
  antenna check.
- The SDCs source ``sdc.tcl`` of the sign-off installation for
  ``at_mean_arrival``. It gives ``-clock clk`` before the tree and adds the
  mean clock arrival at the level's registers as a reference after it, so
  every port budget counts from that mean arrival and not from the clock
  pin.

Outline and pins
----------------

The top's die is a six-corner polygon: a box of 4,350.24 x 2,880.36 um with
a notch of 1,522.56 x 1,288.98 um cut from its northeast corner (35.0% of the
width and 44.8% of the height), 10.568 mm2 of L in all. The lanes sit in two
rows joined by a band of 302.40 um under the notch's south edge, and the
hub's two SRAMs stand on the south edge on either side of the output gap.
No cell, wire or pin lies in the notch. The sizes are those of the routed
levels in the run record "Routing the top", and the pin places below follow
from ``flow/top/floorplan.tcl`` and ``flow/lane/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slot
     - Orientation
     - Lower left corner (um)
   * - ``u_lane0``
     - south row, west
     - R0
     - 40.32, 7.56
   * - ``u_lane1``
     - north row, west
     - MX
     - 93.60, 1,591.38
   * - ``u_lane2``
     - north row, east, beside the notch
     - MX
     - 1,450.56, 1,591.38
   * - ``u_lane3``
     - south row, east, under the notch
     - R0
     - 3,066.72, 7.56

Pins of the top, by edge. Horizontal edges take Metal4 pins and vertical
edges Metal3 pins. The pins on the two notch edges are drawn 0.36 um inside
the edge, because a notch edge is no side of the die's box.

.. list-table::
   :header-rows: 1

   * - Edge, layer, pitch
     - Pins in order
     - Span (um)
   * - west, facing ``u_lane0``, Metal3, 2.52 um
     - from south to north: ``sym0_q[15:0]``, ``sym0_i[15:0]``,
       ``sym0_valid``, ``scan_out[3:0]``, ``scan_in[3:0]``,
       ``ring_in_data[7:0]``, ``ring_in_valid``, each across the west
       channel from its lane pin
     - y = 568.68 to 722.40
   * - west, at the band, Metal3, 1.26 um
     - from south to north: ``ring_clk``, ``ring_out_data[0:7]``,
       ``ring_out_valid``, ``ring_rst_n``, ``rst_n``, ``scan_en``,
       ``scan_in[8:19]``, ``scan_out[8:19]``, ``sym2_i``, ``sym2_q``,
       ``sym2_valid``, ``sym3_i``, ``sym3_q``, ``sym3_valid``, ``test_mode``
     - y = 1,375.50 to 1,504.86
   * - west, facing ``u_lane1``, Metal3, 2.52 um
     - from south to north: ``scan_in[4:7]``, ``scan_out[4:7]``,
       ``sym1_valid``, ``sym1_i[0:15]``, ``sym1_q[0:15]``
     - y = 2,210.88 to 2,311.68
   * - notch west edge (x = 2,827.68), Metal3, 1.68 um
     - from south to north, for ``u_lane1`` and then ``u_lane2``:
       ``drx{k}_data[0:63]``, ``drx{k}_last``, ``drx{k}_ready``,
       ``drx{k}_valid``, ``dtx{k}_i``, ``dtx{k}_pls``, ``dtx{k}_q``,
       ``dtx{k}_sof``, ``dtx{k}_valid``
     - y = 1,631.70 to 1,813.14 (``u_lane1``), 1,814.82 to 1,996.26
       (``u_lane2``)
   * - notch south edge (y = 1,591.38), Metal4, 0.96 um
     - from west to east: the decoder pins of ``u_lane0`` in the order
       above, then those of ``u_lane3`` straight above its own pins:
       ``dtx3_valid``, ``dtx3_sof``, ``dtx3_pls``, ``dtx3_i``, ``dtx3_q``,
       ``drx3_valid``, ``drx3_last``, ``drx3_ready``, ``drx3_data[0:63]``
     - x = 2,834.40 to 2,938.08 (``u_lane0``), 3,315.84 to 3,419.52
       (``u_lane3``)
   * - south, Metal4, 0.96 um
     - from west to east: ``ts_data[0:38]``, ``clk`` with about 6 um
       clear on each side, ``ts_data[39:63]``, ``ts_eop``, ``ts_err``,
       ``ts_keep[0:7]``, ``ts_ready``, ``ts_sop``, ``ts_stream[0:1]``,
       ``ts_valid``
     - x = 2,148.48 to 2,235.36

The lane is 1,276.80 x 1,281.42 um (1.636 mm2). In R0 its symbol, ring,
reset and test pins are on the west edge and every pin toward the top is on
the north edge, which MX turns toward the band in the north row.

.. list-table::
   :header-rows: 1

   * - Edge, layer, pitch
     - Pins in order
     - Span (um)
   * - west, Metal3, 2.52 um
     - from north to south: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:7]``, ``ring_out_valid``, ``ring_out_data[0:7]``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0:3]``,
       ``scan_out[0:3]``, ``sym_valid``, ``sym_i[0:15]``, ``sym_q[0:15]``
     - y = 719.88 down to 561.12
   * - north, Metal4, 0.96 um
     - from west to east: ``link_prev_in[0:23]``, ``link_out[0:23]``,
       ``link_next_in[0:23]``, ``lane_locked``, ``dtx_valid``, ``dtx_sof``,
       ``dtx_pls[0:7]``, ``dtx_i[0:15]``, ``dtx_q[0:15]``, ``drx_valid``,
       ``drx_last``, ``drx_ready``, ``drx_data[0:63]``
     - x = 179.04 to 352.80
   * - north, Metal4, 0.96 um, after a 10 um gap
     - ``dsc_valid``, ``dsc_ready``, ``dsc_has_counter``,
       ``dsc_counter[0:21]``, ``dsc_words[0:9]``, ``rel_valid``,
       ``rel_words[0:9]``, ``qrd_req``, ``qrd_addr[0:10]``, ``qrd_valid``,
       ``qrd_data[0:63]``, ending just west of the channel between the SRAMs
     - x = 362.88 to 480.00
   * - north, Metal4
     - ``clk``, in the middle of the edge
     - x = 638.40

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V (1.08 V at the
slow corner and 1.32 V at the fast). Its only supply pins are the top's
TopMetal2 straps, and the chip's grid or bumps must land on them.

- Top: horizontal TopMetal2 straps of 5.0 um at a 50.4 um pitch for each net
  across the whole L, centred at y = 17.56 um (VSS) and y = 42.76 um (VDD)
  and on from there. Upright TopMetal1 straps of
  2.2 um, in VDD and VSS pairs every 75.6 um, cover the hub's rows, which have
  Metal1 rails. The hub's SRAMs take Metal5 straps of 2.0 um every 20 um over
  their Metal4 supply pins.
- Lanes: Metal1 rails, Metal5 straps of 1.0 um every eight rows (30.24 um),
  and upright TopMetal1 straps of 2.2 um every 75.6 um for each net (VSS from
  x = 19.22 um and VDD from x = 57.02 um in the lane's frame). The TopMetal1
  straps are the lane's supply pins, and the top's TopMetal2 straps join them
  by TopVia2 wherever they cross.

The specification's static drop limit of 3% per rail is shared as 1.5% in
the lane and 1.5% in the top, because the drops of the two levels add. The
top's IR analysis feeds each net at points on its TopMetal2 straps: VDD on
every eighth VDD strap from y = 42.76 um and VSS on every eighth VSS strap
from y = 219.16 um (a 403.2 um pitch), every 400 um along the strap from
x = 200 um (VDD) and x = 400 um (VSS), none over the notch. That is 72 VDD
and 58 VSS points, listed in ``signoff/cba_top.toml``. A chip that feeds
fewer points must check the drop again.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop, worst rail
     - Limit
     - Power
     - Run
   * - lane
     - 0.07% (0.84 mV)
     - 1.5%
     - 32.25 mW
     - lane release run
   * - top
     - 0.30% (3.58 mV)
     - 1.5%
     - 166.61 mW, each lane at its own run's power
     - top release run

Both runs are in ``runs/release-1.0.rst``. Power comes from the bench's
sustained workload at 100 MHz.

Clocks
------

``clk`` enters on the south edge at x = 2,192.16 um, in the middle of the output
gap between the hub's SRAMs. ``flow/top/htree.tcl`` builds a scripted H-tree
on Metal5 and TopMetal1 with twice the minimum width and spacing: a trunk of
three ``sg13g2_buf_16`` north to a branch point in the middle of the band,
then five legs of two ``sg13g2_buf_16`` each. The legs end at the five taps,
each lane's ``clk`` pin and the root buffer of the hub's own tree
(``clk_hub_root``). They differ in length and are matched by detours and
trim buffers. ``flow/top/taps.tcl`` reports the arrivals, which the hand-off
carries as ``htree_taps_final.txt``.

Tap arrivals on the routed, extracted release top at the slow corner with
5% OCV, in ns from the ``clk`` pin (``htree_taps_final.txt`` of the release
top, run record ``runs/release-1.0.rst``):

.. list-table::
   :header-rows: 1

   * - Tap
     - Late
     - Early
     - Leg from the branch point
   * - ``u_lane0/clk``
     - 0.941
     - 0.852
     - 0.444
   * - ``u_lane1/clk``
     - 0.922
     - 0.835
     - 0.425
   * - ``u_lane2/clk``
     - 0.914
     - 0.827
     - 0.416
   * - ``u_lane3/clk``
     - 0.915
     - 0.827
     - 0.417
   * - ``clk_hub_root/A``
     - 0.930
     - 0.841
     - 0.432

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - H-tree report
     - Flat run
     - Target
   * - tap spread, latest late less earliest early, less the trunk's
       common OCV (ps)
     - 67 (fast 39)
     - 71 (fast 41)
     - at most 100
   * - insertion delay, pin to any flop (ns)
     - 2.649 (fast 1.262)
     - 2.649 (fast 1.262)
     - at most 5.1
   * - skew over every flop and SRAM of ``clk`` (ns)
     - 0.558 (fast 0.333)
     - 0.558 (fast 0.334)
     - at most 0.6

The H-tree report is ``htree_taps_final.txt`` of the release top, and the flat
run is the release flat run (``runs/release-1.0.rst``, section "Release runs
from a clean checkout").
The tree is routed ahead of every other net, so each leg runs straight.
Each lane's own tree takes 1.236 to 1.464 ns
from its pin to its registers at the slow corner and 0.568 to 0.683 ns at the
fast one (``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk`` in
the lane's Liberty views, after the lane's clock ECO). The hub's tree has a
repeater every 400 um and is balanced after routing against the lanes'
sinks, timed through the lane netlists; its sinks arrive from 2.259 to
2.649 ns late at the slow corner and from 1.004 to 1.262 ns at the fast one
(H-tree report). In the flat run every sink lies between 2.044 ns (early)
and 2.649 ns (late) at the slow corner, the lanes' between 2.087 and
2.597 ns.

The chip balances its clock to the top's ``clk`` pin. The top's Liberty views
give the earliest and latest sink as ``min_clock_tree_path`` and
``max_clock_tree_path`` (rise, release top): 2.049 to 2.466 ns at the slow
corner, 1.342 to 1.653 ns at the typical one and 0.936 to 1.181 ns at the
fast one. These views are without OCV; the flat run, with 5% OCV on each
side, reads the sinks from 2.044 ns (early) to 2.649 ns (late) at the slow
corner, and for insertion and for skew across the block's edge its figures
are the ones to use.

At the slow and typical corners the earliest ``clk`` sinks are lanes'
registers, behind the lane's clock pin and the lane's own tree, and the
earliest ``ring_clk`` sinks at every corner are lanes' ring registers. The
timer's model writer picks such a sink by its latency with the lane's tree
but writes only the arrival at the lane's pin: 0.813 ns at slow in the
earlier views. ``make handoff`` therefore sets each clock tree path of a view
from the latency report with the hardened blocks' trees
(``report_clock_latency -include_internal_latency``) and logs every value it
changes: 4 values at slow, 4 at typical and 3 at fast in the top's views,
none in the lane's.

``ring_clk`` enters on the west edge at y = 1,375.50 um and has an ordinary
tree. Its clock tree path is 0.943 to 1.804 ns at the slow corner
(``min_clock_tree_path`` and ``max_clock_tree_path`` of ``ring_clk`` in the
top's slow Liberty view). It is asynchronous to ``clk``, and every crossing
passes a ``cba_sync``, bounded by
``set_max_delay 10.0 -ignore_clock_latency`` with no hold check.

In ``shift`` both clocks run at 25 MHz. The uncertainty of ``clk`` (0.3 ns
setup, 0.05 ns hold) applies to ``ring_clk`` and to both modes.

Resets
------

Both resets are active low, asserted asynchronously and released through a
``cba_reset_sync`` in each of the five instances, at the second rising edge
of their own clock after the port rises. The ports are bounded by
``set_max_delay 10.0 -ignore_clock_latency`` from the port to the
synchronizers, with no hold check. In ``shift`` (``test_mode`` = 1) the
synchronizers are bypassed.

- ``rst_n`` alone empties every queue, table and buffer and returns the main
  registers to their reset values. ``drx{k}_ready``, ``dtx{k}_valid`` and
  ``ts_valid`` stay low until release, and symbols on ``sym{k}_*`` are
  dropped. The ring keeps running, and an access that meets the main domain
  in reset is answered with status 0x01 and has no effect. ``drx{k}_ready``
  rises at most 4 cycles after release.
- ``ring_rst_n`` alone holds ``ring_out_valid`` low and makes every node drop
  the packet that it holds. The main domain keeps running with its register
  values. A request that had already reached the main side may still
  complete, with its response lost. The ring master must start no packet
  before the third ``ring_clk`` edge after release, and a node's main side
  takes requests again 31 ``clk`` cycles after its own release at the
  earliest.

Register ring
-------------

The ring is 8 bits and a valid on ``ring_clk``. It enters on the west edge
and passes the nodes in this order before it leaves on the west edge again.
A request names its node by hop count and carries a register address.

.. list-table::
   :header-rows: 1

   * - Hops
     - Instance
     - ``ID`` at 0x00
     - Registers
   * - 0
     - ``u_lane0``
     - 0xCBA11901
     - lane map, 0x00 to 0x0F
   * - 1
     - ``u_lane1``
     - 0xCBA11901
     - lane map
   * - 2
     - ``u_lane2``
     - 0xCBA11901
     - lane map
   * - 3
     - ``u_lane3``
     - 0xCBA11901
     - lane map
   * - 4
     - ``u_hub``
     - 0xCBA20001
     - hub map, 0x00 to 0x0C

The lane map is ``ID``, ``CTRL``, ``SYNC_THRESH``, ``SYNC_CFG``, ``STATUS``,
``FRAME_LEN``, ``SYM_COUNT``, ``SYM_DROP``, ``FWD_FRAMES``, ``RX_FRAMES``,
``RX_CRC_ERR``, ``RX_FMT_ERR``, ``QUEUE_STATUS``, ``LINK_PREV``,
``LINK_NEXT`` and ``SCRATCH`` at 0x00 to 0x0F. The hub map is ``ID``,
``BOND_MASK``, ``MERGE_TIMEOUT``, ``MERGE_GAP``, ``LATE_DROPS``,
``STREAM_DROPS``, ``TS_PACKETS``, ``TS_CRC_ERR``, ``TS_SYNC_LOSS``,
``TS_FMT_ERR``, ``FRAMES_TAKEN``, ``GROUP_STATUS`` and ``SCRATCH`` at 0x00
to 0x0C. The ``ID`` of a lane holds ``CORR_TERMS`` (25) in bits 15:8. The
fields, reset values and the packet format are in the interface
specification. After reset every lane has ``ACQ_EN`` set and the hub has no
lane bonded.

Port budgets
------------

The die budgets are those of the specification: ``sym{k}_*`` 4.0 ns,
``dtx{k}_*`` and ``drx{k}_*`` 3.5 ns, ``ts_*`` 5.5 ns, all against ``clk``,
and the ring ports 20 ns against ``ring_clk``. The scan chain ports take
4.0 ns on ``clk`` chains and 20 ns on ``ring_clk`` chains. Every ``-min``
delay is 0.0 ns. The resets are launched at their clock's edge at the port and
bounded as above. Both SDCs drive every input with ``sg13g2_buf_4``, load
every output with 10 fF and keep the functional budgets in ``shift``. A chip
that drives more weakly or loads more heavily must time those ports with the
Liberty views.

The lane's budgets hold in every placement, so the lane could be placed
again without its port timing moving. They come from
``constraints/cba_lane_func.sdc`` and ``constraints/cba_lane_shift.sdc``, and
``signoff/cba_lane.toml`` holds the sign-off runs to them (``[[timing.port]]``).
A port path gets 3.5 ns inside the lane, and the rest of the 9.7 ns (10 ns
less 0.3 ns of setup uncertainty) is left to the channel and the top's
register, so the lane sees such a port 6.2 ns into the cycle. The symbol and
decoder ports keep their die budgets at the lane's pins.

.. list-table::
   :header-rows: 1

   * - Port group
     - Dir
     - Clock
     - Delay -max / -min (ns), ``func`` and ``shift``
     - Left inside the lane in ``func`` (ns)
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - in
     - ``clk``
     - 4.0 / 0.0
     - 5.7
   * - ``drx_valid``, ``drx_data``, ``drx_last``
     - in
     - ``clk``
     - 3.5 / 0.0
     - 6.2
   * - ``dtx_*``, ``drx_ready``
     - out
     - ``clk``
     - 3.5 / 0.0
     - 6.2
   * - ``qrd_req``, ``qrd_addr``, ``dsc_ready``, ``rel_valid``,
       ``rel_words``, ``link_prev_in``, ``link_next_in``, ``scan_in[2:0]``
     - in
     - ``clk``
     - 6.2 / 0.0
     - 3.5
   * - ``qrd_valid``, ``qrd_data``, ``dsc_valid``, ``dsc_counter``,
       ``dsc_has_counter``, ``dsc_words``, ``lane_locked``, ``link_out``,
       ``scan_out[2:0]``
     - out
     - ``clk``
     - 6.2 / 0.0
     - 3.5
   * - ``ring_in_valid``, ``ring_in_data``, ``scan_in[3]``
     - in
     - ``ring_clk``
     - 20.0 / 0.0
     - 19.7
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out[3]``
     - out
     - ``ring_clk``
     - 20.0 / 0.0
     - 19.7
   * - ``rst_n``, ``ring_rst_n``
     - in
     - own clock
     - 0.0, bounded by a 10.0 ns maximum delay, no hold check
     -
   * - ``scan_en``, ``test_mode``
     - in
     -
     - held at 0 in ``func`` and at 1 in ``shift``
     -

- Every input is driven by ``sg13g2_buf_4`` and every output loads 10 fF,
  in both SDCs and in the sign-off configuration.
- Delays count from the clock's arrival at a register near the mean arrival
  of the lane's registers (``at_mean_arrival``). In the release flat run that
  mean lies 2.302 to 2.348 ns (slow) and 1.064 to 1.085 ns (fast) after the
  die's ``clk`` pin, depending on the placement.
- In ``shift`` ``clk`` runs at 40 ns, so the same budgets leave 30 ns more
  inside the lane.

The run that proves them is the release flat run of ``runs/release-1.0.rst``
(section "Release runs from a clean checkout"), on both levels as built from
the RTL at commit 3631327. It reads both levels' netlists and extracted
parasitics from their release runs and holds each lane input and output to
its budget from the mean arrival at that lane's registers, with the top's own
slews and loads. Every budget is met in all four placements, in both modes,
at the slow and fast corners (``build/checks/flat/report.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ns)
     - Port, placement, corner
   * - input setup
     - +0.206
     - ``dsc_ready``, ``u_lane1`` and ``u_lane3``, slow
   * - input hold
     - +0.126
     - ``scan_in[2]``, ``u_lane0``, fast
   * - output setup
     - +2.010
     - ``lane_locked``, ``u_lane0``, slow
   * - output hold
     - +0.086
     - ``qrd_data[57]``, ``u_lane0``, fast

These budgets hold each lane port to the lane's own share. A path from a die
input through the top to a lane's register also depends on the top's wire;
the ``sym3_*`` inputs into ``u_lane3`` have the least margin (see the open
items).

Test
----

Both test controls enter on the west edge and are held at 0 in functional
operation. In ``shift`` ``scan_en`` and ``test_mode`` are 1, ``clk`` and
``ring_clk`` both run at 25 MHz, every clock gate (``cba_clock_gate``) is
open and the reset synchronizers are bypassed. Each instance has three
chains on ``clk`` and one on ``ring_clk``, and no chain mixes clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Instance
     - Clock
     - Flops
   * - ``scan_in``/``scan_out`` 4k, 4k + 1, 4k + 2
     - ``u_lane{k}``
     - ``clk``
     - 1,890 each
   * - 4k + 3
     - ``u_lane{k}``
     - ``ring_clk``
     - 103
   * - 16, 17, 18
     - ``u_hub``
     - ``clk``
     - 1,851 each
   * - 19
     - ``u_hub``
     - ``ring_clk``
     - 103

A full load takes 1,890 shifts, 75.6 us at 25 MHz. The lengths are those of
the release databases, whose 20 chains shifted a pattern end to end with no
mismatch in the release's scan simulation (``make scan-sim-top``, record
"Release 1.0"). No capture patterns have been generated.

The SRAMs are not on any chain. Their wrappers tie the built-in self-test
pins off (``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` pins at 0),
``A_DLY`` to 1 and the bit masks ``A_BM`` to all ones, so the memories have
no test access at the block's ports.

Left to the chip
----------------

The block brings its own cells, SRAMs, grid and clock tree, and passed DRC
and LVS with the kit's decks at both levels in their release runs. The
chip must still do the following.

- Metal fill. Neither GDS has metal fill beyond the filler cells, and the
  density rules were not run at either level. The chip fills the block with
  the rest of the die and checks density over it.
- Power delivery to the TopMetal2 straps, at least at the feed points that
  the IR figure assumed, or the IR drop must be checked again on the chip's
  own bumps. No bump, pad or seal ring is in the block.
- The decoder in the notch and the wiring of the decoder links to the two
  notch edges.
- Drivers and loads within the SDCs' assumptions (``sg13g2_buf_4``, 10 fF),
  or timing of those ports with the Liberty views. ``ts_*`` leaves toward a
  distant demultiplexer, so it needs a repeater or a register near the pins.
- The clock source to ``clk`` and ``ring_clk``, balanced against the block's
  insertion delay, with its jitter inside the specification's uncertainty
  (0.3 ns setup, 0.05 ns hold).
- Antenna checks of the chip's wires into the block's pins, from the areas
  in the abstract.
- Chip-level DRC and LVS on the merged layout, and the chip's own timing
  derates on the paths that cross the block's ports.

Open and estimated items
------------------------

``signoff/pending`` holds no row for the release databases. The figures
come from the release runs and the release flat run
(``runs/release-1.0.rst``). Open:

- The flat setup slack is +0.014 ns, on the die input ``sym3_q[6]`` into
  ``u_lane3``'s input register at the slow corner: met, with no margin for a
  later change of either level. Every ``sym`` pin is on the west edge, about
  3.1 mm from ``u_lane3``'s pins, and the top's three ``sg13g2_buf_1``
  repeaters on that wire leave a 1.73 ns slew at the lane pin. The lane's
  input hold buffer then takes 1.22 ns. The top's sign-off, which times the
  lane by its Liberty view, reads +0.442 ns on the same path, because the
  view's setup constraint at the pin is a scalar taken at an ideal edge. A
  chip that drives ``sym3_*`` later than the 4.0 ns budget, or a top rebuilt
  without stronger repeaters on these nets, loses setup here first (record
  section "Setup through the hierarchy").
- ``make antenna-strict``, a stricter copy of the kit's antenna deck, run on
  the hand-off GDS, finds 2 nets inside the lane at a cumulative ratio of 201.5 and 201.0
  against 200, in every placement, and no net of the top's own (record
  section "Antenna probe with a stricter deck"). The kit's deck and
  sign-off pass.

The ECO stage holds every clock net (no wire of a held net changed) and keeps
each tap within 10 ps of the routed database before it. The clock ECO stage
after it reroutes only the nets that it changes and checks
every other net's wires against the held clock nets for overlaps.

Some figures rest on models rather than on the layout:

- The top's sign-off times each lane by its Liberty view and its abstract, so
  paths inside a lane in its placement are seen only by the flat run. The
  top's antenna check does not cover the lanes' inputs, because it found no
  ``ANTENNAGATEAREA`` for them in the lane's LEF that it reads.
- SRAM timing comes from the kit's Liberty models, and the fast models are
  characterised at -55 C.
- The flat run covers the slow and fast corners. The typical corner is not
  run.
