Marazion-CBA interface specification
====================================

Marazion-CBA takes four DVB-S2X carriers, one symbol per cycle each, finds and
tracks the physical-layer frames on each carrier, forwards their symbols to the
shared LDPC/BCH decoder, and receives the decoded base-band frames back. Up to
three carriers can carry one transport stream bonded across transponders. The
block merges the frames of the bonded carriers in input stream counter order,
reassembles the transport packets and sends them out on one 64-bit stream.

The block has two levels. ``cba_lane`` is hardened once and placed four times
(``u_lane0`` to ``u_lane3``). ``cba_top`` holds the lanes and ``u_hub``
(module ``cba_hub``), the top's own logic. This document states what is seen at
every port and register, fully enough to verify from. Where two requests can
meet on one address or resource, it gives the outcome or states that the order
is free.

Conventions
-----------

- Every port is synchronous to ``clk`` unless the tables say otherwise. A
  transfer on a valid/ready pair takes place on a rising edge of ``clk`` at
  which both are high. Once a sender raises valid, it keeps valid and the data
  stable until the transfer.
- Bytes are sent most significant first. Byte 0 of a 64-bit word is
  ``data[63:56]`` and byte 7 is ``data[7:0]``.
- Counters are unsigned and wrap. "Counter a is after counter b" means
  ``((a - b) mod 2**22)`` lies in 1 to 2**21 - 1.
- A cycle count "after a transfer" counts rising edges of ``clk`` from the edge
  of the transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - ``clk``
     - Main clock, 100 MHz (25 MHz in scan shift).
   * - ``rst_n``
     - Main reset, active low. Asserted asynchronously and released through a
       ``cba_reset_sync`` in each of the five instances.
   * - ``ring_clk``
     - Register ring clock, 25 MHz, asynchronous to ``clk``. It may stop
       while no packet is on the ring. The main domain runs on.
   * - ``ring_rst_n``
     - Ring reset, active low, asynchronous assert, released through a
       ``cba_reset_sync`` on ``ring_clk`` in each instance.

The ring nodes are the only logic on ``ring_clk``. Every register that the
datapath uses is in the main domain.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted, and until its synchronizer releases:

- ``drx_ready``, ``dsc_valid``, ``qrd_valid``, ``dtx_valid``, ``ts_valid``
  and ``rel_valid`` are low. ``lane_locked`` is low.
- Symbols arriving on ``sym_*`` are dropped. They are not counted, because the
  counters are in reset.
- Every queue, descriptor table, packet buffer and output buffer is emptied.
  Main-domain registers return to their reset values.
- The ring keeps running. A register access that reaches a node while the main
  domain is in reset, or that is pending when ``rst_n`` is asserted, is
  answered with status ``0x01`` (refused). No access takes effect in the main
  domain as a result of the reset.

After release, the lanes start acquisition in SEARCH and the hub starts with
empty tables and a void last counter. The first ``drx_*`` word can be accepted
in the first cycle in which ``drx_ready`` is high, which is at most 4 cycles
after the synchronizer releases.

While ``ring_rst_n`` is asserted:

- ``ring_out_valid`` is low and every ring node drops the packet it holds.
- The main domain keeps running and keeps its register values.
- A request that a node had already passed to the main domain's synchronizer
  may complete, so its write can take effect. Its response is lost. The node
  holds the access's command, address and data in registers without reset
  that load only for a new transfer, so such a write never takes a cleared or
  mixed value.

The main side of a node accepts a request only when it sees the request rise
after both domains have left reset (it must first see the request low after
its own reset).

Each synchronizer releases at the second rising edge of its clock after the
reset input rises. The lane's main-domain ports take their first transfer at
the next edge, so a ``qrd_req`` sampled there returns data as usual.

- The main side of a node arms 31 ``clk`` cycles after its synchronizer
  releases, or later: it arms only once the ring side has seen it out of
  service (the ring side's view of ``main_ready`` comes back through a
  ``cba_sync`` as an echo) and the request reads low. So a request that the
  ring side raised on a view of the main side from before its reset, or that
  was pending across the reset, never reaches the register bank; the ring
  side answers it with ``0x01``. The ring side learns that the main side is
  armed about two ``ring_clk`` cycles later; a request that it checks before
  then is still answered with ``0x01``. The 31 cycles cover the echo's delay
  of four ``ring_clk`` and two ``clk`` edges for ``ring_clk`` periods up to
  70 ns.
- A node takes a packet that starts in any cycle after its ring synchronizer
  releases. A packet that is already under way at that point is discarded
  whole, so a master must start no packet earlier than the third ``ring_clk``
  edge after it releases ``ring_rst_n``.

Lane ports (``cba_lane``)
-------------------------

The lane has one parameter, ``CORR_TERMS`` (25 to 57), the number of
differential terms of the correlator. Every lane port except ``dsc_ready`` is
registered inside the lane.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Main clock and reset.
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Ring clock and reset.
   * - ``sym_valid``, ``sym_i``, ``sym_q``
     - in
     - 1, 16, 16
     - Symbol from the timing-recovery front end, two's complement. No ready.
   * - ``dtx_valid``, ``dtx_i``, ``dtx_q``
     - out
     - 1, 16, 16
     - Forwarded data and pilot symbol to the decoder.
   * - ``dtx_sof``, ``dtx_pls``
     - out
     - 1, 8
     - ``dtx_sof`` marks the first data symbol of a frame. ``dtx_pls`` holds
       the frame's PLS code on every forwarded symbol of the frame.
   * - ``drx_valid``, ``drx_data``, ``drx_last``
     - in
     - 1, 64, 1
     - Decoded base-band frame words. ``drx_last`` marks the frame's last word.
   * - ``drx_ready``
     - out
     - 1
     - The lane can take the word.
   * - ``qrd_req``, ``qrd_addr``
     - in
     - 1, 11
     - Queue read request and word address.
   * - ``qrd_valid``, ``qrd_data``
     - out
     - 1, 64
     - Read data, 3 cycles after the edge that samples ``qrd_req``.
   * - ``dsc_valid``, ``dsc_counter``, ``dsc_has_counter``, ``dsc_words``
     - out
     - 1, 22, 1, 10
     - Descriptor of a frame written to the queue.
   * - ``dsc_ready``
     - in
     - 1
     - The hub can take the descriptor.
   * - ``rel_valid``, ``rel_words``
     - in
     - 1, 10
     - Release of the oldest unreleased frame, with its word count.
   * - ``lane_locked``
     - out
     - 1
     - The frame synchronizer is in LOCKED.
   * - ``link_out``
     - out
     - 24
     - Lock and counter status to both neighbours.
   * - ``link_prev_in``, ``link_next_in``
     - in
     - 24
     - Status from the neighbours.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring input, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring output, on ``ring_clk``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode. Both low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``. ``scan_out``
       is low in the RTL, and the chains are stitched by the flow.

