Reference model
===============

The reference model is a Python package, ``refmodel``, that predicts what
Marazion-CBA shows at its ports for a given set of lane inputs. From the
symbols of each lane it gives the frames that the lane forwards and their PLS
codes. From the base-band frames that the decoder returns it gives the queue
contents, the merge order of each stream and the transport words with their
flags. It follows the Marazion-CBA interface specification, sections
"Acquisition", "Decoder return and queue" and "Hub", and its integer
arithmetic (quantizer, correlator metric, CRC-8, counters) is bit exact. Its
PLS decoder works at full precision, so only its decisions, not its scores,
match the RTL, which uses 3-bit soft values. It uses only the standard library and NumPy.

The model also writes the vector cases that the top-level testbench reads, and
it checks every case against the streams it generated before it writes a file.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``plframe``
     - SOF and scrambling words, PLS coding (RM (32,6) with the b7 pairing),
       pi/2-BPSK header with the +90 degree PLS rotation for b0 = 1, frame
       length table, data slots and pilot blocks, channel (phase, frequency
       offset, noise, rounding to 16 bits)
   * - ``acquisition``
     - quantizer, differential correlator metric for any ``CORR_TERMS``, peak
       rule, coherent ML decoder over the 256 codes, frame synchronizer
   * - ``bbframe``
     - CRC-8, base-band header, transport stream with ISSY counters, frame
       words, lane receiver with its counter rule
   * - ``merge``
     - half-range counter compare, bonded group merge with late drops and the
       void rules, packer, transport words
   * - ``cba_ref``
     - the lane and hub steps used by the cases and the tests
   * - ``cases``
     - case plans and the writer of the case folders

Behaviour modelled
------------------

- Acquisition runs on valid symbols only, so idle cycles on ``sym_valid`` do
  not move it. The metric is evaluated for every symbol as if it were the last
  header symbol, and a peak flag follows the three-term rule with
  ``SYNC_THRESH``.
- The synchronizer anchors in SEARCH, counts hits in VERIFY up to
  ``VERIFY_HITS`` and forwards in LOCKED. With the reset values a lane
  forwards from its third header on. Dummy frames keep the timing and are not
  forwarded. Misses, re-anchoring on a peak one symbol off and the return to
  SEARCH after ``LOCK_MISSES`` misses are modelled as well.
- The receiver drops frames with a bad CRC-8 or a bad DFL, computes W and
  takes the counter from the first ISSY field wholly in the data field.
- An unbonded lane is taken in queue order. A bonded group takes the smallest
  head counter once every locked lane has a head. Late heads, heads without a
  counter and frames queued before every bonded lane lost lock are dropped
  and counted.
- The packer starts at SYNCD, checks each packet's CRC-8 at the next packet's
  sync position (across frames and lanes), restores 0x47, strips the ISSY,
  continues through frames with SYNCD 0xFFFF, and handles sync loss and format
  errors with their counts.

Where the specification leaves a choice, the model takes the following one.
The cases are built so that none of these choices changes their expected
output.

- The correlator line and the metric before the first symbol are zero.
- In LOCKED the predicted position is tried first, then one symbol early, then
  one late. A re-anchored frame with a valid code clears the miss count.
- Equal counters on two bonded heads are taken lower lane first, so the other
  one becomes late.
- A frame skipped for its format leaves the stream's pending bytes in place.
- In the last transport word the four bytes outside ``ts_keep`` are zero.

The merge has no notion of time. It queues every frame of a case at once with
every bonded lane locked, takes frames by the rule above, and once a lane has
run dry it takes the remaining heads smallest counter first, which is what the
time-out does at the end of a case. The case writer runs a second, timed merge
with frames arriving at their ``dtx_sof`` cycle to measure how long a head
waits, and checks that both merges leave the same frames to the time-out.

Not modelled
------------

- The register ring, resets, the lane link and the ``LINK_PREV`` and
  ``LINK_NEXT`` registers.
- Cycle timing inside the block: queue space and ``drx_ready``, the
  descriptor table port, fetch, the output buffer and throughput.
- The forwarded symbol values. The testbench compares ``dtx_i`` and ``dtx_q``
  with its own symbol files.
- ``BOND_MASK`` changes during traffic, ``STREAM_DROPS``, ``MERGE_GAP`` and a
  time-out while traffic runs.
- LDPC and BCH. The decoder is replaced by the returned frames, whose DFL is
  chosen per case and is not tied to the code rate of the PL frame. Data
  symbols are random points of the code's constellation, and the rings of the
  64-, 128- and 256-point APSK sets are only approximate.

Vector cases
------------

Each case is a folder under ``tests/cases`` in the binding hex format of the
testbench, with its own README that lists the expected counts. The cases are
rebuilt with fixed seeds by::

    make vectors                  # CORR_TERMS=25 by default
    make vectors CORR_TERMS=41    # for another correlator length

A case is made in these steps:

