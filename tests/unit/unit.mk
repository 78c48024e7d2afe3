UNIT_BUILD := build/unit
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps

ACQ_RTL := rtl/cba_acq.sv rtl/cba_input.sv rtl/cba_corr.sv rtl/cba_plsdec.sv rtl/cba_frame_table.sv rtl/cba_fsync.sv rtl/cba_fwd.sv
LANEDATA_RTL := rtl/cba_lane.sv rtl/cba_frx.sv rtl/cba_queue.sv rtl/cba_link.sv rtl/cba_ring_node.sv rtl/cba_lane_regs.sv \
  rtl/cba_sync.sv rtl/cba_reset_sync.sv rtl/cba_sram_1024x64.sv $(ACQ_RTL)
HUB_RTL := rtl/cba_desc.sv rtl/cba_merge.sv rtl/cba_fetch.sv rtl/cba_hub_regs.sv rtl/cba_sram_256x64.sv
PACK_RTL := rtl/cba_pack.sv rtl/cba_pack_fifo.sv rtl/cba_pack_buffer.sv rtl/cba_pack_crc.sv rtl/cba_obuf.sv rtl/cba_sram_512x64.sv

# The clock gate's kit model is a latch that Verilator runs in this own model.
GATE_MODEL := rtl/cba_clock_gate.sv scripts/sg13g2_slgcp_1.sv

# Every bench ends with $finish, so a run is judged by what it prints.
.PHONY: unit unit-acq unit-lanedata unit-hub unit-pack unit-lanedata-link-mutants

unit: unit-acq unit-lanedata unit-hub unit-pack

unit-acq:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) -Mdir $(UNIT_BUILD)/acq --top-module acq_tb -GCORR_TERMS=25 -o acq_tb tests/unit/acq_tb.sv $(ACQ_RTL) $(GATE_MODEL) > $(UNIT_BUILD)-acq.log 2>&1 || { tail -30 $(UNIT_BUILD)-acq.log; exit 1; }
	$(UNIT_BUILD)/acq/acq_tb | tee $(UNIT_BUILD)-acq-run.log
	grep -q PASS $(UNIT_BUILD)-acq-run.log && ! grep -Eq 'FAIL|ERROR' $(UNIT_BUILD)-acq-run.log

unit-lanedata:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) -Mdir $(UNIT_BUILD)/lanedata --top-module lanedata_tb -o lanedata_tb tests/unit/lanedata_tb.sv $(LANEDATA_RTL) $(GATE_MODEL) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(UNIT_BUILD)-lanedata.log 2>&1 || { tail -30 $(UNIT_BUILD)-lanedata.log; exit 1; }
	$(UNIT_BUILD)/lanedata/lanedata_tb | tee $(UNIT_BUILD)-lanedata-run.log
	grep -q PASS $(UNIT_BUILD)-lanedata-run.log && ! grep -Eq 'FAIL|ERROR' $(UNIT_BUILD)-lanedata-run.log

# The link edge check must fail on a lane that shows the counter a cycle early (cba_frx) or late
# (cba_link). Each copy is patched in the build folder and the bench must report FAIL on link_out.
LINK_FILE_early := cba_frx
LINK_SED_early := -e 's/assign counter_valid = counter_taken;/assign counter_valid = move \& descriptor[descriptor_head][32];/' \
  -e 's/assign counter = dsc_counter;/assign counter = descriptor[descriptor_head][31:10];/'
LINK_FILE_late := cba_link
LINK_SED_late := -e "s/^  logic        has_counter;/&\n  logic        counter_late;\n  logic [21:0] counter_late_value;/" \
  -e "s/^      has_counter <= 1'b0;/&\n      counter_late <= 1'b0;\n      counter_late_value <= '0;/" \
  -e "s/^      if (counter_valid) begin/      counter_late <= counter_valid;\n      counter_late_value <= counter;\n      if (counter_late) begin/" \
  -e "s/own_counter <= counter;/own_counter <= counter_late_value;/"

unit-lanedata-link-mutants: unit-lanedata-link-early unit-lanedata-link-late

unit-lanedata-link-%:
	mkdir -p $(UNIT_BUILD)/link-$*
	sed $(LINK_SED_$*) rtl/$(LINK_FILE_$*).sv > $(UNIT_BUILD)/link-$*/$(LINK_FILE_$*).sv
	! cmp -s rtl/$(LINK_FILE_$*).sv $(UNIT_BUILD)/link-$*/$(LINK_FILE_$*).sv
	$(UNIT_VERILATOR) -Mdir $(UNIT_BUILD)/link-$*/obj --top-module lanedata_tb -o lanedata_tb tests/unit/lanedata_tb.sv \
	  $(UNIT_BUILD)/link-$*/$(LINK_FILE_$*).sv $(filter-out rtl/$(LINK_FILE_$*).sv,$(LANEDATA_RTL)) $(GATE_MODEL) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(UNIT_BUILD)/link-$*/build.log 2>&1 || { tail -30 $(UNIT_BUILD)/link-$*/build.log; exit 1; }
	$(UNIT_BUILD)/link-$*/obj/lanedata_tb | tee $(UNIT_BUILD)/link-$*/run.log
	grep -q 'BENCH FAIL' $(UNIT_BUILD)/link-$*/run.log && grep -q 'ERROR.*link_out\[22:0\]' $(UNIT_BUILD)/link-$*/run.log

unit-hub:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) -Mdir $(UNIT_BUILD)/hub --top-module hub_tb -o hub_tb tests/unit/hub_tb.sv $(HUB_RTL) $(GATE_MODEL) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(UNIT_BUILD)-hub.log 2>&1 || { tail -30 $(UNIT_BUILD)-hub.log; exit 1; }
	$(UNIT_BUILD)/hub/hub_tb | tee $(UNIT_BUILD)-hub-run.log
	grep -q PASS $(UNIT_BUILD)-hub-run.log && ! grep -Eq 'FAIL|ERROR' $(UNIT_BUILD)-hub-run.log

unit-pack:
	mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) -Mdir $(UNIT_BUILD)/pack --top-module pack_tb -o pack_tb tests/unit/pack_tb.sv $(PACK_RTL) $(GATE_MODEL) \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $(UNIT_BUILD)-pack.log 2>&1 || { tail -30 $(UNIT_BUILD)-pack.log; exit 1; }
	$(UNIT_BUILD)/pack/pack_tb | tee $(UNIT_BUILD)-pack-run.log
	grep -q PASS $(UNIT_BUILD)-pack-run.log && ! grep -Eq 'FAIL|ERROR' $(UNIT_BUILD)-pack-run.log
