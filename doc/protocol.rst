Bonding protocol notes
======================

The hub merges the frames of the bonded lanes by their input stream counters
and passes the frames of the other lanes on in queue order. A frame's
descriptor travels from the lane through a holding register in ``cba_desc``
into the lane's descriptor queue, from the queue into the lane's head
register in ``cba_merge``, and from there to ``cba_fetch`` as a command to
read the frame or to drop it. ``cba_fetch`` then releases the frame back to
the lane. These notes fix the rules that ``cba_desc``, ``cba_merge`` and
``cba_fetch`` follow along that path, and describe the two Murphi models
that check them. ``make model`` runs the models. It is not part of CI.

Descriptor path
---------------

Hand-off from the lane
~~~~~~~~~~~~~~~~~~~~~~

A descriptor moves in every cycle in which ``dsc_valid`` and ``dsc_ready``
are both high at the hub. The holding register of the lane loads it at the
end of that cycle. ``dsc_ready`` is a register that is high exactly while the
holding register is empty, so it is low in the cycle after every hand-off,
whatever the holding register does in that cycle. The lane does not rely on
this rule, because its ``dsc_ready`` is not registered (interface
specification, section "Lane ports"). The earliest next hand-off is two cycles
after the previous one.

Each lane keeps at most 32 frames outstanding, so the holding register, the
queue, the head and a refill in flight never hold more than 32 descriptors of
one lane together. The hub never refuses a descriptor for lack of queue
space, and a write into a full queue is a design error.

Queue
~~~~~

Lane k's queue is words 32k to 32k + 31 of the ``cba_sram_256x64``. Its write
and read pointers are 6-bit flops: bits 4 to 0 address the entry and bit 5 is
the wrap bit. The queue is empty when the two pointers are equal in all six
bits and holds (write - read) mod 64 descriptors, at most 32. A reset clears
both pointers, so every queue is empty at once. Emptiness must never be
decided from bits 4 to 0 alone, because a full queue then looks empty and its
head is never refilled.

Head register
~~~~~~~~~~~~~

``cba_merge`` keeps each lane's oldest descriptor not yet taken in its head
register. The head is filled in one of two ways.

- Bypass: the holding register moves straight into the head, without the
  SRAM port, at the end of a cycle that starts with the holding register
  full, the head empty, no refill of the lane in flight and the queue empty.
- Refill: a read of the queue's oldest entry over the SRAM port, timed as in
  the next section.

A head taken in cycle n is empty from cycle n + 1. Every condition above is
taken from the registers at the start of the cycle, so a head taken in cycle
n is bypassed at the end of cycle n + 1 at the earliest and refilled by a
request in cycle n + 1.

Descriptor table port
---------------------

Requesters
~~~~~~~~~~

The SRAM has one port and serves one access per cycle. The requesters and
their conditions, all taken from the registers at the start of the cycle,
are:

.. list-table::
   :header-rows: 1

   * - Requester
     - Requests while
     - Access when granted
   * - refill of lane k
     - head empty, no refill of lane k in flight, queue not empty
     - read of word 32k + read[4:0], read pointer + 1
   * - write of lane k
     - holding register full and no bypass this cycle
     - write of word 32k + write[4:0], write pointer + 1, holding register
       empty
   * - ``cba_pack``
     - ``region_req``
     - read or write of a stream region word, 128 + 24s onwards

A request stays up until it is granted. ``region_grant`` marks the granted
cycle for ``cba_pack``.

Arbitration
~~~~~~~~~~~

The port is granted round-robin over three classes, refill, write and
``cba_pack``, in that cyclic order. The class after the one granted last has
the highest priority, and a class without a request is skipped. Within the
refill class and within the write class the lanes are served round-robin,
starting from the lane after the one last granted in that class. After reset
the order starts with the refill class and lane 0.

With four lanes the arbiter bounds every wait. A request waits for at most
two grants of other classes per grant of its own class, and for at most three
other lanes in its class, so it waits at most 11 cycles and is granted in the
12th at the latest. The descriptor port model reaches 11 cycles for a refill,
10 for a write and 2 for ``cba_pack``. Seen from a lane, ``dsc_ready`` stays
low for at most 12 cycles after a hand-off.

Timing
~~~~~~