Top ports (``cba_top``)
-----------------------

For k = 0 to 3, ``sym{k}_*``, ``dtx{k}_*`` and ``drx{k}_*`` are the ports of
``u_lane{k}`` under the same names. The queue, descriptor, release, lock and
link ports are inside the top. Lane k's ``link_prev_in`` is the ``link_out`` of
lane (k + 3) mod 4 and its ``link_next_in`` that of lane (k + 1) mod 4.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - Clocks and resets, fanned out to all five instances.
   * - ``sym{k}_valid``, ``sym{k}_i``, ``sym{k}_q``
     - in
     - 1, 16, 16
     - Symbols of carrier k.
   * - ``dtx{k}_valid``, ``dtx{k}_i``, ``dtx{k}_q``, ``dtx{k}_sof``, ``dtx{k}_pls``
     - out
     - 1, 16, 16, 1, 8
     - Symbols of carrier k to the decoder.
   * - ``drx{k}_valid``, ``drx{k}_data``, ``drx{k}_last``, ``drx{k}_ready``
     - in, in, in, out
     - 1, 64, 1, 1
     - Decoded frames of carrier k.
   * - ``ts_valid``, ``ts_data``, ``ts_keep``, ``ts_sop``, ``ts_eop``, ``ts_stream``, ``ts_err``
     - out
     - 1, 64, 8, 1, 1, 2, 1
     - Transport packet words.
   * - ``ts_ready``
     - in
     - 1
     - The transport sink can take the word.
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
     - in, in, out, out
     - 1, 8, 1, 8
     - Register ring, on ``ring_clk``.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Lane k's chains on bits 4k to 4k + 3, the hub's on bits 16 to 19.

The ring runs ``ring_in`` to ``u_lane0``, ``u_lane1``, ``u_lane2``,
``u_lane3``, ``u_hub`` and back out on ``ring_out``.

Acquisition
-----------

Physical-layer frame
~~~~~~~~~~~~~~~~~~~~

A PL frame is a 90-symbol header followed by data slots of 90 symbols and,
when pilots are on, a block of 36 pilot symbols after every 16 slots except at
the end of the frame. The header is 26 start-of-frame (SOF) symbols and 64
PLS symbols, all pi/2-BPSK. Header symbol n (0 to 89) with bit b is
``(1 - 2b)(1 + j)A`` for even n and ``(1 - 2b)(-1 + j)A`` for odd n.

- SOF bits: the 26 bits of 0x18D2E82, most significant first.
- PLS code: 8 bits b0 to b7, b0 the most significant bit of the code value.
  b1 to b7 are coded into 64 bits y0 to y63. b1 to b6 select the first-order
  Reed-Muller (32,6) code word c0 to c31, with generator rows (c0 first)
  ``b1: 0101...01``, ``b2: 0011...0011``, ``b3: 00001111...``,
  ``b4: 0000000011111111...``, ``b5: 16 zeros then 16 ones`` and
  ``b6: all ones``, c = xor of the rows whose bit is set. Then
  ``y(2i) = c(i)`` and ``y(2i+1) = c(i) xor b7``.
- Scrambling: ``s(m) = y(m) xor r(m)`` with r0 to r63 the bits of
  0x719D83C953422DFA, most significant first. s(m) is sent on header symbol
  26 + m.
- b0 = 1 (the DVB-S2X codes 128 to 255) rotates the 64 PLS symbols by
  +90 degrees (multiplies them by j) relative to the SOF.

Frame length in symbols is ``90 + 90 N + 36 P`` with N the number of slots
and ``P = floor((N - 1) / 16)`` when pilots are on (b7 = 1), else 0. N is
``ceil(F / (90 m))`` for F = 64800 bits (normal frame) or 16200 (short), and m
bits per symbol. The table gives F and m by code value; the pilot bit is the
code's least significant bit.

.. list-table::
   :header-rows: 1

   * - Codes (value)
     - Frame
     - m
   * - 0 to 3
     - dummy frame, 36 slots (3,330 symbols, or 3,402 with the pilot bit set
       in codes 1 and 3), never forwarded
     - n/a
   * - 4 to 127, MODCOD = code >> 2: 1 to 11, 12 to 17, 18 to 23, 24 to 28
     - normal if bit 1 of the code is 0, short if 1
     - 2, 3, 4, 5
   * - 4 to 127 with MODCOD 29 to 31
     - reserved, invalid
     - n/a
   * - 128 to 131
     - reserved, invalid
     - n/a
   * - 132 to 137, 138 to 141, 142 to 147, 148 to 173
     - normal
     - 2, 3, 3, 4
   * - 174 to 183, 184 to 199, 200 to 203, 204 to 215
     - normal
     - 5, 6, 7, 8
   * - 216 to 227, 228 to 235, 236 to 245, 246 to 249
     - short
     - 2, 3, 4, 5
   * - 250 to 255
     - reserved, invalid
     - n/a

