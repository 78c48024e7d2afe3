Own checks of hold buffers, lane utilization and unknown outputs
================================================================

Three targets of the specification are not measured by ``signoff``, so we
check them with short scripts of our own. Each runs from ``make`` and writes
its result to ``build/checks``. A miss, or a check that cannot run, fails the
target and leaves one row in the pending list under a key without a colon
(``hold_buffers_lane``, ``hold_buffers_top``, ``lane_utilization``,
``xcheck_control_outputs``). ``signoff`` refuses to run while both
``tb/pending`` and ``signoff/pending`` exist, so ``scripts/own_pending.tcl``
writes to whichever of the two the project keeps and never creates the
second. Flat timing, the fourth check, has its own record
("Flat timing across the hierarchy").

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Script
   * - ``check-hold``
     - hold buffers under 8% of the standard-cell area, at each level
     - ``scripts/check_hold_buffers.tcl``
   * - ``check-util``
     - lane starting utilization of 52%
     - ``scripts/check_utilization.tcl``
   * - ``xcheck``
     - no control output of ``cba_top`` unknown after reset
     - ``scripts/xcheck_sim.tcl``, ``scripts/xcheck_tb.sv``
   * - ``own-checks``
     - all four, flat timing included
     -
   * - ``own-checks-selftest``
     - every check on its bad inputs in ``tests/checks``
     - ``tests/checks/selftest.tcl``

Fourth routed lane and third routed top
---------------------------------------

The checks were run again on the databases of commit 429f193, the fourth
routed lane and the third routed top (final views from the routed database,
without the ECO stage), and on the netlists of their whole sign-off runs.
All pass:

.. code-block:: text

   PASS lane_utilization 51.98% against 52.0+-0.5%: 554031 um2 in 26078 cells over 1593805 um2 of core less 527892 um2 in 2 SRAMs, 0 fill cells left out, 5_gpl.odb
   PASS hold_buffers_lane 1.99% of the cell area against under 8.0%: 12966 um2 in 794 cells named hold* over 652672 um2 in 32355 cells, 41535 fill, decap and antenna cells left out, 0 delay cells under other names, 6_final.odb
   PASS hold_buffers_top 3.01% of the cell area against under 8.0%: 21702 um2 in 1329 cells named hold* over 720700 um2 in 37942 cells, 217125 fill, decap and antenna cells left out, 0 delay cells under other names, 6_final.odb
   PASS xcheck_control_outputs: 19 control outputs known in all 428 samples, 400 cycles after reset, ending with drx_ready 1111 dtx_valid 0000 ts_valid 0 ring_out_valid 0, build/signoff/top/layout/final.v and build/signoff/lane/layout/final.v

The self-test was not run again, since none of the scripts changed.

Hold buffers
------------

The resizer names every buffer that hold repair inserts ``hold`` and a
number. In our databases the name carries the prefix of the unit whose net it
splits (``u_queue/hold12``, ``u_hub/u_desc/hold3``), so the script matches
the last part of the name. Our first version matched the whole name and found
54 of the top's 163 hold buffers, and 80 of the lane's 242. It now also counts
delay cells under other names, and that count is 0 on both levels. The cell
area leaves out fill, decap and antenna cells, the SRAMs and the lanes.

Both levels pass on their second routed databases, the lane with its clock
fanout, slew and hold fixes and the top built on the routed lane.

.. list-table::
   :header-rows: 1

   * - Level (database)
     - Hold buffers
     - Area (um2)
     - Cell area (um2)
     - Share
   * - lane (``build/cba_lane/6_final.odb``, second routed lane)
     - 765
     - 12,492
     - 648,686
     - 1.93%
   * - top (``build/cba_top/6_final.odb``, on the routed lane)
     - 1,081
     - 17,652
     - 723,436
     - 2.44%

The first routed databases had 355 hold buffers in the lane (0.90%) and 163
in the top (0.38%). Repair at both corners multiplied them, and both levels
still stay well under the limit.

Lane starting utilization
-------------------------

The specification gives 52% without a band, so we hold it to the whole
percent, 51.5% to 52.5%. Utilization is the standard-cell area over the core
less the two SRAMs, read from ``build/cba_lane/5_gpl.odb`` (after global
placement, before the clock tree). The SRAMs' halos stay in the free area.

.. code-block:: text

   PASS lane_utilization 51.78% against 52.0+-0.5%: 555001 um2 in 26267 cells
   over 1599793 um2 of core less 527892 um2 in 2 SRAMs, 0 fill cells left out

