Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Each row is a failing case
that they showed, the fix that went into the plan, and the test or run that
covers it. Rows R13 to R17 come from a second reading of the plan, and rows
R18 to R27 from a reading of the changed lane clock tree and lane link.

Every row names a check that passes on the design of the release commit,
3631327 (record "Release 1.0"). The checks are of four kinds:

- The top's release run (SIGNOFF PASS cba_top, 31 groups). Its bench group
  runs every testbench run on the RTL, and its gatesim group runs each again
  on the synthesized and on the final netlist, from three random start states
  and from all ones.
- The lane's release run (SIGNOFF PASS cba_lane, 30 groups).
- The release build's own reports and checks, made by ``make signoff`` in the
  clean checkout: synthesis, the floorplan checks, global route, the H-tree
  report, the clock stages, the flat run and the own checks.
- The Murphi models, the unit benches, the lane's floorplan check and the
  port cone listing, which neither ``make signoff`` nor CI runs. They were run on a later commit whose RTL,
  models, benches and constraints are those of 3631327 (record "Release 1.0",
  section "Review checks on the release design").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A PLS line of exactly 90 symbols has lost the first L SOF symbols when
       the peak flag rises in SEARCH or VERIFY, so the phase reference and the
       pairs are shifted and the lane never locks.
     - serious
     - The line holds 90 + L entries with L = 8, and decoding from the line
       starts at entry 89 + L when the peak flag rises.
     - Bench run ``acq`` (top release run, bench and gatesim): lock from
       SEARCH, and the first forwarded frame carries the right code.
   * - R2
     - While a full output SRAM drains, its single port has no write cycle for
       512 cycles, and the read data returning from the lanes, which has no
       ready, is lost.
     - serious
     - An 8-word staging FIFO ahead of the SRAM. Reads are issued only
       against reserved places, and the staging FIFO writes on free cycles or
       bypasses an empty SRAM.
     - Bench run ``workload`` (top release run, bench and gatesim): drain
       window with the lanes still feeding, exact scoreboard,
       ``out_words_per_kcycle`` 1,000.
   * - R3
     - The input stream counter rises by a varying step, so looking up the
       expected counter plus one never finds the next frame.
     - serious
     - Per-lane descriptor queues. The bonded group takes the smallest head
       counter, modulo 2**22, once every locked bonded lane has a head or a
       time-out expires. Late heads are dropped and counted.
     - Murphi models ``bonding`` and ``bonding_mask`` (``make model``), and
       the 4 seeded faults of ``bonding.m`` (``make model-faults``). Bench runs ``merge``,
       ``protocol`` and ``workload`` (top release run) with varying steps,
       skew, unequal lengths and lost frames.
   * - R4
     - After reset, or once every bonded lane has lost lock, the merge has no
       starting counter, and with no lane locked the skip rule holds
       vacuously.
     - serious
     - The group takes nothing while no bonded lane is locked. The last
       counter is void after reset and once every bonded lane has lost lock.
     - Bench run ``merge`` (top release run): acquisition at arbitrary
       counters after reset, re-acquisition after all lanes lose lock, the
       2**22 wrap.
   * - R5
     - Two slots per lane, each held until its straddling tail was read,
       deadlock when a packet spans three short padded frames.
     - serious
     - A 2,048-word circular queue of packed frames, each released as soon as
       it is read. A stream's unchecked bytes wait in its region of the
       descriptor SRAM.
     - Bench run ``pack`` (top release run): padded frames with a packet
       across three frames.
   * - R6
     - A bonding mask change during traffic left a held slot that nothing
       released, so the lane later stalled.
     - serious
     - No slot is held. A mask change takes effect at each moved lane's next
       frame boundary, and the pending bytes of an ended stream are dropped
       and counted.
     - Bench run ``mask`` (top release run).
   * - R7
     - ``u_lane2`` covered almost all of the notch's west edge, so the decoder
       pins there could not be reached, and the north row had no channel.
     - serious
     - Channels of about 100 um along the notch's west edge and 80 um between
       ``u_lane1`` and ``u_lane2``. Decoder pins of lanes 1 and 2 on the west
       edge, of lanes 0 and 3 on the south edge.
     - Top floorplan check of the release build (``make top-check``,
       PASSED): channels of 80.2 and 100.3 um, no pin misplaced on the west,
       south and notch edges. The release build's global route has no
       overflow on any layer.
   * - R8
     - The planned lane area left 6.7 um2 for each cell other than a flop,
       less than a NAND2.
     - serious
     - Lane planned at about 1.4 mm2 from a counted flop list. The first
       synthesis sizes it.
     - Synthesis of the release lane: 24,676 cells, 5,779 flops, 474,383 um2
       of cells. Lane utilization after global placement 51.80%
       (``make check-util``).
   * - R9
     - With 1.1 to 1.5 ns of unshared leg, 5% OCV spreads tap arrivals by 110
       to 150 ps.
     - serious
     - The delay goes into the shared trunk, the branch point is in the band,
       and each leg is at most 0.5 ns of strong buffers on TopMetal1.
     - H-tree report of the release build: tap spread 67 ps slow and 39 ps
       fast with 5% OCV, longest leg 0.444 ns. Flat run of the release: taps
       71 ps, hold +0.212 ns slow and +0.034 ns fast.
   * - R10
     - A packet that ends a frame has its CRC-8 in the stream's next frame,
       possibly on a lagging lane.
     - minor
     - The stream region holds the bytes until their CRC is checked.
     - Bench run ``pack`` (top release run): frame ending on a packet
       boundary in a skewed bonded group.
   * - R11
     - A one-symbol slip in LOCKED passed the window, and the decoder, armed
       on the prediction, tagged a header symbol as data.
     - minor
     - A peak one symbol off the prediction re-anchors the timing, and that
       frame is decoded from the line and not forwarded.
     - Bench run ``acq`` (top release run): one symbol dropped in LOCKED.
   * - R12
     - Facing SRAMs put one SRAM between the queue channel and the lane's
       north edge, so the queue buses went round it.
     - minor
     - Queue pins on the north edge beside the channel's open end.
     - Lane floorplan check of the release lane (``make lane-check``,
       PASSED): 123 queue pins on the north edge at 362.9 to 480.0 um, pin
       sides and layers with none misplaced. Lane picture
       ``runs/lane-routed.png``, drawn from the release lane. Flat run of the
       release: the lane budgets are met in all four placements.
   * - R13
     - A DVB-S2X carrier signals an eighth PLS bit by rotating the PLS
       symbols by 90 degrees. A decoder that projects only on the SOF phase
       sees about zero, picks a random code word, and the frame length is
       wrong.
     - serious
     - The decoder also projects on the reference rotated by 90 degrees and
       chooses among 256 codes. ``dtx_pls`` is 8 bits, and the frame table
       holds the DVB-S2X frame types.
     - Bench run ``acq`` with the DVB-S2X codes F6h and F7h, and vector case
       ``acq_s2_s2x`` with code 132 (top release run).
   * - R14
     - With ISSY in normal mode, each user packet carries 3 ISSY bytes after
       its 188 bytes, so packets repeat every 191 bytes. A packer that steps
       by 188 takes an ISSY byte as the CRC, and every later packet slips.
     - serious
     - The packer steps by UPL, includes the ISSY bytes in the CRC and
       removes them before output. The frame counter is the ISCR of the first
       ISSY field wholly in the data field.
     - Bench runs ``pack`` and ``vectors`` (top release run).
   * - R15
     - After a fade longer than half the counter range, every good bonded
       frame compares as earlier than the last taken counter and is dropped
       for many milliseconds. A mask change or an old queued frame does the
       same.
     - serious
     - The last counter is also void after a write to ``BOND_MASK`` and after
       ``MERGE_GAP`` cycles with no frame taken. Frames queued before every
       bonded lane lost lock are dropped.
     - Bench run ``merge``: gap beyond half range; run ``protocol``: a frame
       still in the decoder when the lanes lose lock (top release run). Hub
       unit bench (``make unit-hub``) on an outage started by a mask
       change. From commit a96f7a1 ``merge`` also raises and lowers
       ``MERGE_GAP`` during a gap, and the hub unit bench checks such writes
       to the cycle; both pass, the first in the bench group of the top's
       sign-off run on the new layout (record "MERGE_GAP during a running
       gap").
   * - R16
     - A ring reset while a request sits in the main synchronizer clears the
       held address and data, so the main side can write a cleared or mixed
       value to a wrong register.
     - serious
     - Command, address and data (and read data on the main side) are held in
       flops without reset that load only for a new transfer. A request
       already in the synchronizer may complete.
     - Bench run ``reset_ring`` (top release run).
   * - R17
     - No buffer holds a packet until its CRC arrives, so either the stream
       hangs with every staging place reserved, or unchecked words leave. 47
       words read can become 48 words sent, one more than the reserved places.
     - serious
     - The packer holds one full user packet plus the reads in flight, and
       the fetch unit reserves against its input FIFO. Checked packets pass to
       the output buffer under valid/ready.
     - Bench runs ``pack`` and ``workload`` (top release run).
   * - R18
     - The lane's new clock tree spreads its sinks by about 0.35 ns on the
       estimate. With 5% OCV on each side and the tap spread, the skew through
       the hierarchy can pass 0.6 ns, and routing widened the spread before.
     - serious
     - The lane's tree budget is derived in the plan (lane clock tree). The
       skew through the hierarchy is judged on routed, extracted data only.
     - Flat run of the release (skew item): 0.558 ns against 0.6 in both
       modes. The lane's clock ECO stage takes the release lane's spread from
       0.475 to 0.247 ns (``reports/9_clock.txt``), and the top's clock ECO
       brings the hub's sinks into the lanes' window (0.757, 0.579 and
       0.558 ns by round). Closed: the flat skew is met, with 42 ps to
       spare.
   * - R19
     - The plan's insertion budget still said 1.5 ns inside a lane, and the
       hold cost of the unshared clock path rose with the lane's latency.
     - minor
     - Clocking now budgets 2.0 ns inside a lane and 0.24 ns of OCV hold on
       lane-edge paths.
     - Flat run of the release: insertion 2.649 ns against 5.1, and hold on
       every boundary group met, the worst +0.141 ns (fast).
   * - R20
     - Clock nets estimated as Metal4 may be early over the SRAMs, where only
       Metal5 is free, and the tree's balance rests on the estimate.
     - minor
     - The routed lane's sink arrivals are compared with the tree stage's.
     - Release lane build: the tree stage's estimate gives 1.591 to
       2.021 ns at slow, the routed and extracted lane 1.447 to 1.923 ns. The
       lane's clock ECO stage plans from the extracted arrivals and leaves
       1.553 to 1.800 ns, so the lane's balance no longer rests on the
       estimate. The per-sink comparison of the record "Closure pass" was not
       repeated on the release lane.
   * - R21
     - Clock slew was argued at the typical corner only.
     - minor
     - Sign-off checks the clock pin slew at typical and Liberty's slew at
       every corner.
     - Lane and top release runs: clocks 16 of 16 and electrical 19 of 19
       at both levels.
   * - R22
     - A clock gate sits several stages above its flops, so its enable path
       loses that time, and ``dsc_ready`` now ends at one.
     - minor
     - No change to the tree. Gate enables are timed like every endpoint.
     - Lane release run: slack 39 of 39 (setup +0.131 ns). Flat run of the
       release: ``dsc_ready`` input setup +0.206 ns in the worst
       placement.
   * - R23
     - The SRAM clock pins' place in the tree against the read data register
       is not stated, and skew there eats the read path's 2 ns margin.
     - minor
     - No change. The read path is timed with propagated clocks.
     - Lane release run: slack 39 of 39, with propagated clocks. The release
       lane's final timing reports (``reports/6_final_*``).
   * - R24
     - The hub's tree is balanced to the lane's timing view, which must come
       from the routed lane with the new tree.
     - serious
     - The top's views are made from the routed lane by the top's make
       rules, whose stamps follow the lane database's content.
     - H-tree report of the release build: ``lane_clock_tree_path`` 1.236 to
       1.464 ns, equal to the release lane's hand-off views. Flat run of the
       release: every top-to-lane, lane-to-top and lane-to-lane hold group is
       met.
   * - R25
     - Hold repair grows with the spread, most on scan shift paths between
       gated groups, against the 8% area limit.
     - minor
     - Hold is repaired with the test controls free at every stage and in
       both ECO stages.
     - Own check of hold-buffer area on the release databases (lane 1.72%,
       top 5.72%, against under 8%). Lane and top release runs: hold met in
       ``func`` and ``shift``.
   * - R26
     - "One cycle after the descriptor is raised" did not say which edge when
       ``dsc_ready`` stays low or descriptors follow back to back, nor the
       value after reset.
     - minor
     - The interface specification gives the edge (e + 1 after the load at
       edge e), the reset value and the reset case.
     - Unit bench ``lanedata`` (``make unit-lanedata``, passing on the
       release RTL) compares
       ``link_out[22:0]`` with a model of the specification after every
       edge, so each counter must be absent after its load edge and present
       after the next. This covers the exact edge for a descriptor raised
       after idle, one held while ``dsc_ready`` is low and one that follows
       a transfer back to back, and it covers descriptors without a counter,
       the reset value and a reset between the two edges. The bench fails
       on copies of the RTL that take the counter a cycle early or late
       (``make unit-lanedata-link-mutants``, both copies fail on
       ``link_out`` on the release RTL). Longer back-to-back runs, other ``dsc_ready`` patterns and
       the neighbours' view in the top are not covered.
   * - R27
     - ``dsc_ready`` still drives logic ahead of its registers, against the
       plan's rule that every lane port is registered.
     - minor
     - The plan lists the three handshake inputs with short cones and their
       depths, and the link no longer hangs on ``dsc_ready``.
     - Flat run of the release (lane budgets in all four placements,
       ``dsc_ready`` +0.206 ns). ``scripts/lane_port_depth.tcl`` on the
       release lane's placed database: ``dsc_ready`` 8 cells, 2.368 ns.
