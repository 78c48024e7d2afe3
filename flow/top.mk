TOP_BUILD ?= build/cba_top
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC ?= constraints/cba_top_func.sdc
LANE_ODB ?= build/cba_lane/6_final.odb
THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

TOP_ENV = TMPDIR=/tmp TOP_BUILD=$(TOP_BUILD) TOP_SDC=$(TOP_SDC) LANE_ODB=$(LANE_ODB) TOP_RTL="$(TOP_RTL)"
TOP_SETUP = flow/common/openroad.tcl flow/common/platform.tcl flow/common/cells.tcl flow/common/parasitics.tcl flow/top/config.tcl flow/top/load.tcl
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads 4
TOP_VIEWS = $(TOP_BUILD)/lane/cba_lane.lef $(TOP_BUILD)/lane/cba_lane_slow.lib
TOP_CORNER_VIEWS = $(TOP_VIEWS) $(TOP_BUILD)/lane/cba_lane_fast.lib

.PHONY: top top-abstract top-synth top-floorplan top-scan top-macro top-pdn top-gpl top-chains top-place top-check top-htree top-repair top-route top-eco top-clock-eco top-final top-gds top-picture early-top top-clean top-force

top: top-abstract top-place top-check top-htree top-gds
top-abstract: $(TOP_VIEWS) $(TOP_BUILD)/lane/cba_lane_typ.lib $(TOP_BUILD)/lane/cba_lane_fast.lib
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-scan: $(TOP_BUILD)/2_scan.odb
top-macro: $(TOP_BUILD)/3_macro.odb
top-pdn: $(TOP_BUILD)/4_pdn.odb
top-gpl: $(TOP_BUILD)/5_gpl.odb
top-chains: $(TOP_BUILD)/5_scan.odb
top-place: $(TOP_BUILD)/reports/6_dpl_timing.txt
top-check: $(TOP_BUILD)/reports/check_floorplan.txt
top-htree: $(TOP_BUILD)/reports/htree_taps.txt
top-repair: $(TOP_BUILD)/7_shift.odb
top-route: $(TOP_BUILD)/9_route.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# STAGE STAMPS
# A stamp holds the hashes of a stage's inputs and settings. It is rewritten only
# when they change, so a stage reruns on new content and never on a touched file.
define top_stamp
$(TOP_BUILD)/stamps/$(1): $(2) top-force
	@mkdir -p $$(@D) $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/lane
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

top-force:

# Runs one stage with its log, and shows the log's end when the stage fails.
top_run = $(TOP_ENV) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

# LANE VIEWS
# One session for each corner. The slow one writes the abstract as well.
$(foreach view,slow typ fast,$(eval $(call top_stamp,view_$(view),$(TOP_SETUP) flow/top/lane_abstract.tcl flow/top/lane_view.sdc $(LANE_ODB),$(view))))
$(TOP_VIEWS) &: $(TOP_BUILD)/stamps/view_slow
	$(call top_run,TOP_VIEW=slow $(TOP_OPENROAD) flow/top/lane_abstract.tcl,view_slow)
$(TOP_BUILD)/lane/cba_lane_%.lib: $(TOP_BUILD)/stamps/view_%
	$(call top_run,TOP_VIEW=$* $(TOP_OPENROAD) flow/top/lane_abstract.tcl,view_$*)

# SYNTHESIS
$(eval $(call top_stamp,synth,flow/top/synth.tcl flow/common/platform.tcl flow/common/cells.tcl flow/common/abc_delay.script $(TOP_RTL)))
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	$(call top_run,yosys -c flow/top/synth.tcl,synth)

