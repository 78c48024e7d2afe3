# LANE FLOW SETTINGS
LANE_BUILD := build/cba_lane
LANE_RTL ?= rtl/cba_sram_1024x64.sv rtl/cba_clock_gate.sv rtl/cba_sync.sv rtl/cba_reset_sync.sv rtl/cba_input.sv rtl/cba_corr.sv rtl/cba_frame_table.sv rtl/cba_fsync.sv rtl/cba_plsdec.sv rtl/cba_fwd.sv rtl/cba_acq.sv rtl/cba_frx.sv rtl/cba_queue.sv rtl/cba_link.sv rtl/cba_ring_node.sv rtl/cba_lane_regs.sv rtl/cba_lane.sv
CORR_TERMS ?= 25
LANE_SDC := constraints/cba_lane_func.sdc
# With 1 the final views are written from the clock ECO stage's database.
LANE_CLOCK_ECO ?= 1
LANE_FINAL_DB := $(if $(filter 1,$(LANE_CLOCK_ECO)),9_clock,9_eco)
LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_LOGS := $(LANE_BUILD)/logs
LANE_COMMON := $(sort $(wildcard flow/common/*))
LANE_SETUP := flow/lane/config.tcl flow/lane/frame.tcl $(LANE_COMMON)
LANE_ENV := TMPDIR=/tmp LANE_BUILD=$(LANE_BUILD) LANE_SDC=$(LANE_SDC)
LANE_OPENROAD := openroad -no_init -no_splash -exit -threads 4
LANE_FINISH := flow/lane/config_finish.tcl flow/lane/corners.tcl $(LANE_SETUP)
LANE_FINISH_OPENROAD := openroad -no_init -no_splash -exit -threads 5
LANE_FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(LANE_BUILD)/reports/6_final_$(mode)_$(corner)_timing.txt))

.PHONY: lane lane-ci lane-synth lane-floorplan lane-scan lane-macro lane-pdn lane-gpl lane-chains lane-place lane-timing lane-check lane-scan-sim lane-clean lane-force
.PHONY: lane-cts lane-grt lane-route lane-final lane-final-timing lane-picture

lane: lane-timing lane-check lane-final lane-final-timing
lane-ci: lane-timing lane-check
lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-scan: $(LANE_BUILD)/2_scan.odb
lane-macro: $(LANE_BUILD)/3_macro.odb
lane-pdn: $(LANE_BUILD)/4_pdn.odb
lane-gpl: $(LANE_BUILD)/5_gpl.odb
lane-chains: $(LANE_BUILD)/5_scan.odb
lane-place: $(LANE_BUILD)/6_dpl.odb
lane-timing: $(LANE_BUILD)/reports/6_dpl_timing.txt
lane-cts: $(LANE_BUILD)/7_cts.odb
lane-grt: $(LANE_BUILD)/8_grt.odb
lane-route: $(LANE_BUILD)/9_drt.odb
lane-final: $(LANE_BUILD)/6_final.gds
lane-final-timing: $(LANE_FINAL_TIMING)

lane-clean:
	rm -rf $(LANE_BUILD)/stamps $(LANE_BUILD)/logs $(LANE_BUILD)/reports $(LANE_BUILD)/*.odb $(LANE_BUILD)/1_synth.v $(LANE_BUILD)/scan_sim
	rm -f $(LANE_BUILD)/6_final.*

# INPUT STAMPS
# A stage runs again when the content of its inputs changes, not their dates. Each
# stamp holds a hash of the inputs and is only rewritten when that hash moves.
define lane_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.inputs
	@echo '$(2)' >> $@.inputs
	@sha256sum < $@.inputs > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Each stage writes its log, and shows the end of it when the stage fails.
define lane_run
	@mkdir -p $(LANE_LOGS) $(LANE_BUILD)/reports
	@echo "lane: $(2)"
	@$(1) > $(LANE_LOGS)/$(2).log 2>&1 || { tail -n 40 $(LANE_LOGS)/$(2).log; exit 1; }
endef

lane-force:

# SYNTHESIS
$(LANE_STAMPS)/1_synth: lane-force
	$(call lane_stamp,$(LANE_RTL) flow/lane/synth.tcl flow/lane/config.tcl $(LANE_COMMON),CORR_TERMS=$(CORR_TERMS) RTL=$(LANE_RTL))

$(LANE_BUILD)/1_synth.v: $(LANE_STAMPS)/1_synth
	$(call lane_run,$(LANE_ENV) CORR_TERMS=$(CORR_TERMS) LANE_RTL="$(LANE_RTL)" yosys -c flow/lane/synth.tcl,1_synth)

# FLOORPLAN
$(LANE_STAMPS)/2_floorplan: $(LANE_BUILD)/1_synth.v lane-force
	$(call lane_stamp,$< flow/lane/floorplan.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_STAMPS)/2_floorplan
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/floorplan.tcl,2_floorplan)

# SCAN FLOPS
$(LANE_STAMPS)/2_scan: $(LANE_BUILD)/2_floorplan.odb lane-force
	$(call lane_stamp,$< flow/lane/scan_replace.tcl flow/lane/scan.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/2_scan.odb: $(LANE_STAMPS)/2_scan
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/scan_replace.tcl,2_scan)

# MACROS
$(LANE_STAMPS)/3_macro: $(LANE_BUILD)/2_scan.odb lane-force
	$(call lane_stamp,$< flow/lane/macro.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/3_macro.odb: $(LANE_STAMPS)/3_macro
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/macro.tcl,3_macro)

# POWER GRID
$(LANE_STAMPS)/4_pdn: $(LANE_BUILD)/3_macro.odb lane-force
	$(call lane_stamp,$< flow/lane/pdn.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/4_pdn.odb: $(LANE_STAMPS)/4_pdn
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/pdn.tcl,4_pdn)

# GLOBAL PLACEMENT
$(LANE_STAMPS)/5_gpl: $(LANE_BUILD)/4_pdn.odb lane-force
	$(call lane_stamp,$< flow/lane/global_place.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/5_gpl.odb: $(LANE_STAMPS)/5_gpl
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/global_place.tcl,5_gpl)

# SCAN CHAINS
$(LANE_STAMPS)/5_scan: $(LANE_BUILD)/5_gpl.odb lane-force
	$(call lane_stamp,$< flow/lane/scan_stitch.tcl flow/lane/scan.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/5_scan.odb: $(LANE_STAMPS)/5_scan
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/scan_stitch.tcl,5_scan)

# DETAILED PLACEMENT
$(LANE_STAMPS)/6_dpl: $(LANE_BUILD)/5_scan.odb lane-force
	$(call lane_stamp,$< flow/lane/detail_place.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/6_dpl.odb: $(LANE_STAMPS)/6_dpl
	$(call lane_run,$(LANE_ENV) $(LANE_OPENROAD) flow/lane/detail_place.tcl,6_dpl)

# TIMING AT PLACEMENT
$(LANE_STAMPS)/6_dpl_timing: $(LANE_BUILD)/6_dpl.odb lane-force
	$(call lane_stamp,$< flow/lane/timing.tcl $(LANE_SETUP) $(LANE_SDC))

$(LANE_BUILD)/reports/6_dpl_timing.txt: $(LANE_STAMPS)/6_dpl_timing
	$(call lane_run,$(LANE_ENV) LANE_STAGE=6_dpl $(LANE_OPENROAD) flow/lane/timing.tcl,6_dpl_timing)

# CLOCK TREE
$(LANE_STAMPS)/7_cts: $(LANE_BUILD)/6_dpl.odb lane-force
	$(call lane_stamp,$< flow/lane/cts.tcl $(LANE_FINISH) $(LANE_SDC))

$(LANE_BUILD)/7_cts.odb: $(LANE_STAMPS)/7_cts
	$(call lane_run,$(LANE_ENV) $(LANE_FINISH_OPENROAD) flow/lane/cts.tcl,7_cts)

# GLOBAL ROUTE
$(LANE_STAMPS)/8_grt: $(LANE_BUILD)/7_cts.odb lane-force
	$(call lane_stamp,$< flow/lane/global_route.tcl $(LANE_FINISH) $(LANE_SDC))

$(LANE_BUILD)/8_grt.odb: $(LANE_STAMPS)/8_grt
	$(call lane_run,$(LANE_ENV) $(LANE_FINISH_OPENROAD) flow/lane/global_route.tcl,8_grt)

# DETAILED ROUTE
$(LANE_STAMPS)/9_drt: $(LANE_BUILD)/8_grt.odb lane-force
	$(call lane_stamp,$< flow/lane/detail_route.tcl $(LANE_FINISH) $(LANE_SDC))

$(LANE_BUILD)/9_drt.odb: $(LANE_STAMPS)/9_drt
	$(call lane_run,$(LANE_ENV) $(LANE_FINISH_OPENROAD) flow/lane/detail_route.tcl,9_drt)

# FINAL VIEWS
# The database, netlist and DEF come from one session. The GDS is streamed from
# that DEF with the kit's layer map.
LANE_FINAL := $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/6_final.v $(LANE_BUILD)/6_final.def

$(LANE_STAMPS)/10_final: $(LANE_BUILD)/$(LANE_FINAL_DB).odb lane-force
	$(call lane_stamp,$< flow/lane/final.tcl $(LANE_FINISH))

$(LANE_FINAL) &: $(LANE_STAMPS)/10_final
	$(call lane_run,$(LANE_ENV) LANE_FINAL_DB=$(LANE_FINAL_DB) $(LANE_FINISH_OPENROAD) flow/lane/final.tcl,10_final)

# Extracted timing of the final database, one session for each mode and corner.

$(LANE_STAMPS)/10_timing: $(LANE_BUILD)/6_final.odb lane-force
	$(call lane_stamp,$< flow/lane/final_timing.tcl constraints/cba_lane_func.sdc constraints/cba_lane_shift.sdc $(LANE_FINISH))

$(LANE_FINAL_TIMING) &: $(LANE_STAMPS)/10_timing
	@echo "lane: 10_timing"
	@for mode in func shift; do for corner in slow typ fast; do \
	  $(LANE_ENV) LANE_SDC=constraints/cba_lane_$$mode.sdc LANE_MODE=$$mode LANE_CORNER=$$corner $(LANE_OPENROAD) flow/lane/final_timing.tcl \
	    > $(LANE_LOGS)/10_timing_$${mode}_$$corner.log 2>&1 || { tail -n 40 $(LANE_LOGS)/10_timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(LANE_BUILD)/reports/6_final_*_timing.txt

# The cells and SRAMs come in from the kit's GDS.
LANE_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
LANE_CELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds

$(LANE_STAMPS)/10_stream: $(LANE_BUILD)/6_final.def lane-force
	$(call lane_stamp,$< flow/stream.py $(LANE_LEFS))

$(LANE_BUILD)/6_final.gds: $(LANE_STAMPS)/10_stream
	$(call lane_run,$(PYTHON_EXE) flow/stream.py $(LANE_BUILD)/6_final.def $@.tmp.gds cba_lane $(LANE_LEFS) $(LANE_CELL_GDS),10_stream)
	@mv $@.tmp.gds $@

# FLOORPLAN CHECK
lane-check: $(LANE_BUILD)/6_dpl.odb
	$(LANE_ENV) CHECK_ODB=$< $(LANE_OPENROAD) scripts/check_floorplan_lane.tcl

# SCAN SHIFT SIMULATION
# The simulation itself lives in scripts/scan.mk and takes the newest database.
lane-scan-sim: scan-sim-lane

# PICTURE
# Drawn from the final database as it stands, without a prerequisite that could
# start a stage.
PICTURE_OUT ?= runs
LANE_PICTURE_WORK ?= $(LANE_BUILD)/picture
lane-picture:
	@mkdir -p $(LANE_PICTURE_WORK)
	PICTURE_ODB=$(LANE_BUILD)/6_final.odb PICTURE_GEOMETRY=$(LANE_PICTURE_WORK)/geometry.txt PICTURE_LEVEL=lane \
	  openroad -no_init -no_splash -exit -threads 2 scripts/layout_geometry.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(LANE_PICTURE_WORK)/geometry.txt $(PICTURE_OUT)/lane-routed.png 900