For a grant in cycle n:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Refill or region read
     - Write
   * - n
     - address, ``men`` and ``ren`` driven, read pointer + 1 and refill in
       flight set at the end of the cycle
     - address, data, ``men`` and ``wen`` driven, SRAM written, write
       pointer + 1 and holding register emptied at the end of the cycle
   * - n + 1
     - ``rdata`` valid, taken into the read register at the SRAM pins at the
       end of the cycle
     - ``dsc_ready`` high
   * - n + 2
     - read register to the lane's head register (refill in flight cleared)
       or to ``cba_pack`` (``region_rvalid``), loaded at the end of the
       cycle
     -
   * - n + 3
     - head valid for the merge
     -

The read register carries the requester of the read with it, so region data
never reaches a head and refill data never reaches ``cba_pack``.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a refill and a write of one lane in one cycle
     - The arbiter grants one. They address different entries, since the
       queue is neither empty nor full.
   * - a write in cycle n and a refill of the same entry in cycle n + 1
     - the refill reads the new descriptor, since the SRAM completes the
       write at the edge that ends cycle n
   * - a refill read of an entry and a later write into it
     - the entry is free from the end of the refill's grant cycle, but it is
       written again only when the queue holds 31 other descriptors, which
       the lane's limit allows only after the refilled head has been taken
   * - a full holding register while a refill of the lane is in flight and
       the queue is empty
     - No bypass. The descriptor is written to the queue and refilled after
       the head is taken.
   * - a refill landing and a bypass for one lane
     - cannot meet, because a refill in flight stops the bypass
   * - a take and a refill landing for one lane
     - cannot meet, because a refill lands only into an empty head
   * - a hand-off into a holding register that empties in the same cycle
     - cannot meet, because ``dsc_ready`` is low while the register is full

Merge
-----

Streams
~~~~~~~

A stream is the bonded group or one unbonded lane, and streams are served
round-robin, one frame at a time, as the specification says. ``cba_merge``
passes at most one command per cycle to ``cba_fetch``, and only while
``cba_fetch`` can accept it. The order of takes and drops among the streams
does not matter to the rules below, and the bonding model checks every order.
An unbonded lane's heads are taken in queue order, with or without a counter.

Counters
~~~~~~~~

Counter a is after counter b when (a - b) mod 2**22 lies between 1 and
2**21 - 1. The rules below keep the bonded output in counter order only while
the frames held by the lanes and the hub, and the group's last taken counter,
span less than 2**21. The models assume this. A counter step larger than that
is a discontinuity, which the group recovers from through ``MERGE_GAP``.

Heads of the group
~~~~~~~~~~~~~~~~~~

A head of a member lane (a lane bonded as of its last frame boundary) is late
when any of these hold:

- the lane's stale count is not zero (see the next section),
- the descriptor has no counter,
- the last counter is valid and the head's counter is not after it.

A late head is dropped: counted in ``LATE_DROPS``, passed to ``cba_fetch`` as
a drop, and released without being read. Every other member head is
eligible.

The group takes a frame only while at least one member lane is locked
(``lane_locked`` as registered in the hub). It then takes the eligible head
whose counter no other eligible head is before, the lower lane on a tie, once
either of these holds:

- every locked member lane has an eligible head,
- an eligible head has waited ``MERGE_TIMEOUT`` cycles. A head loaded at the
  edge that ends cycle m has waited from cycle m + 1 + ``MERGE_TIMEOUT`` on.

The group may also hold off while a member's next descriptor is on its way to
the head, or while a member has a late head to drop, because waiting never
breaks the rules. The taken counter becomes the last counter.

The last counter is void after reset, when the group enters an outage, after
every write to ``BOND_MASK``, when a moved lane's change takes effect, and
once ``MERGE_GAP`` cycles have passed since the group last took a frame.
Drops do not count as takes.

Outage and stale descriptors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group is in outage while no member lane is locked. In the first cycle of
an outage every member lane that is not already in outage enters it: its
stale count is loaded with the number of its descriptors in the hub at the
end of that cycle (holding register, queue, head and a refill in flight), and
the last counter is void. From the next cycle on, while the lane is in
outage, every descriptor that its holding register takes adds one to its
stale count. The lane leaves the outage in the first cycle in which its own
``lane_locked`` is high, and its stale count stays as it is. Dropping a head
while the stale count is not zero takes one off it. The stale count is 6
bits.

The stale count covers the frames that the lane forwarded before it lost
lock, including those still being decoded or waiting in the lane's ``dsc_*``
registers when the outage began. This relies on the lane, which forwards
frames only while locked, delivering every such descriptor before it locks
again. That holds as long as the decoder returns a frame sooner than the lane
can pass through VERIFY, and the bench case ``stale_arrival`` covers it.