# FLOORPLAN
$(eval $(call top_stamp,floorplan,$(TOP_SETUP) flow/top/floorplan.tcl $(TOP_SDC) $(TOP_BUILD)/1_synth.v $(TOP_VIEWS)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_run,$(TOP_OPENROAD) flow/top/floorplan.tcl,floorplan)

# SCAN FLOPS
$(eval $(call top_stamp,scan,$(TOP_SETUP) flow/top/scan_replace.tcl flow/lane/scan.tcl $(TOP_SDC) $(TOP_BUILD)/2_floorplan.odb $(TOP_VIEWS)))
$(TOP_BUILD)/2_scan.odb: $(TOP_BUILD)/stamps/scan
	$(call top_run,$(TOP_OPENROAD) flow/top/scan_replace.tcl,scan)

# KEEP-OUTS AND ROWS
$(eval $(call top_stamp,macro,$(TOP_SETUP) flow/top/macro.tcl $(TOP_SDC) $(TOP_BUILD)/2_scan.odb $(TOP_VIEWS)))
$(TOP_BUILD)/3_macro.odb: $(TOP_BUILD)/stamps/macro
	$(call top_run,$(TOP_OPENROAD) flow/top/macro.tcl,macro)

# POWER GRID
$(eval $(call top_stamp,pdn,$(TOP_SETUP) flow/top/pdn.tcl $(TOP_SDC) $(TOP_BUILD)/3_macro.odb $(TOP_VIEWS)))
$(TOP_BUILD)/4_pdn.odb: $(TOP_BUILD)/stamps/pdn
	$(call top_run,$(TOP_OPENROAD) flow/top/pdn.tcl,pdn)

# GLOBAL PLACEMENT
$(eval $(call top_stamp,gpl,$(TOP_SETUP) flow/top/global_place.tcl $(TOP_SDC) $(TOP_BUILD)/4_pdn.odb $(TOP_VIEWS)))
$(TOP_BUILD)/5_gpl.odb: $(TOP_BUILD)/stamps/gpl
	$(call top_run,$(TOP_OPENROAD) flow/top/global_place.tcl,gpl)
	@if grep -q -E 'GPL-(1010|0324)' $(TOP_BUILD)/logs/gpl.log; then echo "global placement did not converge"; rm -f $@; exit 1; fi

# SCAN CHAINS
$(eval $(call top_stamp,chains,$(TOP_SETUP) flow/top/scan_stitch.tcl flow/lane/scan.tcl $(TOP_SDC) $(TOP_BUILD)/5_gpl.odb $(TOP_VIEWS)))
$(TOP_BUILD)/5_scan.odb: $(TOP_BUILD)/stamps/chains
	$(call top_run,$(TOP_OPENROAD) flow/top/scan_stitch.tcl,chains)

# DETAILED PLACEMENT
$(eval $(call top_stamp,dpl,$(TOP_SETUP) flow/top/detail_place.tcl $(TOP_SDC) $(TOP_BUILD)/5_scan.odb $(TOP_VIEWS)))
$(TOP_BUILD)/6_dpl.odb: $(TOP_BUILD)/stamps/dpl
	$(call top_run,$(TOP_OPENROAD) flow/top/detail_place.tcl,dpl)

# PLACED TIMING
$(eval $(call top_stamp,timing,$(TOP_SETUP) flow/top/timing.tcl $(TOP_SDC) $(TOP_BUILD)/6_dpl.odb $(TOP_VIEWS)))
$(TOP_BUILD)/reports/6_dpl_timing.txt: $(TOP_BUILD)/stamps/timing
	$(call top_run,$(TOP_OPENROAD) flow/top/timing.tcl,timing)

# FLOORPLAN CHECK
$(eval $(call top_stamp,check,$(TOP_SETUP) scripts/check_floorplan_top.tcl $(TOP_BUILD)/6_dpl.odb $(TOP_VIEWS)))
$(TOP_BUILD)/reports/check_floorplan.txt: $(TOP_BUILD)/stamps/check
	$(TOP_ENV) TOP_ODB=$(TOP_BUILD)/6_dpl.odb TOP_REPORT=$@.tmp $(TOP_OPENROAD) scripts/check_floorplan_top.tcl
	mv $@.tmp $@

# CLOCK TREE
$(eval $(call top_stamp,htree,$(TOP_SETUP) flow/top/htree.tcl flow/top/balance.tcl $(TOP_SDC) $(TOP_BUILD)/6_dpl.odb $(TOP_VIEWS)))
$(TOP_BUILD)/7_htree.odb: $(TOP_BUILD)/stamps/htree
	$(call top_run,$(TOP_OPENROAD) flow/top/htree.tcl,htree)

# Tap arrivals at the slow and the fast corner, each in a session of its own.
TOP_TAPS = $(TOP_OPENROAD) flow/top/taps.tcl
$(eval $(call top_stamp,taps,$(TOP_SETUP) flow/top/taps.tcl $(TOP_SDC) $(TOP_BUILD)/7_htree.odb $(TOP_VIEWS) $(TOP_BUILD)/lane/cba_lane_fast.lib))
$(TOP_BUILD)/reports/htree_taps.txt: $(TOP_BUILD)/stamps/taps
	$(call top_run,TOP_CORNER=slow TOP_TAPS_ODB=$(TOP_BUILD)/7_htree.odb $(TOP_TAPS),taps_slow)
	$(call top_run,TOP_CORNER=fast TOP_TAPS_ODB=$(TOP_BUILD)/7_htree.odb $(TOP_TAPS),taps_fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_slow.log $(TOP_BUILD)/logs/taps_fast.log | grep -v '^\[' > $@.tmp
	mv $@.tmp $@
	cat $@

# REPAIR AFTER THE TREE
$(eval $(call top_stamp,repair,$(TOP_SETUP) flow/top/tree_repair.tcl $(TOP_SDC) $(TOP_BUILD)/7_htree.odb $(TOP_CORNER_VIEWS)))
$(TOP_BUILD)/7_repair.odb: $(TOP_BUILD)/stamps/repair
	$(call top_run,TOP_MODE=func $(TOP_OPENROAD) flow/top/tree_repair.tcl,repair)

$(eval $(call top_stamp,shift,$(TOP_SETUP) flow/top/tree_repair.tcl constraints/cba_top_shift.sdc $(TOP_BUILD)/7_repair.odb $(TOP_VIEWS)))
$(TOP_BUILD)/7_shift.odb: $(TOP_BUILD)/stamps/shift
	$(call top_run,TOP_MODE=shift TOP_SDC=constraints/cba_top_shift.sdc $(TOP_OPENROAD) flow/top/tree_repair.tcl,shift)

# GLOBAL ROUTE
$(eval $(call top_stamp,grt,$(TOP_SETUP) flow/top/global_route.tcl flow/top/balance.tcl $(TOP_SDC) $(TOP_BUILD)/7_shift.odb $(TOP_CORNER_VIEWS) $(TOP_BUILD)/lane/cba_lane_typ.lib))
$(TOP_BUILD)/8_grt.odb: $(TOP_BUILD)/stamps/grt
	$(call top_run,$(TOP_OPENROAD) flow/top/global_route.tcl,grt)

# FILL
$(eval $(call top_stamp,fill,$(TOP_SETUP) flow/top/fill.tcl $(TOP_BUILD)/8_grt.odb $(TOP_VIEWS)))
$(TOP_BUILD)/8_fill.odb: $(TOP_BUILD)/stamps/fill
	$(call top_run,$(TOP_OPENROAD) flow/top/fill.tcl,fill)

# DETAILED ROUTE
# The H-tree is routed in a session of its own, and the other nets in a second
# one that blocks the free tracks beside the tree before it routes.
$(eval $(call top_stamp,tree,$(TOP_SETUP) flow/top/tree_route.tcl flow/lane/eco_common.tcl $(TOP_BUILD)/8_fill.odb $(TOP_VIEWS)))
$(TOP_BUILD)/9_tree.odb: $(TOP_BUILD)/stamps/tree
	$(call top_run,openroad -no_init -no_splash -exit -threads 5 flow/top/tree_route.tcl,tree)

$(eval $(call top_stamp,route,$(TOP_SETUP) flow/top/detail_route.tcl flow/top/held.tcl flow/lane/eco_common.tcl $(TOP_BUILD)/9_tree.odb $(TOP_VIEWS)))
$(TOP_BUILD)/9_route.odb: $(TOP_BUILD)/stamps/route
	$(call top_run,openroad -no_init -no_splash -exit -threads 5 flow/top/detail_route.tcl,route)

# DIODE NAMES AND EXTRACTION
$(eval $(call top_stamp,named,$(TOP_SETUP) flow/top/eco_extract.tcl flow/lane/eco_common.tcl $(TOP_BUILD)/9_route.odb $(TOP_VIEWS)))
$(TOP_BUILD)/9_named.odb: $(TOP_BUILD)/stamps/named
	$(call top_run,$(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract)

# ECO
# The ECO rounds on the named database and the clock ECO after them are in
# flow/eco.mk.
top-clock-eco: $(TOP_BUILD)/9_clock.odb

# FINAL VIEWS
# From the last balance round's database. TOP_ROUTED=9_clock takes the clock
# ECO's result, TOP_ROUTED=9_eco the ECO rounds' and TOP_ROUTED=9_named the
# database before the ECO.
TOP_ROUTED ?= 9_balance
$(eval $(call top_stamp,final,$(TOP_SETUP) flow/top/final.tcl flow/top/final_timing.tcl flow/top/taps.tcl $(TOP_SDC) constraints/cba_top_shift.sdc $(TOP_BUILD)/$(TOP_ROUTED).odb $(TOP_CORNER_VIEWS) $(TOP_BUILD)/lane/cba_lane_typ.lib))
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final_slow.spef &: $(TOP_BUILD)/stamps/final
	$(call top_run,TOP_ROUTED=$(TOP_ROUTED) $(TOP_OPENROAD) flow/top/final.tcl,final)
	for mode in func shift; do for corner in slow typ fast; do \
	  $(call top_run,TOP_MODE=$$mode TOP_CORNER=$$corner TOP_SDC=constraints/cba_top_$$mode.sdc $(TOP_OPENROAD) flow/top/final_timing.tcl,final_$${mode}_$$corner); \
	done; done
	$(call top_run,TOP_CORNER=slow TOP_TAPS_ODB=$(TOP_BUILD)/6_final.odb TOP_SPEF=$(TOP_BUILD)/6_final $(TOP_TAPS),taps_final_slow)
	$(call top_run,TOP_CORNER=fast TOP_TAPS_ODB=$(TOP_BUILD)/6_final.odb TOP_SPEF=$(TOP_BUILD)/6_final $(TOP_TAPS),taps_final_fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_final_slow.log $(TOP_BUILD)/logs/taps_final_fast.log | grep -v '^\[' > $(TOP_BUILD)/reports/htree_taps_final.txt

# GDS
# The lanes come in from their own GDS, the SRAMs and cells from the kit's.
TOP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef) \
  $(TOP_BUILD)/lane/cba_lane.lef
TOP_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds) \
  $(LANE_GDS)
LANE_GDS ?= build/cba_lane/6_final.gds
$(eval $(call top_stamp,gds,flow/stream.py $(TOP_BUILD)/6_final.def $(TOP_LEFS) $(LANE_GDS)))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/gds
	$(call top_run,$(PYTHON_EXE) flow/stream.py $(TOP_BUILD)/6_final.def $@.tmp.gds cba_top $(TOP_LEFS) $(TOP_GDS),gds)
	mv $@.tmp.gds $@

# PICTURE
# Drawn from the final database as it stands. The rule has no prerequisite, so that
# asking for a picture never starts a stage of the flow.
PICTURE_OUT ?= runs
TOP_PICTURE_WORK ?= $(TOP_BUILD)/picture
top-picture:
	@mkdir -p $(TOP_PICTURE_WORK)
	PICTURE_ODB=$(TOP_BUILD)/6_final.odb PICTURE_GEOMETRY=$(TOP_PICTURE_WORK)/geometry.txt PICTURE_LEVEL=top \
	  openroad -no_init -no_splash -exit -threads 2 scripts/layout_geometry.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_PICTURE_WORK)/geometry.txt $(PICTURE_OUT)/top-routed.png 900


# EARLY SIGN-OFF
early-top: $(TOP_BUILD)/6_dpl.odb top-abstract
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-early --early $(TOP_BUILD)/6_dpl.odb

top-clean:
	rm -rf $(TOP_BUILD)