The shortest valid frame is 32APSK short without pilots: 36 slots, 3,330
symbols.

Input stage
~~~~~~~~~~~

The port registers take ``sym_*`` every cycle. A symbol with ``sym_valid``
low is ignored, and the whole acquisition pipeline (lines, correlator,
synchronizer counters) advances only on valid symbols. Latencies below are
counted in valid symbols and equal cycles when symbols arrive every cycle.
While ``CTRL.ACQ_EN`` is 0, valid symbols are dropped and counted in
``SYM_DROP``.

The quantizer forms 6-bit values ``q = sat(x >>> QSHIFT)`` for I and Q,
with arithmetic shift and saturation to -31 to +31 (symmetric, so a product
fits 12 bits). The full 16-bit symbol goes on to the forward delay line.

Correlator
~~~~~~~~~~

- ``d(n) = q(n) conj(q(n-1))``, 12-bit real and imaginary parts, kept in a
  line of up to 89 entries (see below for fewer terms).
- With the last header symbol just entered, the line holds d(1) to d(89) of
  the header. ``C_sof = sum over k = 1..25 of w(k) d(k)`` with
  ``w(k) = sigma(k) (1 - 2 sof(k)) (1 - 2 sof(k-1))``, sigma(k) = +1 for odd k
  and -1 for even k.
- ``C_pls = sum over i = 0..P-1 of v(i) d(27 + 2i)`` with
  ``v(i) = (1 - 2 r(2i)) (1 - 2 r(2i+1))`` and ``P = CORR_TERMS - 25``.
- Metric ``M = max(|C_sof + C_pls|, |C_sof - C_pls|)``, with
  ``|x| = max(|Re x|, |Im x|) + floor(min(|Re x|, |Im x|) / 2)``.
- The peak flag is raised for metric M(n) when ``M(n) > SYNC_THRESH``,
  ``M(n) >= M(n-1)`` and ``M(n) > M(n+1)``.
- L = 8: the peak flag for a header is raised with the 8th valid symbol after
  the header's last symbol entered the PLS line. This is a fixed design
  constant.
- The peak flag is a register. It is high in the step in which entry 89 + L
  of the PLS line holds header symbol 0, and the decoder reads that entry in
  the same step.
- Below 57 terms the line keeps only d(1) to d(25 + 2P), and the peak flag is
  delayed by 64 - 2P symbols, so L stays 8.
- After reset the d line and the metric pipeline hold zero, so the first
  symbols see an all-zero line.

Frame synchronizer
~~~~~~~~~~~~~~~~~~

States SEARCH, VERIFY and LOCKED (``STATUS.STATE`` 0, 1, 2).

- SEARCH: a peak flag anchors a header start. The PLS decoder decodes the
  header from the line. A valid code gives the frame length and the predicted
  next header start, and the state moves to VERIFY with a hit count of 1. An
  invalid code leaves the state in SEARCH.
- VERIFY: the peak flag must be raised exactly at the predicted position of
  the next header. Each such header, with a valid code, counts a hit and
  predicts the next start. At ``SYNC_CFG.VERIFY_HITS`` hits the state moves to
  LOCKED. A missing peak or an invalid code returns to SEARCH. A peak flag
  elsewhere is ignored.
- LOCKED: at each predicted header the peak flag is expected exactly there.
  A peak one symbol early or late re-anchors the timing on the peak; that
  frame is decoded from the line and is not forwarded. A missing peak is a
  miss: the frame is not forwarded and the previous frame length predicts the
  next start. ``SYNC_CFG.LOCK_MISSES`` consecutive misses return to SEARCH.
  An invalid code is treated as a miss.
- ``lane_locked`` is high in LOCKED.

PLS decoder
~~~~~~~~~~~

Coherent maximum-likelihood decoding over the 256 codes. The phase reference
is the coherent sum over the 26 SOF symbols of ``q(n)`` times the conjugate of
the SOF symbol's ideal direction. Each PLS symbol is rotated by the conjugate
of the reference and of its ideal pi/2-BPSK direction, descrambled, and
projected on the reference (b0 = 0) and on the reference rotated by +90
degrees (b0 = 1). For each b0 and b7, the 32 pair sums feed the (32,6)
correlation, and the largest magnitude, with its sign, gives the decision.
Ties go to the lowest code value.

- Its input is a line of quantized symbols 90 + L = 98 entries long. In SEARCH
  and VERIFY it starts reading at entry 89 + L (header symbol 0) when the
  peak flag rises, so it sees the whole header in order. In LOCKED it reads
  the live symbol, armed by the predicted start.
- The decision is ready at most 12 symbols after it has read the header's
  last symbol.
- A decision is valid when the code is not reserved. Dummy frames are valid
  but never forwarded.

Implementation
^^^^^^^^^^^^^^

The decoder takes one header symbol for every valid symbol and runs a fixed
schedule of phases counted from the read of header symbol 0. Phase p reads
header symbol p, from entry 97 of the line or, in LOCKED, from the quantizer
register. The pi/2 rotation and the header bit (SOF bit or scrambling bit) are
removed as the symbol is read.

- Phase reference: R is the sum of the first 26 symbols so read. It is scaled
  by a power of two to a 5-bit complex value whose larger part, in one's
  complement, is below 16.
- Soft values: each PLS symbol is multiplied by conj(R). The real part is the
  value for b0 = 0 and the imaginary part the value for b0 = 1. Both are
  shifted by a power of two taken from the size of R, so that a clean symbol
  gives about 2, rounded and limited to -3 to +3.
