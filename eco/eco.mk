# REPEATER ECO OF THE RELEASED TOP
# On the released top's final database, which the flow above rebuilds from its own
# scripts. The ECO's views, databases and reports are in ECO_BUILD, so the base
# build is never written. Its lane views give every input pin the input slew
# bound as max_transition and their checks as tables over slew.
ECO_BUILD ?= build/cba_top_eco
ECO_START := $(TOP_BUILD)/6_final
ECO_ENV = TMPDIR=/tmp TOP_BUILD=$(ECO_BUILD) TOP_SDC=$(TOP_SDC) LANE_ODB=$(LANE_ODB) TOP_RTL="$(TOP_RTL)"
ECO_OPENROAD = openroad -no_init -no_splash -exit -threads 4
ECO_CORNERS := slow typ fast
ECO_VIEWS := $(ECO_BUILD)/lane/cba_lane.lef $(foreach view,$(ECO_CORNERS),$(ECO_BUILD)/lane/cba_lane_$(view).lib)
ECO_SETUP := $(TOP_ECO_SETUP) flow/top/held.tcl eco/config.tcl

.PHONY: eco eco-plan eco-views eco-slew-bound eco-repeat eco-final eco-gds eco-view-check eco-views-probe eco-picture eco-clean

eco: eco-views eco-repeat eco-final eco-gds
eco-views: $(ECO_VIEWS)
eco-repeat: $(ECO_BUILD)/9_repeat.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

define eco_stamp
$(ECO_BUILD)/stamps/$(1): $(2) top-force
	@mkdir -p $$(@D) $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/lane
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

eco_run = $(ECO_ENV) $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(2).log; exit 1; }

# LANE VIEWS
# The abstract is the flow's own. The Liberty views are written from the same lane
# database and parasitics, one corner a session.
$(ECO_BUILD)/lane/cba_lane.lef: $(TOP_BUILD)/lane/cba_lane.lef
	mkdir -p $(@D)
	cp $< $@

$(foreach view,$(ECO_CORNERS),$(eval $(call eco_stamp,view_$(view),$(TOP_SETUP) eco/lane_views.tcl eco/config.tcl eco/slew_model.tcl flow/top/lane_view.sdc $(LANE_ODB) $(TOP_BUILD)/lane/cba_lane_$(view).lib,$(view))))
$(ECO_BUILD)/lane/cba_lane_%.lib: $(ECO_BUILD)/stamps/view_%
	$(call eco_run,ECO_VIEW=$* ECO_VIEWS=$(ECO_BUILD)/lane LANE_SPEF=$(TOP_BUILD)/lane/cba_lane $(ECO_OPENROAD) eco/lane_views.tcl,view_$*)