After reset no member lane is locked, so each member is in outage with a
stale count of zero until it first locks. A lane that leaves the group leaves
its outage and its stale count is cleared, so its remaining frames go out as
frames of its own stream. A lane that joins the group while no member is
locked enters the outage at once.

Membership changes
~~~~~~~~~~~~~~~~~~

A write to ``BOND_MASK`` takes effect for a moved lane in a cycle in which
``cba_fetch`` holds no frame of that lane, neither a command waiting nor
reads in flight nor a release not yet sent. Moving all changed lanes together
once ``cba_fetch`` is idle also meets this rule.

Fetch and release
-----------------

``cba_fetch`` handles the commands in the order in which the merge issued
them, with the reads of at most two frames under way. It keeps an 11-bit read
pointer per lane and advances it by the frame's word count for every command,
read or drop, so each frame's address follows from the one before it in the
lane's queue.

- A read frame is released no earlier than the cycle after ``qrd_req`` of its
  last word. The lane registers ``qrd_*`` and ``rel_*`` alike, so it samples
  the release at least one edge after the last read of the frame.
- A dropped frame is released without reads, but never ahead of the release
  of a frame taken before it.

Releases to each lane therefore come in queue order, once for every
descriptor, with the frame's word count.

Models
------

Both models are written for Rumur (``rumur`` from the distribution). The
generated C is compiled with ``cc -O2 -mcx16`` and run with 4 threads. Each
model is cut to the smallest sizes at which the requests meet, and both keep
their state small by leaving unused fields undefined and by counting frames,
addresses and counters from the oldest or newest one.

Bonding model
~~~~~~~~~~~~~

``model/bonding.m`` is the message model of the whole path. Each rule is one
step of one unit: a lane decodes a frame, the hub takes its descriptor into
the queue or, with an empty queue and head, straight into the head, a refill
reads the queue, the refill lands, the merge drops a late head, the group or
an unbonded lane takes a head, the lane samples a frame's reads, and
``cba_fetch`` releases a frame. Lock loss and regain, the expiry of
``MERGE_TIMEOUT`` and ``MERGE_GAP``, writes to ``BOND_MASK`` and the end of
all input are events that may happen at any step. A lane that has locked once
may deliver frames at any later step, locked or not, which stands for the
decoder's latency. A lane in outage locks again only once the hub has every
descriptor of the frames it decoded before.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - lanes
     - 3, lanes 0 and 1 bonded and lane 2 unbonded or moved in and out by
       ``BOND_MASK`` writes
   * - frames outstanding
     - 2 on lane 0, 1 on the others
   * - frame length
     - 1 or 2 words on lane 0 and 1 word on the others, in a lane queue of 3
       words
   * - descriptor queue
     - 2 entries per lane
   * - counters
     - modulo 8, after meaning 1 to 3 ahead, steps of 1 or 2, or no counter
   * - ``cba_fetch``
     - 2 frames

It runs in two configurations. The first keeps ``BOND_MASK`` fixed. The
second lets writes move lane 2 in and out of the group, so that the group has
two or three lanes, and to stay inside five minutes it has one frame per lane
and one-word frames.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - ownership
     - every frame of a lane is found at exactly one place (lane, queue,
       head or ``cba_fetch``), and walking the places from ``cba_fetch`` back
       to the lane meets the frames in queue order
   * - data
     - each copy of a descriptor matches its frame, each frame read returns
       the frame's own words, and each release carries the frame's word
       count
   * - order
     - releases in queue order, bonded output in the counter order of a
       separate record of the last output (void only on the events listed
       above), and no output frame from before an outage
   * - late drops
     - a frame dropped as stale was forwarded before an outage, and a frame
       with a counter is dropped by the counter rule only when it is not
       after the last output
   * - stale count
     - never above the descriptors the hub holds for the lane
   * - messages a state does not expect
     - a release that is not for the lane's oldest frame, a release while
       the frame's reads are not yet sampled, a descriptor for a full queue
   * - deadlock
     - once the inputs stop, no state is without a move (Rumur's deadlock
       detection) until every frame has been released

Descriptor port model
~~~~~~~~~~~~~~~~~~~~~

``model/descriptor_port.m`` is cycle by cycle. One rule computes a whole
clock cycle from the registers, in the order of the RTL: the requests and
the bypass from the registers, the arbiter, the SRAM access, the read
pipeline, the bypass, the merge's take, the hand-off and the lane's port
registers. The inputs of each cycle are chosen freely: whether lane 0 offers
a new descriptor, whether the merge takes its head, whether one of lanes 1 to
3 raises a write or refill request, and whether ``cba_pack`` posts a region
read or write.