- Correlation: the four streams (b0, b7) form their pair values as the symbols
  arrive and add them into 16 Walsh accumulators of 8 bits each, one set for
  pairs 0 to 15 (A) and one for pairs 16 to 31 (B). Two adder banks serve
  b0 = 0 and b0 = 1 and alternate between b7 = 0 and b7 = 1 on every symbol.
- Decision: for Walsh index k of a stream, the larger of ``|A + B|`` and
  ``|A - B|`` is ``|A| + |B|``. The choice between them gives b5, which is 1
  when A and B are nonzero with opposite signs, and b6 is the sign of A, or of
  B when A is zero. A tree over the 16 indices of each stream and a compare
  across the four streams give the code. On equal magnitudes the lower code
  wins at every step, so ties go to the lowest code.

Because the soft values have 3 bits, the scores are not those of
full-precision arithmetic, and near the decoding threshold a decision can
differ from a full-precision model.

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
   * - 0 to 25
     - SOF symbols read, R summed
   * - 26, 27
     - R scaled, soft shift chosen
   * - 29 to 92
     - soft values of PLS symbols 0 to 63
   * - 30 to 95
     - accumulator updates
   * - 93 to 98
     - decision over the four streams
   * - 99
     - code ready (10 symbols after header symbol 89 is read)
   * - 100
     - validity and frame length ready

A decode from the line therefore ends 100 symbols after its peak flag, and the
synchronizer changes state with it.

Forwarder
~~~~~~~~~

The full-precision symbols pass a 16-symbol delay line, so ``dtx_sof`` and
``dtx_pls`` land on the first data symbol. Only frames decoded in LOCKED at the
predicted position, with a valid code other than dummy, are forwarded, pilots
included. The header's 90 symbols are never forwarded. With symbols every
cycle, a symbol on ``sym_*`` in cycle t is on ``dtx_*`` in cycle t + 19.
With idle cycles, symbol k is on ``dtx_*`` two cycles after symbol k + 17 is
on ``sym_*``.
``dtx_valid`` is high for exactly ``length - 90`` symbols per forwarded frame.
``dtx_i``, ``dtx_q`` and ``dtx_pls`` have a meaning only while ``dtx_valid``
is high.

Further rules
~~~~~~~~~~~~~

- In SEARCH, a peak flag that rises while the decoder is still busy with an
  earlier header is ignored.
- With ``VERIFY_HITS`` at 1 (or 0), a valid code in SEARCH moves the state
  straight to LOCKED.
- In LOCKED the window is taken in time order: a peak one symbol early is seen
  before the predicted position and wins. Two adjacent peaks cannot occur
  under the peak rule.
- A re-anchored frame with a valid code clears the miss count. With an
  invalid code it is a miss, and the timing goes back to the prediction.
- A forwarded frame always has ``length - 90`` symbols from its predicted
  first data symbol. When a symbol was lost inside it, its last forwarded
  symbol is the first symbol of the next header, which is then re-anchored.
- ``STATUS`` shows the code of the last header whose decision was used: every
  decode in SEARCH and VERIFY, and on-time and re-anchored headers in LOCKED,
  even with an invalid code (bit 16 clear). Only a header with no peak flag in
  the window is not shown.
- When LOCKED gives up, the decoder is free from the next symbol, so a peak
  flag two symbols late anchors in SEARCH.
- Clearing ``ACQ_EN`` returns the synchronizer to SEARCH and stops forwarding
  at once, so a frame being forwarded is cut short. The pipeline keeps its
  contents until symbols are accepted again.

Decoder return and queue
------------------------

Base-band frame
~~~~~~~~~~~~~~~

The decoder returns each base-band frame as words on ``drx_*``. Bytes 0 to 9
are the header: MATYPE-1, MATYPE-2, UPL (2 bytes, bits), DFL (2 bytes, bits),
SYNC, SYNCD (2 bytes, bits), CRC-8. The CRC-8 uses the polynomial
x^8 + x^7 + x^6 + x^4 + x^2 + 1, initial value 0, over bytes 0 to 8, most
significant bit first. The data field of DFL bits follows at byte 10. Words
after the data field are padding. MATYPE-1 bit 2 (NPD) must be 0. Streams with
null-packet deletion are not supported.

The frame receiver:

- checks the CRC-8. A frame with a bad CRC is dropped and counted in
  ``RX_CRC_ERR``.
- drops and counts in ``RX_FMT_ERR`` a frame whose DFL is not a multiple of
  8 or above 58,112, or whose ``drx_last`` comes before the data field ends.
- writes the header and data field, ``W = ceil((80 + DFL) / 64)`` words, into
  the queue, and discards the padding words up to ``drx_last``. W is at most
  910.
- takes the frame's counter. When ISSYI (MATYPE-1 bit 3) is 1, UPL is 1528
  (188-byte packets with a 3-byte ISSY after each), SYNCD is not 0xFFFF and is
  a multiple of 8, the counter is the ISCR of the first ISSY field that lies
  wholly in the data field: at byte ``SYNCD/8 - 3`` of the field if
  ``SYNCD/8 >= 3``, else at ``SYNCD/8 + 188``. The field must start with the
  bits 10 (ISCR long), and the counter is its other 22 bits. Otherwise the
  frame has no counter (``dsc_has_counter`` = 0).
- once the frame's last word is written, raises ``dsc_valid`` with the
  counter and W.

A dropped frame is counted once. A frame whose ``drx_last`` comes on its
first word is a format error, because its header is incomplete. Otherwise the
CRC-8 is checked first, and a frame with a bad CRC counts in ``RX_CRC_ERR``
only, whatever its DFL and length. A dropped frame
leaves nothing in the queue, and the next frame is written where it started.
``RX_FRAMES`` counts the frames that get a descriptor.

The receiver holds up to two descriptors that wait for the ``dsc_*``
registers, besides the one held there until ``dsc_ready``.