# INPUT SLEW BOUND
# The lane's input slack against the slew at its pins, for the plan's derivation.
eco-slew-bound: $(LANE_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	for corner in slow fast; do \
	  $(call eco_run,ECO_CORNER=$$corner ECO_REPORT=$(ECO_BUILD)/reports/input_slew_bound_$$corner.txt LANE_SPEF=$(LANE_BUILD)/6_final \
	    $(ECO_OPENROAD) eco/input_slew_bound.tcl,input_slew_bound_$$corner); \
	done
	cat $(ECO_BUILD)/reports/input_slew_bound_slow.txt $(ECO_BUILD)/reports/input_slew_bound_fast.txt

# REPEATERS AND HOLD
# The repeater round replaces the repair's buffers on every lane input over the
# plan's slew, and routes what it changed with the clock nets held. The flow's ECO
# round then repairs hold at the three corners, with both test controls free for
# the shift mode's paths, and any slew over the lane views' bound. The stage fails
# on a negative slack or an electrical miss in either mode, a lane input over its
# bound at any corner, a router marker, an antenna, a short against a clock net, a
# moved or opened held net, or a tap that moved against the released top.
eco_pin_slews = $(call eco_run,ECO_CORNER=$(2) ECO_DB=$(1) ECO_REPORT=$(ECO_BUILD)/reports/$(notdir $(1))_pin_slews_$(2).txt $(3) \
  $(ECO_OPENROAD) eco/pin_slews.tcl,pin_slews_$(notdir $(1))_$(2))
eco_timing = $(call eco_run,TOP_ECO_STEP=timing TOP_ECO_DB=$(1) TOP_MODE=$(2) TOP_SDC=constraints/cba_top_$(2).sdc $(ECO_OPENROAD) flow/top/eco_extract.tcl,eco_timing_$(1)_$(2))
eco_extract = $(call eco_run,TOP_ECO_STEP=extract TOP_ECO_DB=$(1) $(ECO_OPENROAD) flow/top/eco_extract.tcl,eco_extract_$(1))
eco_taps = $(call eco_run,TOP_CORNER=$(2) TOP_TAPS_ODB=$(ECO_BUILD)/$(1).odb TOP_SPEF=$(ECO_BUILD)/$(1) $(ECO_OPENROAD) flow/top/taps.tcl,taps_$(1)_$(2))

# Router markers in the last report of each route of a round.
ECO_DRC_CHECK = awk '/violation type/ { markers++; print FILENAME ": " $$0 } \
  END { if (markers) { print markers " router markers"; exit 1 } print "no router markers in " ARGC - 1 " reports" }'
eco_last_drc = $$(ls $(ECO_BUILD)/reports/$(1)_drc*.rpt | sort | tail -n 1)

$(eval $(call eco_stamp,repeat,$(ECO_SETUP) eco/repeaters.tcl eco/pin_slews.tcl eco/route_check.tcl eco/short_check.tcl flow/top/eco.tcl flow/top/taps.tcl $(ECO_START).odb $(foreach corner,$(ECO_CORNERS),$(ECO_START)_$(corner).spef) $(TOP_BUILD)/reports/htree_taps_final.txt $(ECO_VIEWS) constraints/cba_top_func.sdc constraints/cba_top_shift.sdc))
$(ECO_BUILD)/9_repeat.odb: $(ECO_BUILD)/stamps/repeat
	rm -f $@ $(ECO_BUILD)/reports/*_drc*.rpt
	for corner in $(ECO_CORNERS); do \
	  $(call eco_pin_slews,$(ECO_START),$$corner,ECO_REPORT_ONLY=1); \
	done
	$(call eco_run,ECO_START=$(ECO_START) ECO_OUT=9_repeat_routed TOP_SDC=constraints/cba_top_func.sdc $(ECO_OPENROAD) eco/repeaters.tcl,9_repeat)
	$(call eco_extract,9_repeat_routed)
	$(call eco_timing,9_repeat_routed,func)
	$(call eco_run,TOP_SDC=constraints/cba_top_func.sdc TOP_ECO_IN=9_repeat_routed TOP_ECO_OUT=9_hold_routed TOP_ECO_TAG=9_hold TOP_ECO_DESIGN_MARGIN=0 \
	  $(ECO_OPENROAD) flow/top/eco.tcl,9_hold)
	$(call eco_extract,9_hold_routed)
	$(call eco_timing,9_hold_routed,func)
	$(call eco_timing,9_hold_routed,shift)
	$(TOP_TIMING_GATE) $(foreach mode,func shift,$(ECO_BUILD)/reports/9_hold_routed_$(mode)_timing.txt)
	$(ECO_DRC_CHECK) $(call eco_last_drc,9_repeat_routed) $(call eco_last_drc,9_hold) > $(ECO_BUILD)/reports/9_repeat_drc_check.txt || { cat $(ECO_BUILD)/reports/9_repeat_drc_check.txt; exit 1; }
	$(call eco_run,ECO_DB=$(ECO_BUILD)/9_hold_routed ECO_REPORT=$(ECO_BUILD)/reports/9_hold_routed_route_check.txt $(ECO_OPENROAD) eco/route_check.tcl,route_check_9_hold_routed)
	$(call eco_run,ECO_DB=$(ECO_BUILD)/9_hold_routed ECO_REPORT=$(ECO_BUILD)/reports/9_hold_routed_shorts.txt $(ECO_OPENROAD) eco/short_check.tcl,short_check_9_hold_routed)
	for corner in $(ECO_CORNERS); do \
	  $(call eco_pin_slews,$(ECO_BUILD)/9_hold_routed,$$corner,); \
	done
	$(call eco_taps,9_hold_routed,slow)
	$(call eco_taps,9_hold_routed,fast)
	grep -h -A40 '^corner ' $(ECO_BUILD)/logs/taps_9_hold_routed_slow.log $(ECO_BUILD)/logs/taps_9_hold_routed_fast.log | grep -v '^\[' > $(ECO_BUILD)/reports/htree_taps_repeat.txt
	$(TOP_TAP_COMPARE) $(TOP_BUILD)/reports/htree_taps_final.txt $(ECO_BUILD)/reports/htree_taps_repeat.txt > $(ECO_BUILD)/reports/htree_taps_repeat_compare.txt || { cat $(ECO_BUILD)/reports/htree_taps_repeat_compare.txt; exit 1; }
	cat $(ECO_BUILD)/reports/9_repeat_routed_summary.txt $(ECO_BUILD)/reports/9_hold_summary.txt \
	  $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/reports/6_final_pin_slews_$(corner).txt $(ECO_BUILD)/reports/9_hold_routed_pin_slews_$(corner).txt) \
	  $(ECO_BUILD)/reports/9_repeat_drc_check.txt $(ECO_BUILD)/reports/9_hold_routed_route_check.txt $(ECO_BUILD)/reports/9_hold_routed_shorts.txt $(ECO_BUILD)/reports/htree_taps_repeat_compare.txt \
	  $(foreach mode,func shift,$(ECO_BUILD)/reports/9_hold_routed_$(mode)_timing.txt) > $(ECO_BUILD)/reports/9_repeat.txt
	mv $(ECO_BUILD)/9_hold_routed.odb $@
	cat $(ECO_BUILD)/reports/9_repeat.txt

# FINAL VIEWS AND GDS
# The flow's own final stage, on the ECO's database and views.
$(eval $(call eco_stamp,final,$(TOP_SETUP) flow/top/final.tcl flow/top/final_timing.tcl flow/top/taps.tcl $(TOP_SDC) constraints/cba_top_shift.sdc $(ECO_BUILD)/9_repeat.odb $(ECO_VIEWS)))
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final_slow.spef &: $(ECO_BUILD)/stamps/final
	$(call eco_run,TOP_ROUTED=9_repeat $(ECO_OPENROAD) flow/top/final.tcl,final)
	for mode in func shift; do for corner in slow typ fast; do \
	  $(call eco_run,TOP_MODE=$$mode TOP_CORNER=$$corner TOP_SDC=constraints/cba_top_$$mode.sdc $(ECO_OPENROAD) flow/top/final_timing.tcl,final_$${mode}_$$corner); \
	done; done
	$(call eco_run,TOP_CORNER=slow TOP_TAPS_ODB=$(ECO_BUILD)/6_final.odb TOP_SPEF=$(ECO_BUILD)/6_final $(ECO_OPENROAD) flow/top/taps.tcl,taps_final_slow)
	$(call eco_run,TOP_CORNER=fast TOP_TAPS_ODB=$(ECO_BUILD)/6_final.odb TOP_SPEF=$(ECO_BUILD)/6_final $(ECO_OPENROAD) flow/top/taps.tcl,taps_final_fast)
	grep -h -A40 '^corner ' $(ECO_BUILD)/logs/taps_final_slow.log $(ECO_BUILD)/logs/taps_final_fast.log | grep -v '^\[' > $(ECO_BUILD)/reports/htree_taps_final.txt

ECO_LEFS = $(filter-out $(TOP_BUILD)/lane/cba_lane.lef,$(TOP_LEFS)) $(ECO_BUILD)/lane/cba_lane.lef
$(eval $(call eco_stamp,gds,flow/stream.py $(ECO_BUILD)/6_final.def $(ECO_LEFS) $(LANE_GDS)))
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/stamps/gds
	$(call eco_run,$(PYTHON_EXE) flow/stream.py $(ECO_BUILD)/6_final.def $@.tmp.gds cba_top $(ECO_LEFS) $(TOP_GDS),gds)
	mv $@.tmp.gds $@

# VIEWS AGAINST THE FLAT RUN
# The top timed with the ECO's lane views, on the netlist and parasitics of the
# flat run, must read no more slack through any lane input than the flat run does.
ECO_SETUP_MIN := 0.1
ECO_VIEW_MARGIN := 0.020
eco-view-check:
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%/*}; corner=$${session#*/}; folder=$(FLAT_OUT)/$${mode}_$$corner; \
	  TMPDIR=/tmp VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEW_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    VIEW_LANE_LIB=$(ECO_BUILD)/lane/cba_lane_CORNER.lib VIEW_OUT=$$folder/view_pin_slacks.tsv \
	    $(CHECKS_STA) eco/view_pin_slacks.tcl > $$folder/view_pin_slacks.log 2>&1 || { tail -n 20 $$folder/view_pin_slacks.log; status=1; continue; }; \
	  echo "$$session:"; \
	  tclsh eco/compare_pin_slacks.tcl $$folder/view_pin_slacks.tsv $$folder/lane_pin_slacks.tsv $(ECO_VIEW_MARGIN) $$folder/view_compare.txt || status=1; \
	done; \
	exit $$status