- Each lane gets a list of PL frame codes, a random lead-in before its first
  header and 150 random symbols after its last frame, so that the forward
  delay line drains. Headers have an amplitude of 4,096 on I and Q, which the
  quantizer at ``QSHIFT`` 8 turns into 16. Every lane has its own phase and
  frequency offset and mild Gaussian noise.
- ``SYNC_THRESH`` is set halfway between the lowest true peak and the highest
  other metric value of the case. The writer stops unless both sides keep a 4%
  margin and the peak flags fall exactly on the headers. For ``CORR_TERMS``
  57 the margins are above 20%.
- The synchronizer must forward exactly the planned frames.
- Each stream gets base-band frames, one for each forwarded frame of its lanes,
  in the order of the frames' first data symbol on ``dtx``. The frame lengths
  are drawn from a range per stream, and some frames are forced to end on a
  packet boundary or a few bytes before one.
- The receiver, merge and packer then give the expected words. Every output
  packet must be a packet of the generated stream, in order, with ``ts_err``
  exactly on the packets whose CRC-8 was corrupted, and without gaps unless the
  case loses a frame on purpose.
- In a bonded case, every bonded lane must lock at least 1,000 cycles before
  the group's first ``dtx_sof``.

.. list-table::
   :header-rows: 1

   * - Case
     - ``BOND_MASK``
     - Content
   * - ``acq_s2_s2x``
     - 0x0
     - S2 and S2X codes with and without pilots, code 132 (b0 = 1, normal
       QPSK), dummy frames in LOCKED, idle input cycles on one lane, streams
       with and without ISSY
   * - ``bonded3``
     - 0x7
     - one ISSY stream over lanes 0 to 2 with unequal frame lengths, counter
       steps of 300 to 6,000 per packet, a wrap of the counter at 2**22, and
       packets whose CRC-8 is in the next frame on another lane. Lane 3 is
       unbonded.
   * - ``stream_errors``
     - 0x3
     - a packet with a bad CRC-8 and a late repeated frame in the bonded pair,
       a packet spanning three short frames, a header CRC error followed by a
       sync loss, a skipped generic-stream frame and a frame with a bad DFL

The last frames of a bonded group are only taken on the merge time-out, so
the testbench must run on for that long after its last returned frame. The
case README gives the number of such frames, the longest wait of a bonded
head, and from it the latency spread that the testbench may use.

Self-tests
----------

``make refmodel-test`` runs ``tests/test_refmodel.py``, which exits non-zero
on any failure.

.. list-table::
   :header-rows: 1

   * - Test
     - Check
   * - ``crc8_known_values``
     - CRC-8 check value 0xBC for the ASCII string 123456789, a fixed header
       (CRC 0x6A), and agreement with a bit-serial form of the polynomial
   * - ``frame_lengths``
     - lengths of S2, S2X and dummy codes, for example 33,282 symbols for QPSK
       normal with pilots, and the reserved codes
   * - ``header_words``
     - SOF and scrambling bits typed out in binary, RM rows, PLS rotation
   * - ``metric_peak_at_zero_noise``
     - peak of ``CORR_TERMS`` x 2 x 16^2 at 25, 41 and 57 terms, for b0 = 0 and 1
   * - ``metric_matches_direct_sum``
     - the vector metric against the sums written out term by term, on random
       quantized symbols at 25, 38 and 57 terms
   * - ``decode_every_code``
     - all 256 codes at zero noise and three phase offsets
   * - ``tie_goes_to_lowest_code``
     - an all-zero header decodes to code 0
   * - ``synchronizer_forwards_from_third_header``
     - peak flags, lock and forwarded codes on a short lane
   * - ``packet_round_trip``
     - framing, receiver, merge and packer give back the stream, with and
       without ISSY, including frames of 640 bits and a frame of 58,112 bits
   * - ``crc_error_and_sync_loss``
     - ``ts_err`` on the right packet and one sync loss after a lost frame
   * - ``half_range_compare``
     - the "after" relation at the wrap and at half the range
   * - ``bonded_merge_order``
     - merge order across the wrap, a late repeat, the lock and void rules

Both kinds of check have been seen to fail. With the CRC-8 polynomial changed
to 0xD4 the test run reported ``FAIL crc8_known_values`` and exited with 1,
and with the last bit of the scrambling word flipped it reported ``FAIL
header_words``. While the cases were being set up, the writer stopped on
``bonded3 stream 0: packets missing after 62`` when a forced frame came out
shorter than one packet and had no counter.

Not checked
-----------

- No RTL has been run against the cases yet.
- The cases are generated for ``CORR_TERMS`` 25, the lane's setting. Runs at
  33, 41, 49 and 57 give the same files except ``SYNC_THRESH``. At 25 and 33 terms the smallest
  margin is only about 5% and 7%, because the metric over random data comes
  close to the header peak at short correlation lengths.
- The bench's own timing choices (decoder latency, back-pressure) are covered
  only by the limits in the case README, not by a timed model.