A frame is outstanding from its first word until it is released. The receiver
accepts the first word of a frame only while at least 910 words are free and
fewer than 32 frames are outstanding, so ``drx_ready`` is low otherwise.

``drx_ready`` is a register. In the cycle after a word with ``drx_last`` is
taken, or while no frame is in progress, it is high exactly when a new frame
could start and the queue's write buffer has room. That is, counting every outstanding frame at its W (the frame
that has just ended included), at least 910 words are free, at most 31
frames are outstanding, and the descriptor of every earlier frame has reached
the ``dsc_*`` registers. A frame in progress counts at the W of its DFL
field, or as 2 words in the cycle in which its first word is checked. Within a
frame, ``drx_ready`` falls only for the queue's write buffer.

The ``QUEUE_STATUS`` fields count the frame in progress too. It counts as
outstanding from its first word and uses its W words from its second word,
when the header has been checked. A frame that its header check drops is no
longer counted from then.

Queue
~~~~~

The queue is a circular buffer of 2,048 words on two ``cba_sram_1024x64``,
word w in SRAM w mod 2 at row w / 2. Frames are packed end to end. Reads have
priority. A write that meets a read in the same SRAM waits one cycle, after
which the two alternate, so a read never waits. ``drx_ready`` can then be low
for a cycle inside a frame. Writes pass a 3-word buffer. If reads keep to one
SRAM, a write waits for as long as they do, and ``drx_ready`` stays low once
the buffer is full.

A read of ``qrd_addr`` sampled with ``qrd_req`` at edge e returns on
``qrd_valid`` and ``qrd_data`` after edge e + 3, for one cycle. The hub reads
only outstanding frames, so the order of a read and a write of one word is
free.

``rel_valid`` releases the oldest unreleased frame. ``rel_words`` must equal
its W. The space is free from the next cycle. A release with no outstanding
descriptor, or with a wrong word count, is ignored and sets
``QUEUE_STATUS.REL_ERR``.

A release sampled at edge e is counted at edge e + 1. ``QUEUE_STATUS`` shows
it from then, and ``drx_ready`` can rise one cycle later. ``REL_ERR`` is
cleared only by ``rst_n``.

Lane link
~~~~~~~~~

``link_out = {locked, has_counter, counter[21:0]}``: bit 23 is
``lane_locked``, bit 22 says that a counter has been taken since reset, and
bits 21 to 0 hold the counter of the newest descriptor. ``LINK_PREV`` and
``LINK_NEXT`` give the difference of the lane's own counter less the
neighbour's, modulo 2**22, with a flag that both have a counter.

A descriptor that has a counter and is loaded onto ``dsc_*`` at edge e (the
edge at which ``dsc_valid`` rises, or at which a new descriptor follows the
last one) shows its counter on ``link_out[22:0]`` after edge e + 1, whatever
``dsc_ready`` does meanwhile. After ``rst_n`` bits 22 to 0 are zero, and a
reset between the two edges loses the update. A descriptor without a counter leaves bits 22 to 0 unchanged.
``lane_locked`` and bit 23 come from one register, which follows the frame
synchronizer's LOCKED state one cycle later. Each neighbour's ``link_*_in`` is
taken into a port register and the difference into a skew register, so
``LINK_PREV`` and ``LINK_NEXT`` follow the inputs two cycles later.

Hub
---