# VIEWS PROBE
# The released top, unchanged, judged by sign-off's electrical group with the
# ECO's lane views in place of the flow's. The group must read the bound from
# the views' max_transition and fail the lane inputs over it: the target passes
# only on that failure, with a pin over 0.75 ns named in each of its slew items.
# PROBE_VIEWS=build/cba_top/lane, the flow's own views, must make it fail.
ECO_PROBE_OUT := $(SIGNOFF_OUT)/probe-views
PROBE_VIEWS ?= $(ECO_BUILD)/lane
eco-views-probe: $(ECO_VIEWS)
	@mkdir -p $(ECO_BUILD)/probe
	sed -e 's|^views = .*|views = "$(PROBE_VIEWS)"|' signoff/cba_top.toml > $(ECO_BUILD)/probe/cba_top_views_probe.toml
	grep -q '^views = "$(PROBE_VIEWS)"' $(ECO_BUILD)/probe/cba_top_views_probe.toml
	signoff run $(ECO_BUILD)/probe/cba_top_views_probe.toml --only electrical -j 2 --out $(ECO_PROBE_OUT) > $(ECO_BUILD)/probe/probe.log 2>&1; \
	rc=$$?; cat $(ECO_BUILD)/probe/probe.log; \
	[ $$rc = 1 ] || { echo "probe: sign-off did not fail (exit $$rc)"; exit 1; }; \
	grep -q '^FAIL  electrical' $(ECO_BUILD)/probe/probe.log || { echo "probe: the electrical group did not fail"; exit 1; }; \
	items=$$(grep -c 'fail slew/.*pins over; worst u_lane[0-3]/.*(at most 0.75)' $(ECO_BUILD)/probe/probe.log); \
	[ "$$items" = 6 ] || { echo "probe: $$items of 6 slew items name a lane pin over 0.75 ns"; exit 1; }; \
	echo "probe: the electrical group reads the lane views' bound and fails the released top in all 6 sessions"

