Marazion-CBA implementation plan
================================

Marazion-CBA is built in IHP SG13G2 for a 100 MHz main clock. It has two
levels: the lane partition ``cba_lane``, hardened once and placed four times,
and the top ``cba_top``, whose own logic is ``cba_hub``. The ports, registers
and behaviour are specified in the interface specification. These notes give
the floorplan, the clocking, the power plan and the sizes and margins behind
them.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Contents
   * - lane
     - acquisition
     - ``cba_acq``
     - input stage (``cba_input``), correlator (``cba_corr``), frame
       synchronizer (``cba_fsync``), PLS decoder (``cba_plsdec``), frame
       table (``cba_frame_table``), forwarder (``cba_fwd``)
   * - lane
     - frame receiver
     - ``cba_frx``
     - header check, counter, descriptor
   * - lane
     - queue
     - ``cba_queue``
     - 2,048 words on two ``cba_sram_1024x64``
   * - lane
     - link, ring, registers
     - ``cba_link``, ``cba_ring_node``, ``cba_lane_regs``
     -
   * - top
     - descriptor table
     - ``cba_desc``
     - one ``cba_sram_256x64``
   * - top
     - merge, fetch
     - ``cba_merge``, ``cba_fetch``
     - stream formation, counter order, queue reads
   * - top
     - packer, output buffer
     - ``cba_pack``, ``cba_obuf``
     - packet reassembly, one ``cba_sram_512x64``
   * - top
     - ring, registers
     - ``cba_ring_node``, ``cba_hub_regs``
     -

Lane size
---------

The lane's size is set by its flops. The planned count, before synthesis:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - differential line, 89 entries of 24 bits
     - 2,136
   * - PLS line, 98 entries of 12 bits
     - 1,176
   * - forward line, 16 entries of 32 bits
     - 512
   * - correlator adder pipeline
     - about 300
   * - PLS decoder sums and decision
     - about 400
   * - port registers (symbols, decoder links, queue, descriptor)
     - about 330
   * - frame receiver, queue control, link
     - about 150
   * - register bank and ring node
     - about 200
   * - total
     - about 5,200

With 5,200 scan flops at 63.5 um2 and about 10,800 other cells at about
9 um2, the cells take about 430,000 um2. At the 52% starting utilization this
needs about 830,000 um2 of rows. The two SRAMs of 784 x 336 um add
527,000 um2, so the lane needs about 1.4 mm2 before channels.