Descriptor table (``cba_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One ``cba_sram_256x64``: words 32k to 32k + 31 are lane k's descriptor queue
(32 entries, pointers in flops), and words 128 + 24s to 151 + 24s are stream
s's region for the bytes after its last checked packet. A holding register per
lane takes ``dsc_*``; ``dsc_ready`` is low while it is full. The single port
serves lane writes, head refills for the merge and the stream regions. The
port's priority, the bypass rules and the read latency are given in the
section "Descriptor table port" of the protocol notes.

Streams and merge (``cba_merge``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stream is the bonded group (the lanes set in ``BOND_MASK``, when two or
three are set) or one unbonded lane. With one or four lanes set in
``BOND_MASK`` there is no group, and each lane is its own stream. A stream's
number, shown on ``ts_stream``, is its lowest lane. Streams are served
round-robin by number, one frame at a time.

- Unbonded lane: frames are taken in queue order. A head without a counter is
  taken like any other.
- Bonded group: the group takes the head with the smallest counter once every
  locked bonded lane has a head, or once the oldest head has waited
  ``MERGE_TIMEOUT`` cycles. A head whose counter is not after the group's last
  taken counter is late. It is dropped, counted in ``LATE_DROPS`` and released
  without being read. A head without a counter is dropped in the same way.
- The group takes nothing while no bonded lane is locked.
- The last counter is void (every counter is after it) after reset, when the
  group enters an outage, after a write to ``BOND_MASK``, when a moved lane's
  change takes effect and after ``MERGE_GAP`` cycles in which the group took
  no frame. The group is in outage while no bonded lane is locked, which a
  change of ``BOND_MASK`` can also bring about.
- Frames that a bonded lane forwarded before an outage are dropped as late.
  These are the lane's descriptors in the hub when the outage begins, or when
  the lane joins the group during it, and every descriptor the hub takes from
  the lane until the lane locks again. The section "Outage and stale
  descriptors" of the protocol notes gives the count. This holds only while
  the decoder returns every frame before its lane can lock again.
- A change of ``BOND_MASK`` takes effect for each moved lane at its next
  frame boundary. The pending bytes of a stream that ends are dropped and
  counted in ``STREAM_DROPS``. A stream ends when a change of ``BOND_MASK``
  changes the lanes that its number names, even if the number stays.

Fetch (``cba_fetch``)
~~~~~~~~~~~~~~~~~~~~~

The fetch unit keeps a read pointer for each lane, 0 after reset, and reads a
taken frame at up to one word per cycle. It issues a read only against a
reserved place in the packer's input FIFO, with at most 7 reads in flight.
It advances the pointer by W for every frame, read or dropped, and raises
``rel_valid`` with W for one cycle. A read frame is released no earlier than
the cycle after ``qrd_req`` of its last word. A dropped frame is released
without reads, but never ahead of the release of a frame taken before it. A
read takes 5 cycles from the request register to the fetch input register:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - ``cba_fetch`` request register
   * - 1
     - lane request port register
   * - 2
     - SRAM clock edge takes the address
   * - 3
     - read data register at the SRAM pins
   * - 4
     - lane read-data port register, after the SRAM select
   * - 5
     - ``cba_fetch`` input register

Packer (``cba_pack``)
~~~~~~~~~~~~~~~~~~~~~

The packer strips the base-band header, steps through the data field by UPL
(1504 bits, or 1528 with a 3-byte ISSY), and emits 188-byte transport packets.

- The first packet of a stream starts at SYNCD. The first byte of each user
  packet holds the CRC-8 of the previous packet, over its bytes after the sync
  position, ISSY bytes included. The packer checks it, restores 0x47, and
  removes the ISSY bytes.
- A packet is passed on only once its CRC has been checked. A packet with a
  bad CRC is sent with ``ts_err`` high on all its words and counted in
  ``TS_CRC_ERR``.
- The packer holds one full user packet plus the reads in flight. At the end
  of a frame, the stream's unchecked bytes go to its region in ``cba_desc``
  and come back at the start of the stream's next frame.
- If a frame's SYNCD disagrees with the packet boundary that the stream's
  pending bytes imply, the pending bytes are dropped, counted in
  ``TS_SYNC_LOSS``, and packing restarts at SYNCD. A frame with SYNCD 0xFFFF
  continues the pending packet, or is skipped if the stream has none.
- Frames whose MATYPE-1 is not a transport stream (bits 7 to 6 not 11) or
  whose UPL is neither value are skipped and counted in ``TS_FMT_ERR``.

Implementation
^^^^^^^^^^^^^^

We pack in chunks. Each cycle the packer takes up to 8 bytes from a window of
two words at the head of its 8-word input FIFO and writes them, aligned to
their place in the output packet, into a packet buffer of 32 words of flops. A
chunk ends at an output word boundary, at the end of the user packet or at the
end of the data field, so one packet takes 24 chunks. In a long frame the
packer takes 0.98 input words per cycle.

- A packet fills 24 consecutive buffer words (modulo 32), with 0x47 in byte 0,
  the ISSY bytes left out and bytes 4 to 7 of word 23 zero. It is passed to
  ``cba_obuf`` once the first byte of the next user packet has been compared
  with its CRC. ``ob_valid`` rises 2 cycles after the edge at which that byte
  is taken from the window, and the 24 words follow at up to one per cycle.
- The first user packet after a start at SYNCD has no previous packet, so its
  byte 0 is not checked.
- A chunk waits while its buffer word still holds a word that has not passed to
  ``cba_obuf``. The window then stops, so the input FIFO is not popped and no
  credit is returned. ``pack_credit`` follows each pop by one cycle.
- The header is decoded in 2 cycles once words 0 and 1 are in the window.
- At the end of every frame of a stream in sync, the stream's unchecked words
  are written to region words 128 + 24s onwards: 24 words when a whole packet
  waits for its CRC byte, otherwise ceil(min(p, 188) / 8) for p bytes of the
  current user packet. When the stream continues in its next frame the same
  words are read back, each read requested only once its buffer word is free,
  and packing resumes when all have arrived. This is done even when two frames
  of one stream follow each other.
- While the words are saved no word passes to ``cba_obuf``, because the save
  uses the read port of the packet buffer.

The rules above leave some cases open. The packer settles them as follows.

- A SYNCD other than 0xFFFF that is not a multiple of 8, or not below DFL,
  makes the frame a format error. It is skipped and counted in ``TS_FMT_ERR``.
- The pending bytes are kept when the stream is in sync, the frame has the same
  UPL, and SYNCD is 0xFFFF or SYNCD / 8 equals the bytes left of the pending
  user packet (0 when a whole packet waits for its CRC byte). Otherwise they
  are dropped and counted in ``TS_SYNC_LOSS``. A frame that changes UPL with
  SYNCD 0xFFFF therefore loses sync and is skipped.
- ``FRAMES_TAKEN`` counts every frame that reaches the packer except those
  counted in ``TS_FMT_ERR``. ``TS_PACKETS`` and ``TS_CRC_ERR`` count a packet
  when its last word passes to ``cba_obuf``.
- ``stream_flush`` must be raised only while no read is in flight to the
  packer. It acts at the next frame boundary after the packer has used every
  word that it holds at the pulse, and so before any frame read later.

Output buffer (``cba_obuf``) and transport output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An 8-word staging FIFO of flops feeds one ``cba_sram_512x64`` used as the
output FIFO. The SRAM's single port gives reads priority. The staging FIFO
writes on free cycles, or passes words straight on while the SRAM holds none.
A prefetch stage feeds the ``ts_*`` skid register, so a full buffer drains at
one word per cycle.

A packet is 24 words: ``ts_sop`` on word 0, ``ts_eop`` and
``ts_keep = 8'hF0`` on word 23, ``ts_keep = 8'hFF`` on the others.
``ts_stream`` and ``ts_err`` are constant over a packet. Packets of one stream
leave in stream order; packets of different streams interleave only at packet
boundaries.

Throughput: ``out_words_per_kcycle`` is the number of words sent in a
400-cycle window that starts when ``ts_ready`` rises on a full output buffer,
scaled to 1,000 cycles. The target is 1,000.

Implementation
^^^^^^^^^^^^^^

The SRAM is a circular FIFO of 512 words with one access per cycle, chosen in
this order:

1. a read, when the SRAM holds a word and the prefetch stage has a free place,
   counting the reads still in flight;
2. a bypass of the staging head straight into the prefetch stage, when the
   SRAM holds no word and no read is in flight;
3. a write of the staging head, when the SRAM is not full.

A full buffer sends at least 517 words back to back. The staging FIFO's words
can follow a cycle later, because a bypass waits until no read is in flight.

- Read data is registered at the SRAM pins and enters the prefetch stage of
  3 words 2 cycles after the read is issued. Three places cover the loop from
  a pop to the word that its read brings, so a full buffer drains at one word
  per cycle.
- ``ts_ready`` drives only the loads of the ``ts_*`` register and of the skid
  register behind it. Everything before them works on registered state.
- ``ob_ready`` is registered. It is low in reset and while the staging FIFO
  will be full after the current cycle.
- ``ts_sop``, ``ts_eop`` and ``ts_keep`` come from a word counter at the
  prefetch output. ``ts_stream`` and ``ts_err`` come from a 24-entry FIFO of
  flops written with each ``ob_first``, because at most 23 packets have words
  in the buffer.
- The buffer holds at most 525 words: 8 in the staging FIFO, 512 in the SRAM,
  3 in the prefetch stage and one each in the ``ts_*`` and skid registers.
- With the buffer empty, ``ts_valid`` rises 2 cycles after the edge that takes
  a word on ``ob_*``.

Register ring
-------------

The ring is 8 data bits and a valid, registered once in every node on
``ring_clk``. A packet is 7 bytes on consecutive cycles with valid high, with
at least one idle cycle between packets. A node drops a packet whose valid
falls early.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bits 6:0 = hops to go (0 is ``u_lane0``, 4 is ``u_hub``)
     - 0x80
   * - 1
     - command: 0x00 read, 0x01 write
     - status: 0x00 done, 0x01 refused (main domain in reset), 0x02 bad
       command, 0x03 no such register
   * - 2
     - register address
     - register address
   * - 3 to 6
     - write data, bits 31:24 first (ignored for a read)
     - read data, or the write data for a write

A node passes a request with a hop count above 0 on, with the count less one,
one cycle later. It takes a request with count 0, does the access, and sends
its response in place of the request. Responses pass every node unchanged. The
master keeps one request outstanding at a time. A request that passes all five
nodes comes out of ``ring_out`` unchanged except for its count.

The node reaches the main-domain registers by a four-phase handshake:
request, acknowledge, request low, acknowledge low, through ``cba_sync``
synchronizers on each side. Command, address and write data are held in the
ring domain, and read data in the main domain, in registers without reset
that load only for a new transfer. These crossings are bounded by
``set_max_delay``. A write to a read-only register is ignored with status
0x00.

Nodes forward cut-through, one byte per cycle. A packet that is cut short is
passed on cut short, and the node that would take it drops it. A node that
takes a request ignores any bytes after the seventh. The node answers in this
order:

- a command byte other than 0x00 and 0x01 gets status 0x02, even while the
  main domain is in reset.
- a request that finds the main domain in reset, or in which it is reset
  before the access, gets 0x01.
- an address that the register bank does not have gets 0x03, with no access.

Every response other than a completed read carries the request's data bytes.
A node sends its response once its input is idle and its output was idle in
the cycle before. A packet that starts while it sends the response, or in the
idle cycle after it, is dropped. So is a request for a node that is still busy
with the previous one. Neither gets a response, and the master must retry it.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xCBA1xx01
     - bits 15:8 = ``CORR_TERMS``
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000081
     - bit 0 ``ACQ_EN``; bits 7:4 ``QSHIFT``
   * - 0x02
     - ``SYNC_THRESH``
     - RW
     - 416 x ``CORR_TERMS``
     - bits 19:0, peak threshold (10,400 at 25 terms, 81% of the noiseless
       peak at a quantized amplitude of 16). A new ``SYNC_THRESH`` applies to
       peak flags raised after the write.
   * - 0x03
     - ``SYNC_CFG``
     - RW
     - 0x00000302
     - bits 3:0 ``VERIFY_HITS`` (0 acts as 1); bits 11:8 ``LOCK_MISSES``
       (0 acts as 1). A new ``SYNC_CFG`` applies from the next hit or miss,
       and the counts carry on.
   * - 0x04
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 ``STATE``; bits 15:8 last PLS code; bit 16 code valid
   * - 0x05
     - ``FRAME_LEN``
     - RO
     - 0
     - bits 16:0, length in symbols of the frame of the last valid code
       decoded
   * - 0x06
     - ``SYM_COUNT``
     - RO
     - 0
     - valid symbols taken while ``ACQ_EN`` is 1
   * - 0x07
     - ``SYM_DROP``
     - RO
     - 0
     - valid symbols dropped while ``ACQ_EN`` is 0
   * - 0x08
     - ``FWD_FRAMES``
     - RO
     - 0
     - frames whose forwarding started, a frame cut short by clearing
       ``ACQ_EN`` included
   * - 0x09
     - ``RX_FRAMES``
     - RO
     - 0
     - frames written to the queue
   * - 0x0A
     - ``RX_CRC_ERR``
     - RO
     - 0
     - headers with a bad CRC-8
   * - 0x0B
     - ``RX_FMT_ERR``
     - RO
     - 0
     - frames dropped for length or format
   * - 0x0C
     - ``QUEUE_STATUS``
     - RO
     - 0x00000800
     - bits 11:0 free words; bits 21:16 outstanding frames; bit 31
       ``REL_ERR`` (sticky)
   * - 0x0D
     - ``LINK_PREV``
     - RO
     - 0
     - bits 21:0 own counter less the previous lane's; bit 22 both have a
       counter; bit 23 previous lane locked
   * - 0x0E
     - ``LINK_NEXT``
     - RO
     - 0
     - as ``LINK_PREV``, for the next lane
   * - 0x0F
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0

Counters are 32 bits and wrap. Other addresses answer status 0x03. Fields
not listed read as 0, and writes to them are ignored. ``VERIFY_HITS`` and
``LOCK_MISSES`` read back as written, so a 0 reads as 0 while it acts as 1.

Hub registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0xCBA20001
     -
   * - 0x01
     - ``BOND_MASK``
     - RW
     - 0
     - bits 3:0, lanes of the bonded group
   * - 0x02
     - ``MERGE_TIMEOUT``
     - RW
     - 20000
     - bits 19:0, cycles. A head takes the value when it becomes the head, so
       a write applies to heads that arrive after it.
   * - 0x03
     - ``MERGE_GAP``
     - RW
     - 1000000
     - bits 23:0, cycles without a taken frame before the last counter is void
   * - 0x04
     - ``LATE_DROPS``
     - RO
     - 0
     - frames dropped as late
   * - 0x05
     - ``STREAM_DROPS``
     - RO
     - 0
     - streams ended with pending bytes
   * - 0x06
     - ``TS_PACKETS``
     - RO
     - 0
     - packets sent
   * - 0x07
     - ``TS_CRC_ERR``
     - RO
     - 0
     - packets sent with ``ts_err``
   * - 0x08
     - ``TS_SYNC_LOSS``
     - RO
     - 0
     - pending bytes dropped on a SYNCD mismatch
   * - 0x09
     - ``TS_FMT_ERR``
     - RO
     - 0
     - frames skipped for format
   * - 0x0A
     - ``FRAMES_TAKEN``
     - RO
     - 0
     - frames read and packed
   * - 0x0B
     - ``GROUP_STATUS``
     - RO
     - 0
     - bits 21:0 last taken counter, kept while bit 22 is clear; bit 22 last
       counter valid; bits 27:24 locked lanes
   * - 0x0C
     - ``SCRATCH``
     - RW
     - 0
     - bits 31:0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Queue SRAM
     - a hub read and a receiver write in one SRAM
     - the read goes; the write waits one cycle, and the two then alternate
   * - Queue word
     - a read and a write of one word
     - order free; the hub reads only outstanding frames
   * - Descriptor SRAM port
     - lane writes, head refills, stream region reads and writes
     - round-robin over the refill, write and region classes, and over the
       lanes within a class. A request waits at most 11 cycles. See
       "Descriptor table port" in the protocol notes.
   * - Output buffer SRAM
     - an output read and a staging write
     - the read goes; the staging FIFO writes on the next free cycle
   * - Lane descriptor and release
     - ``dsc_valid`` and ``rel_valid`` in one cycle
     - both take effect
   * - Lane release and frame end
     - a release counted in the cycle in which a frame's descriptor is
       recorded
     - the release is checked against the frames recorded before; with none
       it is ignored and sets ``REL_ERR``
   * - Register write and counter update
     - a ring write to a read-only counter in the cycle it counts
     - the write is ignored and the count goes on
   * - Ring node busy
     - a request for a node that has not yet sent its previous response
     - the request is dropped with no response
   * - ``BOND_MASK`` write during traffic
     - a lane being fetched moves
     - the lane moves at its next frame boundary
   * - Ring handshake against ``rst_n``
     - an access pending or arriving while the main domain is in reset
     - status 0x01, no effect in the main domain
   * - Ring handshake against ``ring_rst_n``
     - a request already in the main synchronizer
     - it may complete; its response is lost; held values never change
       during it

Internal interfaces
-------------------

These are the contracts between the units that are written separately.

Acquisition to lane (``cba_acq``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cba_acq`` contains the input stage, correlator, frame synchronizer, PLS
decoder and forwarder, including the ``sym_*`` port registers and the
``dtx_*`` output registers. Ports: ``clk``, ``rst_n`` (synchronized),
``test_enable`` (for clock gates); ``sym_valid``, ``sym_i``, ``sym_q``;
``dtx_valid``, ``dtx_i``, ``dtx_q``, ``dtx_sof``, ``dtx_pls[7:0]``;
configuration ``acq_enable``, ``qshift[3:0]``, ``sync_thresh[19:0]``,
``verify_hits[3:0]``, ``lock_misses[3:0]``; status ``locked``,
``sync_state[1:0]``, ``pls_code[7:0]``, ``pls_code_valid``,
``frame_len[16:0]``; one-cycle event pulses ``symbol_event`` (valid symbol
accepted), ``drop_event`` (valid symbol dropped), ``forward_event`` (frame
forwarded). The register bank counts the events.

Fetch to packer
~~~~~~~~~~~~~~~

``fw_valid``, ``fw_data[63:0]``, ``fw_first`` (frame's first word),
``fw_last`` (frame's last word), ``fw_stream[1:0]``; no ready. The packer
returns ``pack_credit``, one pulse for each word popped from its 8-word input
FIFO. The fetch unit starts with 8 credits after reset and spends one for each
read. ``stream_flush`` and ``stream_flush_id[1:0]`` from the merge tell the
packer that a stream has ended.

Packer to descriptor table
~~~~~~~~~~~~~~~~~~~~~~~~~~

``region_req``, ``region_write``, ``region_addr[7:0]``,
``region_wdata[63:0]``; ``region_grant`` marks the cycle in which the table
takes the request; read data comes back on ``region_rvalid`` and
``region_rdata[63:0]`` exactly 2 cycles after the grant.

Packer to output buffer
~~~~~~~~~~~~~~~~~~~~~~~

``ob_valid``, ``ob_ready``, ``ob_data[63:0]``, ``ob_first``, ``ob_last``,
``ob_stream[1:0]``, ``ob_err``: one checked packet, 24 words, with
valid/ready flow control.
