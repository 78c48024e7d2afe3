Scan shift simulation of the routed lane and top
================================================

Every scan chain of the routed design now shifts a pattern end to end in
simulation. The top netlist holds the hub's cells and four instances of
``cba_lane``, and the lane's own routed netlist is linked in under them, so
the twenty chains are driven from the top's ``scan_in[19:0]`` and read at
``scan_out[19:0]``. The lane's four chains are also run on the lane alone.

The run used these databases, built from the RTL of commit ``edaf14a`` with the
clock tree and routing stages of both flows, which were not yet committed:

- ``build/cba_lane/6_final.odb`` with its netlist ``6_final.v``, the second
  routed lane.
- ``build/cba_top/6_final.odb`` with its netlist ``6_final.v``, the second
  routed top, placed on the views of the first routed lane. Its lanes are
  abstracts, so the chain lengths inside them come from the lane's database.

The first routed lane and top passed the same runs with the same chain
lengths. Figures said to be from the first routed pair come from that run.

Fourth routed lane and third routed top
---------------------------------------

``make scan-sim`` on the databases of commit 429f193 (the top's final views from the routed database) passes: every chain of
both levels traced in the routed databases, and a pattern shifted through
all 20 chains of the routed top with the routed lane's netlist linked in,
with no mismatch. The lane's chains are 1,890, 1,890 and 1,889 flops on
``clk`` and 103 on ``ring_clk`` (105 before, since synthesis now keeps the
ring node's two-bit state), the hub's 1,851, 1,851, 1,851 and 103.

Method
------

``make scan-sim`` runs two steps at each level:

- ``scripts/scan_shift_chains.tcl`` opens the database and traces every chain
  of the level's own flops back from ``scan_out`` to ``scan_in``, through the
  buffers and delay cells that repair left on scan paths. The flop count must
  equal the length in the flow's ``reports/scan.txt``. At the top it also
  checks that ``scan_in[4k + j]`` and ``scan_out[4k + j]`` reach pin ``j`` of
  ``u_lane{k}``. It writes the lengths to ``build/scan_sim/LEVEL/chains.txt``.
- ``scripts/scan_shift_sim.tcl`` builds the netlists in Verilator with cell
  models that Yosys writes from the slow Liberty. The clock gate
  ``sg13g2_slgcp_1``, which ``read_liberty`` leaves out, has its own model, and
  the SRAMs are empty.

The benches hold ``scan_en`` and ``test_mode`` at 1, both resets released and
every functional input low. ``clk`` runs at 40 ns and ``ring_clk`` at 52 ns.
The two periods differ so that a flop on the wrong clock breaks its chain.
A copy of the lane netlist after clock tree synthesis, with the first flop
of chain 3 moved to a ``clk`` leaf, showed this (``FAIL chain 3 length 105
mismatches 38``).

Each chain takes a 31-bit LFSR sequence as long as itself, entered on falling
edges, and its ``scan_out`` must carry that sequence bit for bit from exactly
its length in shifts onwards. A chain that fails is searched for the delay at
which its pattern does come out.

Each level takes its routed database once it exists and its placed one until
then. The hand-off netlist is used when it is not older than the database,
otherwise the netlist is written from the database.

Results
-------

Every chain passed at both levels:

.. code-block:: text

   PASS chain 16 length 1853 mismatches 0
   PASS chain 19 length 105 mismatches 0
   chains 20 failed 0
   PASSED scan shift simulation of 20 chains in build/cba_lane/6_final.v and build/cba_top/6_final.v

.. list-table::
   :header-rows: 1

   * - Chain (top port)
     - Clock
     - Flops
     - Result
   * - 4k (lane k chain 0)
     - ``clk``
     - 1,890
     - pass, lane alone and k = 0 to 3
   * - 4k + 1 (lane k chain 1)
     - ``clk``
     - 1,890
     - pass, lane alone and k = 0 to 3
   * - 4k + 2 (lane k chain 2)
     - ``clk``
     - 1,889
     - pass, lane alone and k = 0 to 3
   * - 4k + 3 (lane k chain 3)
     - ``ring_clk``
     - 105
     - pass, lane alone and k = 0 to 3
   * - 16
     - ``clk``
     - 1,853
     - pass
   * - 17
     - ``clk``
     - 1,852
     - pass
   * - 18
     - ``clk``
     - 1,852
     - pass
   * - 19
     - ``ring_clk``
     - 105
     - pass

That is 5,774 scan flops per lane and 5,662 in the hub, 28,758 in all. Both
runs last 3,780 cycles of ``clk``, twice the longest chain.

.. list-table::
   :header-rows: 1

   * - Step (``make scan-sim``, 3 threads)
     - Lane
     - Top
   * - chain trace and netlist
     - 1 s
     - 2 s
   * - Verilator build
     - 74 s
     - 164 s
   * - shift
     - 0.03 s
     - 0.1 s

The whole target took 4 min 4 s while the sign-off runs of both levels
shared the machine, and 3 min 11 s on the first routed pair.

Build time
----------

The first build of the top took 367 s, against 62 s for the lane. Verilator's
statistics put 202 s of its 281 s of conversion in one pass:

.. code-block:: text

   Stage, Elapsed time (sec), 058_dfg-optimize     201.967082
   Stage, Elapsed time (sec), TOTAL                281.059166

The build now runs with ``-fno-dfg``. The shift is a few thousand cycles, so
the slower model costs nothing measurable.

.. list-table::
   :header-rows: 1

   * - Top build (Verilator walltime)
     - Conversion
     - Whole build
   * - placed netlists, with the DFG pass
     - 316 s
     - 367 s
   * - placed netlists, ``-fno-dfg``
     - not logged
     - 135 s
   * - first routed netlists, ``-fno-dfg``
     - 82 s
     - 130 s

The first routed top netlist carries 215,652 filler instances, which cost
little. The build needs 2.7 GB.

Four states
-----------

Verilator has two states, so an open scan input reads as a fixed value and no
bit is ever seen as X. ``SCAN_SIMULATOR=icarus`` runs the same benches in
Icarus, which keeps X and counts it at ``scan_out``. The cell models take
their flops' outputs by non-blocking assignment, so Icarus shifts correctly
behind the clock tree without delays. On the second routed lane every chain
passed in four states, and the shift took 209 s against 0.03 s in Verilator.
The second routed top, with the second routed lane linked in, also passed in
four states, but its shift took 1,102 s (18 min 56 s for the whole run), so
the default stays with Verilator.

Selftest
--------

``make scan-sim-selftest`` passes only when each check fails. On the second
routed databases it took 6 min 56 s with two build threads, 2 min 35 s of it
in the Icarus step.

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - netlist missing
     - ``no netlist build/scan_sim/selftest/missing.v``
   * - chain 3 missing from the flow's report
     - ``short_report.txt has no chain 3``
   * - chain 1 reported at length 1
     - ``chain 1 has 1890 flops in build/cba_lane/6_final.odb, wrong_report.txt gives 1``
   * - chain 2 at length 0 in the chain list
     - ``FAILED scan shift simulation: no length for chain 2``
   * - lane mutant, first flops of chains 0 and 1 swap scan inputs
     - ``FAIL chain 0 length 1890 mismatches 919 unknown 0, pattern not found``, the same for chain 1
   * - lane mutant, middle flop of chain 2 with its scan input open
     - ``FAIL chain 2 length 1889 mismatches 975 unknown 0, pattern not found``
   * - the same, in Icarus
     - ``FAIL chain 2 length 1889 mismatches 1889 unknown 1889, pattern not found``
   * - lane mutant, first and third flops of chain 3 swap scan inputs
     - ``FAIL chain 3 length 105 mismatches 54 unknown 0, pattern out after 103 shifts``
   * - the same faults in the hub's chains 16 to 19, with the good lanes
     - chains 16 to 19 failed (``FAIL chain 19 length 105 mismatches 50
       unknown 0, pattern out after 103 shifts``), chains 0 to 15 passed

The mutants are written from the routed databases with the faults made in
memory, while the lengths come from the unchanged chains.

Not checked
-----------

- The default run has two states, so X is seen only with
  ``SCAN_SIMULATOR=icarus``, which is not part of ``make scan-sim``.
- The simulation has no delays, so it says nothing of shift timing, which is
  left to the ``shift`` mode of sign-off. Hold repair's delay cells on scan
  paths are simulated as buffers.
- Only shifting is simulated. There is no capture cycle, no test of the
  scan enable's effect on functional paths and no check of the order of
  flops within a chain, which a shift cannot see.
- The SRAMs are empty models, and their own test ports are not exercised.
- The top database was placed and routed on the views of the first routed
  lane, while the netlist linked under it is the second. The lane's ports are
  the same, and the chain trace at the top found every lane pin where the RTL
  puts it.