Lane 0 has all its tables: a lane that sees ``dsc_ready`` through a port
register, the holding register, 2-bit pointers (one address bit and the wrap
bit) over a 2-entry queue, the head register, and the two read stages. Lanes
1 to 3 keep only their request lines and their SRAM words, which is enough
for the arbiter and the tags, and ``cba_pack`` has one region word.

.. list-table::
   :header-rows: 1

   * - Check
     - How
   * - no loss, duplicate or reordering
     - walking lane 0's descriptors from the head through the read stages,
       the queue, the holding register and the lane finds each outstanding
       descriptor once, in order
   * - head is the oldest
     - every take finds the oldest outstanding descriptor in the head
   * - head refilled
     - an empty head with no refill in flight and a queue that holds a
       descriptor has a refill request
   * - messages a state does not expect
     - refill data for a full head, a hand-off into a full holding register,
       a write into a full queue, a read of a free entry, a region read that
       returns another word
   * - no starvation
     - lane 0's refill waits at most 11 cycles, its write 10 and
       ``cba_pack`` 2, and each bound is reached

Covers
~~~~~~

Each model names situations that its checks must meet, and a cover that is
never met fails the run. The bonding model covers two frames of one lane in
``cba_fetch``, a drop behind a read of the same lane, a refill in flight
counted stale, a stale head after its lane locked again, a frame from
before the outage still in the lane, a head late by its counter, a bonded
head without a counter, a take on time-out, a moved lane waiting for its
frame boundary and a lane joining the group during an outage. The descriptor
port model covers a full queue with an empty head, a bypass held off by a
refill in flight, a lane still showing a descriptor that was handed off, a
refill and a write of one lane waiting together, and each longest wait.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Timing in the bonding model. Time-outs and gap expiries may happen at any
  step, so the model checks every value of ``MERGE_TIMEOUT`` and ``MERGE_GAP``
  but not that the group waits for every locked lane. The order of streams is
  free as well, so round-robin fairness is not checked.
- Sizes. The queues, frames and counters are far smaller than in the design,
  one lane has two frames, and the mask configuration has one frame per lane.
  ``BOND_MASK`` keeps lanes 0 and 1 bonded, so a group never dissolves.
- Counter jumps across an outage. Frames from before an outage are traced by
  a mark, not by their counters.
- Word-level reads. A frame's reads are issued and sampled together, and the
  fixed return latency is left out.
- In the bonding model, the holding register and the SRAM port, which the
  descriptor port model covers. In the descriptor port model, outage, stale
  counts and ``cba_fetch``. The merge takes any valid head, and a release
  follows at once.
- Lanes 1 to 3 of the descriptor port model have no descriptors or
  pointers, at most one of them raises a request per cycle, and ``cba_pack``
  posts a new request only in a cycle that starts with none waiting.
- ``cba_pack`` and ``cba_obuf``, the pending bytes of a stream that ends, and
  ``stream_flush``.
- Resets during traffic and the register ring.

Results
-------

Figures from ``make -f model/model.mk model`` on the build machine, 4
threads. The whole target, C compilation included, took 3 minutes 34
seconds. Every run ended with no error and every cover met.

.. list-table::
   :header-rows: 1

   * - Model
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``bonding``
     - ``BOND_MASK`` fixed
     - 4,817,170
     - 24,693,949
     - 55 s
   * - ``bonding_mask``
     - ``BOND_MASK`` writes
     - 7,002,228
     - 43,385,258
     - 82 s
   * - ``descriptor_port``
     -
     - 1,199,489
     - 16,852,586
     - 51 s

``make -f model/model.mk model-faults`` applies each patch in
``model/faults`` to a copy of its model and expects the run to fail with the
message named in the patch. These runs use one thread, so the search is
breadth-first and the trace is the same every time. All eight faults were
caught, and the target took 3 minutes 20 seconds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model
     - First error
     - Trace, steps
     - States
   * - ``late_inverted``: the late test inverted
     - bonding
     - frame in counter order dropped as late
     - 7
     - 5,039
   * - ``stale_without_refill``: a refill in flight left out of the stale
       count
     - bonding
     - frame from before the outage not dropped as stale
     - 10
     - 49,858
   * - ``stale_without_arrivals``: descriptors taken during an outage not
       counted
     - bonding
     - frame from before the outage not dropped as stale
     - 5
     - 552
   * - ``release_before_reads``: release at the take
     - bonding
     - release overtakes a read of the frame
     - 4
     - 141
   * - ``bypass_during_refill``: bypass with a refill in flight
     - descriptor port
     - no descriptor lost, duplicated or reordered
     - 8
     - 99,214
   * - ``ready_while_leaving``: ``dsc_ready`` high while the holding register
       empties
     - descriptor port
     - no descriptor lost, duplicated or reordered
     - 3
     - 3,328
   * - ``pointer_without_wrap``: empty decided without the wrap bit
     - descriptor port
     - empty head is refilled while its queue holds a descriptor
     - 8
     - 120,340
   * - ``fixed_priority``: refill, then region, then write, lowest lane
       first
     - descriptor port
     - descriptor write of lane 0 waits too long
     - 16
     - 626,383