The first synthesis replaced these estimates (run record "First synthesis of
the lane"). Each correlation term costs about 225 cells and 50 flops, and no
value of ``CORR_TERMS`` brings the lane near 16,000 cells, so it is set to 25,
the nearest:

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - ``CORR_TERMS`` = 25
     - ``CORR_TERMS`` = 57
   * - cells, without buffers and ties
     - 16,000
     - 24,559
     - 31,758
   * - flops
     - 5,200
     - 5,773
     - 7,365
   * - cell area (um2)
     - 430,000
     - 471,216
     - 608,743

The acquisition unit holds most of the excess: the PLS decoder (about 10,000
cells at 57 terms) and the correlator's adder tree were planned lean, and the
queue's word-count FIFO and write buffer add about 800 flops. Nothing was
padded or cut to reach a size. The lane core is sized from the synthesized
area with every flop at its scan twin's area and the 52% target, which gives
a die of 1,275.84 x 1,277.64 um (1.630 mm2) in the run record "Lane scan
insertion and shift simulation".

Die
---

The die is an L, notched at the northeast corner (35% of the width by 45% of
the height) for the shared decoder. The lanes sit in two rows joined by a
horizontal band of about 300 um under the notch's south edge.

.. list-table::
   :header-rows: 1

   * - Slot
     - Instance
     - Orientation
   * - south row, west
     - ``u_lane0``
     - R0
   * - north row, west
     - ``u_lane1``
     - MX
   * - north row, east, beside the notch
     - ``u_lane2``
     - MX
   * - south row, east, under the notch
     - ``u_lane3``
     - R0
   * - south row middle and the band
     - ``u_hub``
     -

- The north row has a vertical channel of about 100 um along the notch's west
  edge, for the decoder pins of ``u_lane2`` there, and one of about 80 um
  between ``u_lane1`` and ``u_lane2``.
- The decoder pins of ``u_lane1`` and ``u_lane2`` are on the notch's west
  edge, those of ``u_lane0`` and ``u_lane3`` on its south edge. Symbols and
  the ring enter on the west edge. The transport output and ``clk`` are on the
  south edge.
- The die is derived by script from the lane's outline, the band and
  channel widths and the hub's SRAMs, which set the width of the south row.
  The run record "Top flow to detailed placement" gives 4,216.80 x
  2,744.28 um (9.771 mm2 of L) for a lane of 1,210 x 1,213 um. The die is
  drawn as a six-corner polygon, so no row reaches into the notch.
- In R0 a lane has its symbol, ring, reset and scan pins on its west edge and
  every pin toward the top on its north edge. MX turns that edge toward the
  band for the north row.
- Inside a lane the two SRAMs face each other, one R0 above one MX, with the
  queue registers in the channel between them. The queue pins are on the
  north edge beside the channel's open end, so no lane bus crosses an SRAM.
- The hub's SRAMs lie along the south edge under the ``ts_*`` pins. The merge
  and fetch logic sits just below the band, where the four read buses meet.

Queue read pipeline
-------------------

A queue read must take at most 7 cycles from the merge logic's request to
data back at the merge logic. The boundary crossings are registered on both
sides, so a read takes 5 cycles (the interface specification gives the
registers) and 2 cycles stay in hand. The SRAM's clock-to-output is 7.3 ns at
the slow corner, which leaves about 2 ns of the 10 ns cycle less setup
uncertainty, so the read data register sits at the SRAM pins and the select
between the two SRAMs follows it.

Port budgets
------------

Every lane port is registered inside the lane. A lane port path gets 3.5 ns
inside the lane, and the rest of the 9.7 ns (10 ns less 0.3 ns of setup
uncertainty) goes to the channel and the top's register. The die budgets in
``func`` are 4.0 ns on ``sym*``, 3.5 ns on ``dtx*`` and ``drx*``, 5.5 ns on
``ts_*`` and 20 ns on the ring ports against ``ring_clk``. The lane budgets
hold in all four placements, which the flat run with both levels' parasitics
proves.

Three inputs steer a handshake and so pass a short cone before their
registers: ``dsc_ready`` (eight cells on its worst path, 2.37 ns at the slow
corner on the placed lane, into the descriptor queue's counters and the port's
clock gate), ``drx_valid`` (five cells, 1.91 ns, into ``drx_ready``) and
``drx_last`` (four cells, 1.40 ns). Every other input reaches its register
through one cell, and the ring inputs, timed against their 20 ns budget, pass
up to fourteen. ``scripts/lane_port_depth.tcl`` lists the cones, and the flat
run checks these budgets like all others. ``dsc_ready`` used to steer the
link's 23 counter registers as well, which missed its budget by up to
0.159 ns, so the link now takes the counter a cycle later.

Clocking
--------

``clk`` enters at the south edge below the hub. A scripted H-tree on Metal5
and TopMetal1, between the power straps and with a double-width rule, runs a
trunk north to a branch point in the band and then legs along the band to
five taps: each lane's ``clk`` pin, in the middle of its band-facing edge, and
the root of the hub's own tree.

- Most of the delay is in the shared trunk. Each leg is at most 0.5 ns, one or
  two strong buffers on TopMetal1, so 5% OCV adds at most about 50 ps to the
  spread of the tap arrivals.
- The legs differ in length (``u_lane1`` and ``u_lane0`` longest). They get
  the same buffer count and type, with wire lengths matched by the script and
  trims on the short legs.
- The budget for the insertion delay of 5.1 ns is 1.8 ns of trunk and legs
  plus 2.0 ns inside a lane (the lane clock tree below), which leaves 1.3 ns
  of margin. The hub's tree is
  balanced to the lane's internal latency taken from its Liberty view.
- Lane-to-lane links and top-to-lane paths see about 2.4 ns of unshared
  clock path on each side (a leg and a lane's tree), so 5% OCV costs about
  0.24 ns of hold. It is repaired in the top's channels, where the flat run sees both
  clocks.
- The trunk, legs and taps are routed first, in a session of their own, and
  then held. The other nets route in a later session, and so does each ECO
  round, with the free tracks within two pitches of the tree's Metal2 to
  Metal4 runs blocked, so that no signal runs along a tap net and moves its
  arrival by coupling. The double rule keeps Metal5 and TopMetal1 clear.
- ``ring_clk`` enters on the west edge and gets an ordinary tree.

Targets at the slow corner with OCV: tap arrivals within 100 ps (latest late
less earliest early), at most 5.1 ns from the pin to any flop, and at most
0.6 ns of skew over every flop and SRAM clock pin of ``clk`` through the
hierarchy.

Power
-----

The lanes have Metal1 rails and TopMetal1 straps, with supply pins on
TopMetal1 and Metal5 straps across the SRAMs' Metal4 pins. Metal5 straps over
the standard cells were left out, because they lie along the rails and the
grid generator stopped on them (run record "Lane power grid without Metal5 straps over the cells"). The top has TopMetal1 and
TopMetal2, joined to the lanes by a macro grid. The static drop limit of 3%
per rail is shared as 1.5% (18 mV at 1.2 V) in the lane and 1.5% in the top,
because the drops of the two levels add.

Test
----

Full scan with clock gates behind ``cba_clock_gate`` (test enable from
``scan_en`` or ``test_mode``). Each instance has three chains on ``clk`` and
one on ``ring_clk``. No chain mixes clocks or ends on a synchronizer's first
stage. In ``shift`` mode both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` at 1.

Power sources
-------------

The die is bumped, and both supplies enter through bumps that land on the
top's TopMetal2 straps. VDD bumps sit on every eighth VDD strap from the south
edge (y = 42.76 um, then every 403.2 um) and VSS bumps on every eighth VSS
strap (from y = 219.16 um). Along its strap each net has a bump every 400 um,
VDD from x = 200 um and VSS from x = 400 um, so the two nets form a staggered
array. No bump stands over the notch. That gives 72 VDD and 58 VSS bumps,
which the top's sign-off configuration lists as its power sources. The lanes
draw their current through the same bumps and the macro grid's TopMetal2 to
TopMetal1 vias.

Lane physical design
--------------------

The routed lane (run record "Lane routing to GDS") moves three numbers of
this plan.

- The lane of commit edaf14a is 1,276.80 x 1,281.42 um (1.636 mm2), from the
  same sizing rule as in the lane size section.
- The lane grid now has Metal5 straps over the cells as well: a VDD and a VSS
  strap of 1.0 um in the middle of two adjacent rows, every eight rows
  (30.24 um), joined to the TopMetal1 straps, which stay the supply pins.
  Each strap stands 1.17 um clear of the rails, because a strap 0.67 um from
  a rail blocked that rail's via stack to TopMetal1 (run record "Lane power
  grid with Metal5 straps over the cells"). The static drop of the routed
  lane is 0.08% against its 1.5%.
- The first routed lanes' trees took 2.2 to 2.5 ns from the ``clk`` pin to
  the flops at the slow corner, against the 1.5 ns planned, and their sinks
  spread by 0.51 ns once routed and extracted. The lane clock tree below
  replaces that tree.

Lane clock tree
~~~~~~~~~~~~~~~

The lane's ``clk`` has 5,672 flops, 2 SRAM clock pins and 49 clock gates.
The gates carry 4,713 of the flops, and four of them carry more than 500 each
(the decoder's line, 1,235, the correlator's line, 702, the decoder's chain,
576, and the forward line, 531). ``ring_clk`` has 106 flops and its own small
tree.

- Fanout. Liberty's limit of 8 holds on clock nets too, so a leaf buffer
  drives at most eight flops, clustered within 60 um. The largest gated
  group then needs 155 leaves and three levels above them, and the whole
  lane about 710 leaves. A balanced tree is therefore the gate plus four or
  five buffer stages, not the eleven to sixteen of the first trees.
- Buffers. Leaves are ``sg13g2_buf_8``, whose slew into eight clock pins is
  about 60 ps at the typical corner, well inside the 150 ps limit. Levels
  above the leaves and the root are ``sg13g2_buf_16``. A stage costs about
  0.12 to 0.15 ns at the slow corner.
- Wire. Clock nets route on Metal4 and Metal5, about 0.5 ohm and 0.17 fF per
  um. A ``buf_16`` drives 300 um of that with under 20 ps of wire delay, so
  repeaters stand 300 um apart. At 100 um every level of the tree builder's
  H-tree got two or three repeaters.
- Estimates. The tree is balanced on estimated parasitics, so clock nets are
  estimated as Metal4. The platform's clock wire has five times Metal4's
  resistance, and a tree balanced on it came out up to 0.25 ns early on its
  long branches once routed.
- OCV. Sign-off derates each side of a path by 5% of its own insertion, so
  every 0.5 ns taken out of the lane's tree takes about 50 ps off the skew
  through the hierarchy.

With these settings the tree stage gives 1.56 to 1.91 ns (mean 1.76 ns) at
the slow corner with estimated parasitics, against 2.18 to 2.48 ns before
(run record "Lane clock tree", third tree). The hub's tree is balanced to the
lane's view, so its padding falls by the same amount.

Hub clock tree
~~~~~~~~~~~~~~

The hub's ``clk`` has 5,556 flops, two SRAM clock pins and 58 clock gates,
spread over the band and the area between the south lanes. Its tree starts
at ``clk_hub_root``, the hub's tap, and should reach the sinks in the lanes'
own latency (1.24 to 1.46 ns at the slow corner from the view of the lane
after its clock ECO), so that lane and hub sinks fall in one window.

- Repeaters. The hub's tree routes on Metal5 and TopMetal1, so a ``buf_16``
  drives 400 um with little wire delay. At 200 um the register tree was 13
  buffers deep below the root and its sinks came 0.4 ns after the gated
  branches. At 400 um the register and gated branches meet within about
  0.25 ns on the estimate (run record "Hub clock tree").
- Balance. Buffers after the root pad the hub's mean latency up to the lanes'
  mean, and trims in front of the SRAM clock pins and early gates bring them
  into the lanes' window. These steps only add delay, so the tree must come
  out at or below the lanes' latency before balancing.
- Balance after routing. The view gives the lane's latency without the
  slew at its clock pin or the derate, and the routed hub's tree differs
  from its estimate, so the routed top still had the packer's input entries
  0.13 ns after the lanes' latest flop and the descriptor SRAM 0.11 ns
  before their earliest. The top's clock ECO stage therefore times the
  routed top with the final lane netlist and parasitics in every slot, as
  the flat run does, and keeps every hub sink inside the window that the
  0.6 ns target leaves with the lanes' own sinks (next item).
  A late gated group's gate first loses the trim buffers in front of it;
  if still late, its clock pin goes to an earlier net of the ungated tree
  with room within 100 um, one added gate a net, or else to a copy of that
  net's driver placed beside the input net's pin nearest the gates (which
  up to eight gates within 300 um share). Every wire added to a net of the
  tree slows all the sinks below it: on a trial, direct moves over 150 to
  300 um made the register tree 30 to 80 ps later. Early groups (an SRAM, a gate, or
  the register pins of one leaf net) get ``buf_2`` trims in front of them.
  Two rounds of plan and edit run, then a hold repair round, with the
  H-tree's taps held and compared.
- Window and late leaves. The window starts at the lanes' earliest early
  arrival and ends 0.6 ns less a 0.03 ns margin, plus the trunk's credit,
  above it: a trim makes an early hub sink later at little cost, while a late
  one gets earlier only by a shorter path. With the room split equally below
  and above the lanes' sinks, the hub's west registers (``u_fetch``) stayed
  0.12 ns after the window: the register tree reaches them through a chain
  of buffers about 1.3 mm long, and the H-tree stage puts each leaf buffer at
  its registers' centre, so the last wire (790 um for
  ``clkbuf_leaf_18_clk_hub_regs``) slowed the leaf's input to 0.24 ns slew.
  A late ungated leaf therefore moves from its registers' centre toward the
  buffer that drives it, at most half way and at most 300 um. A gate moves
  onto a net above the latest sinks only where no other net serves, since
  against a fixed earliest sink that makes the latest later.

Skew budget through the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Skew is the latest late arrival less the earliest early arrival over every
flop and SRAM clock pin of ``clk``, less the part of the path common to all
(the trunk). Sign-off's OCV takes 5% off the early side and adds 5% to the
late side. With D the earliest sink's insertion, S the spread of all sinks and
c the trunk's credit, all without OCV,

.. math::

   \text{skew} \approx 1.05\,(D + S) - 0.95\,D - c = 0.1\,D + 1.05\,S - c.

At the slow corner D is about 2.1 ns (0.87 ns to the tap and 1.2 ns inside a
lane) and c about 0.05 ns, so S must stay under about 0.43 ns over the four
lanes and the hub together for 0.6 ns. The routed lane alone spreads its
sinks by 0.47 ns, so the lanes by themselves give about 0.69 ns, whatever the
hub does. Meeting the target needs a lane tree of about 0.35 ns spread, or a
shorter one. The lane's clock ECO takes the routed spread to 0.25 ns, and the
lanes by themselves then give about 0.46 ns; with the hub balanced into their
window after routing, the flat run reads 0.558 ns (release record, section
"Flat run").