eco-picture:
	$(MAKE) --no-print-directory top-picture TOP_BUILD=$(ECO_BUILD) PICTURE_OUT=$(ECO_BUILD)/picture
	cp $(ECO_BUILD)/picture/top-routed.png runs/top-eco-routed.png

eco-clean:
	rm -rf $(ECO_BUILD)

# REPEATER PLAN
# The longest runs into the lanes and the routed wires' resistance and
# capacitance come from the released top, the cells from the slow Liberty. The
# plan is written into eco/repeater_plan.rst, which the ECO notes include.
ECO_SRAM_LIBS = $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_CORNER.lib)
eco-plan: $(ECO_START).odb
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	$(call eco_run,RUNS_ODB=$(ECO_START).odb RUNS_REPORT=$(ECO_BUILD)/reports/lane_runs.txt TOP_BUILD=$(TOP_BUILD) $(ECO_OPENROAD) eco/lane_runs.tcl,lane_runs)
	$(call eco_run,WIRE_CORNER=slow WIRE_LIBS="$(ECO_SRAM_LIBS) $(TOP_BUILD)/lane/cba_lane_slow.lib" WIRE_ODB=$(ECO_START).odb WIRE_SPEF=$(ECO_START) \
	  WIRE_REPORT=$(ECO_BUILD)/reports/wire_rc.txt $(ECO_OPENROAD) eco/wire_capacitance.tcl,wire_rc)
	$(PYTHON_EXE) scripts/repeater_plan.py --runs $(ECO_BUILD)/reports/lane_runs.txt --measured $(ECO_BUILD)/reports/wire_rc.txt \
	  --slew-ns $(ECO_PLAN_SLEW) --out eco/repeater_plan.rst
	cat $(ECO_BUILD)/reports/lane_runs.txt $(ECO_BUILD)/reports/wire_rc.txt
ECO_PLAN_SLEW := 0.5