What the models found
---------------------

- The first run of the bonding model stopped on a lane that joined the group
  during an outage, was counted stale, locked again, left the group and
  joined again. Its frame was still marked as forwarded before the outage,
  but no longer counted stale. We decided that a frame stops belonging to an
  outage when its lane leaves the group, so a leaving lane's stale count is
  cleared and its frames go out as frames of its own stream. The model's
  mark was changed to match.
- Counting only the descriptors held by the hub when the group loses lock is
  not enough. A descriptor still in the lane's ``dsc_*`` registers arrives
  after the loss, and its frame, forwarded before the outage, is output once
  the group locks again (``stale_without_arrivals``). Descriptors taken while
  a lane is in outage are therefore counted as well.
- The stale count must include a refill in flight (``stale_without_refill``).
- A fixed priority order lets refills of other lanes and region accesses
  hold a write off without bound (``fixed_priority``), so the port is
  round-robin.
- ``pointer_without_wrap`` passed at first, because a queue that looks empty
  loses no descriptor. It only stops refilling. The check that an empty head
  is refilled was added for it.
- Writing the models settled the rules that the plan left open: ``dsc_ready``
  from the holding register alone, the bypass condition, the read latency
  into the head, the port's arbitration, the stale count during an outage, a
  lane that joins during an outage, the frame boundary of a moved lane, when
  a head counts as having waited, and a release that waits only for the lane
  to sample the frame's last read, not for the data to return.

Bench cases
-----------

Each counterexample above becomes a bench case. The testbench must run all of
them.

.. list-table::
   :header-rows: 1

   * - Bench case
     - Stimulus
     - Expected
   * - ``late_order``
     - One bonded lane locked, the other unlocked. The locked lane delivers
       two frames with rising counters.
     - Both frames are output in order. ``LATE_DROPS`` stays 0.
   * - ``stale_refill``
     - A bonded lane relocks with two stale descriptors after an outage. The
       first is dropped, and every bonded lane loses lock again while the
       second is being refilled. The loss is swept over the 4 cycles after
       the drop.
     - The second frame is dropped, never output, and released once.
   * - ``stale_arrival``
     - The only locked bonded lane loses lock while its last decoded frame
       has not yet reached the hub. The lane then locks again and delivers
       new frames.
     - The old frame is dropped and counted, the new frames are output in
       counter order.
   * - ``release_after_read``
     - Every run, checked by a monitor at each lane boundary.
     - ``rel_valid`` of a read frame comes at least one cycle after
       ``qrd_req`` of its last word. A dropped frame is released with no
       ``qrd_req``. Releases come in queue order with the frame's W.
   * - ``bypass_refill``
     - One lane sends three short frames close together while the other
       lanes and the packer keep the descriptor port busy, so that the third
       descriptor reaches the holding register while the second is being
       refilled.
     - The frames are output once each, in order.
   * - ``ready_after_transfer``
     - Every run, checked by a monitor on each lane's ``dsc_*``, including
       hand-offs whose holding register bypasses to the head in the next
       cycle.
     - ``dsc_ready`` is low in the cycle after every hand-off, and no
       descriptor is taken twice.
   * - ``queue_wrap``
     - One lane reaches 32 frames outstanding with ``ts_ready`` low, drains,
       and repeats until its queue pointers have wrapped at least twice.
     - Every frame is output once, in order, and the lane never stalls with
       frames queued.
   * - ``port_contention``
     - All four lanes send short frames while the packer saves and restores
       stream regions.
     - ``dsc_ready`` never stays low for more than 12 cycles after a
       hand-off.
   * - ``mask_rejoin``
     - A lane joins the group during an outage, locks, leaves the group with
       a stale descriptor queued, and joins again.
     - Each frame is output or dropped once and released once.