The lane flow's own report gave 51.94% on the database before the lane was
placed again, and the floorplan check in CI holds the same figure within 3
points.

Unknown outputs after reset
---------------------------

Icarus Verilog 13.0 cannot read the RTL as written. It stops at two
constructs:

- ``rtl/cba_plsdec.sv`` lines 430 and 431, the typed assignment pattern
  ``candidate_t'{...}`` (syntax error).
- ``rtl/cba_pack_crc.sv`` lines 54 and 68, a write to an element of a
  multi-dimensional packed array with loop indices, inside a function that
  sets a localparam ("A reference to a net or variable is not allowed in a
  constant expression").

With both changed in a scratch copy Icarus elaborates the rest of ``cba_top``,
with the concurrent assertions left out. Until the RTL avoids them, the bench
runs on the netlists of both levels, with the kit's cell models and the
PDK's SRAM models. This is the stronger test of reset, since every flop is
then a kit cell and a flop without a reset pin starts unknown. The script
copies the cell models into the build folder and gives each flop output
0.1 ns, because with zero delay a flop behind more clock buffers takes its
neighbour's new value.

The bench holds every input at a known value, with ``ts_ready`` at 1 and both
test controls at 0. It asserts ``rst_n`` and ``ring_rst_n`` together for 32
``clk`` cycles and releases them, with ``clk`` at 100 MHz and ``ring_clk`` at
25 MHz. From the fourth cycle of reset until 400 cycles after release it
samples 19 control outputs at every falling edge of ``clk``. These are
``dtx*_valid``, ``dtx*_sof``, ``drx*_ready``, ``ts_valid``, ``ts_keep``,
``ts_sop``, ``ts_eop``, ``ts_stream``, ``ts_err`` and ``ring_out_valid``. The
data buses (``dtx*_i``, ``dtx*_q``, ``dtx*_pls``, ``ts_data``,
``ring_out_data``) and ``scan_out`` are not checked.

.. code-block:: text

   PASS xcheck_control_outputs: 19 control outputs known in all 428 samples,
   400 cycles after reset, ending with drx_ready 1111 dtx_valid 0000 ts_valid 0
   ring_out_valid 0

It passed on the netlists of the second routed lane and the top on the
routed lane, as their sign-off runs wrote them (``build/signoff/lane`` and
``build/signoff/top``), in 48 s. It passed before that on the first routed
lane and top, and on netlists of the lane after its clock tree with the top
after global routing.

Self-test
---------

``make own-checks-selftest`` runs each check on bad inputs and passes only if
every one fails for the expected reason. ``tests/checks`` holds the inputs.

.. list-table::
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - ``utilization_low``
     - ``utilization_low.def``, a lane-shaped layout at 30%
     - FAIL 30.20%
   * - ``utilization_missing``
     - no database
     - FAIL, missing
   * - ``hold_share_high``
     - ``hold_share_high.def``, hold buffers at 9% of the cell area, half of
       them under a unit prefix
     - FAIL 9.33%
   * - ``hold_missing``
     - no database
     - FAIL, missing
   * - ``xcheck_flop_without_reset``
     - ``xcheck_flop_without_reset.v``, a model of ``sg13g2_sdfrbpq_1`` that
       ignores its reset, in place of the kit's
     - FAIL, 1,372 unknown readings on ``drx*_ready``, ``ts_*`` and
       ``ring_out_valid``
   * - ``xcheck_missing``
     - no top netlist
     - FAIL, missing
   * - ``flat_incomplete``
     - ``flat_items_incomplete.tsv``, a flat timing session cut short
     - FAIL, unparsed line and missing items
   * - ``flat_budget_tight``
     - ``flat_lane_budget_tight.sdc``, lane budgets longer than the cycle
     - FAIL on every lane's port budgets (-6.016 ns into ``u_lane1``)
   * - ``flat_missing_spef``
     - no lane parasitics
     - FAIL, no items

All nine failed as expected (SELFTEST PASS, 9 of 9) on the netlists and
extracted parasitics of the second routed lane and the top on it, and before
that on the first routed levels and on placement estimates. The run takes about 12 minutes, most of it one flat timing
session.

Not done
--------

- The four-state simulation checks one reset sequence, both resets together.
  Each reset alone is left to the top-level bench.
- The RTL itself is not simulated in Icarus (see above).
