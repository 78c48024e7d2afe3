# ECO STAGES
# Timing and electrical repair on the routed and extracted database of each level,
# with every clock net held as routed. A stage writes 9_eco.odb only once the
# held nets are whole and, at the top, the tap arrivals are those of the database
# before it.
.PHONY: lane-eco top-eco-before

ECO_COMMON := flow/lane/eco_common.tcl

# LANE ECO
lane-eco: $(LANE_BUILD)/9_eco.odb

LANE_ECO_SETUP := $(ECO_COMMON) $(LANE_FINISH)
LANE_ECO_ENV := TMPDIR=/tmp LANE_BUILD=$(LANE_BUILD)
lane_eco_timing = $(call lane_run,$(LANE_ECO_ENV) LANE_ECO_DB=$(1) LANE_MODE=$(2) LANE_SDC=constraints/cba_lane_$(2).sdc $(LANE_OPENROAD) flow/lane/eco_timing.tcl,eco_timing_$(1)_$(2))

# Extraction and timing of the routed lane, in both modes.
$(LANE_STAMPS)/9_drt_extracted: $(LANE_BUILD)/9_drt.odb lane-force
	$(call lane_stamp,$< flow/lane/eco_extract.tcl flow/lane/eco_timing.tcl $(LANE_ECO_SETUP) constraints/cba_lane_func.sdc constraints/cba_lane_shift.sdc)

$(LANE_BUILD)/reports/9_drt_shift_timing.txt: $(LANE_STAMPS)/9_drt_extracted
	$(call lane_run,$(LANE_ECO_ENV) LANE_ECO_DB=9_drt $(LANE_OPENROAD) flow/lane/eco_extract.tcl,eco_extract_9_drt)
	$(call lane_eco_timing,9_drt,func)
	$(call lane_eco_timing,9_drt,shift)

# Repair and route, then extraction and timing of the result.
$(LANE_STAMPS)/9_eco: $(LANE_BUILD)/reports/9_drt_shift_timing.txt lane-force
	$(call lane_stamp,$(LANE_BUILD)/9_drt.odb flow/lane/eco.tcl flow/lane/eco_extract.tcl flow/lane/eco_timing.tcl $(LANE_ECO_SETUP) constraints/cba_lane_func.sdc constraints/cba_lane_shift.sdc)

$(LANE_BUILD)/9_eco.odb: $(LANE_STAMPS)/9_eco
	@rm -f $@
	$(call lane_run,$(LANE_ECO_ENV) LANE_SDC=constraints/cba_lane_func.sdc $(LANE_OPENROAD) flow/lane/eco.tcl,9_eco)
	$(call lane_run,$(LANE_ECO_ENV) LANE_ECO_DB=9_eco_routed $(LANE_OPENROAD) flow/lane/eco_extract.tcl,eco_extract_9_eco)
	$(call lane_eco_timing,9_eco_routed,func)
	$(call lane_eco_timing,9_eco_routed,shift)
	cat $(LANE_BUILD)/reports/9_eco_summary.txt $(foreach db,9_drt 9_eco_routed,$(foreach mode,func shift,$(LANE_BUILD)/reports/$(db)_$(mode)_timing.txt)) > $(LANE_BUILD)/reports/9_eco.txt
	mv $(LANE_BUILD)/9_eco_routed.odb $@
	cat $(LANE_BUILD)/reports/9_eco.txt

# TOP ECO
TOP_ECO_SETUP = $(TOP_SETUP) $(ECO_COMMON) flow/top/eco_extract.tcl
TOP_ECO_VIEWS = $(TOP_CORNER_VIEWS) $(TOP_BUILD)/lane/cba_lane_typ.lib
top_eco_timing = $(call top_run,TOP_ECO_STEP=timing TOP_ECO_DB=$(1) TOP_MODE=$(2) TOP_SDC=constraints/cba_top_$(2).sdc $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_timing_$(1)_$(2))
# A round repairs a routed database on its extracted parasitics, routes what it
# changed with the clock nets held, and extracts the result. The second round
# repairs what the first one's new nets cost once routed: on the release top the
# first round's fanout repair read 0.24 ns of setup slack on estimates, and its
# buffer's routed net left the packer path 10 ps short. Later rounds' design
# repair has no margin: it mends only outright slew and capacitance misses. The
# repair reads no wire on the nets that it makes (EST-0027, the routed nets have
# extracted parasitics and the new ones none), so each round's long-wire buffers
# can miss the capacitance limit once routed; the third round mends what the
# second one left. The fourth puts a buffer beside each macro output that is
# still over its capacitance limit, which the design repair does not mend.
top_eco_round = $(call top_run,TOP_SDC=constraints/cba_top_func.sdc TOP_ECO_IN=$(1) TOP_ECO_OUT=$(2) TOP_ECO_TAG=$(3) TOP_ECO_DESIGN_MARGIN=$(4) TOP_ECO_MACRO_OUTPUTS=$(or $(5),0) $(TOP_OPENROAD) flow/top/eco.tcl,$(3)) && \
  $(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=$(2) $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_$(2))
top_eco_taps = $(call top_run,TOP_CORNER=$(2) TOP_TAPS_ODB=$(TOP_BUILD)/$(1).odb TOP_SPEF=$(TOP_BUILD)/$(1) $(TOP_TAPS),taps_$(1)_$(2))

# Timing and tap arrivals of the routed top from its SPEF, in both modes. The
# named database and its SPEF come from the diode renaming stage.
top-eco-before: $(TOP_BUILD)/reports/htree_taps_named.txt

$(eval $(call top_stamp,eco_before,$(TOP_ECO_SETUP) flow/top/taps.tcl $(TOP_BUILD)/9_named.odb $(TOP_ECO_VIEWS) constraints/cba_top_func.sdc constraints/cba_top_shift.sdc))
$(TOP_BUILD)/reports/htree_taps_named.txt: $(TOP_BUILD)/stamps/eco_before
	$(call top_eco_timing,9_named,func)
	$(call top_eco_timing,9_named,shift)
	$(call top_eco_taps,9_named,slow)
	$(call top_eco_taps,9_named,fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_9_named_slow.log $(TOP_BUILD)/logs/taps_9_named_fast.log | grep -v '^\[' > $@.tmp
	mv $@.tmp $@

# The tap check compares every tap's late and early arrival at both corners with
# the database before the ECO, and fails on a difference over 10 ps, a missing
# tap, or a spread over 80 ps at either corner. The tree's wires are held shape
# for shape, but the rerouted nets beside them still change their coupling: on
# the top with the tree routed first, a net of the first round ran along the
# tap net of u_lane0 (46 fF) and moved its tap by 25 ps, 8 ps after the second
# round. 80 ps keeps 20 ps of the 100 ps target for the flat run.
TOP_TAP_COMPARE = awk -v limit=0.010 -v spread_limit=0.080 ' \
  /^corner / { corner = $$2 } \
  /^tap / && FNR == NR { late[corner " " $$2] = $$4; early[corner " " $$2] = $$6; taps++; next } \
  /^tap_spread_ns / && FNR != NR { spreads++; printf "spread %s %.3f ns\n", corner, $$2; if ($$2 > spread_limit) bad = 1 } \
  /^tap / && FNR != NR { key = corner " " $$2; if (!(key in late)) { print "unknown tap " key; bad = 1; next } \
    dl = $$4 - late[key]; de = $$6 - early[key]; found++; \
    printf "tap %s late %+.3f early %+.3f ns\n", key, dl, de; \
    if (dl > limit || -dl > limit || de > limit || -de > limit) bad = 1 } \
  END { if (bad || taps == 0 || found != taps || spreads != 2) { print "tap arrivals MOVED or missing"; exit 1 } \
    print "tap arrivals unchanged within " limit " ns, spread within " spread_limit " ns" }'
$(eval $(call top_stamp,eco_stage,$(TOP_ECO_SETUP) flow/top/eco.tcl flow/top/held.tcl flow/top/taps.tcl $(TOP_BUILD)/9_named.odb $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_ECO_VIEWS) constraints/cba_top_func.sdc constraints/cba_top_shift.sdc))
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/stamps/eco_stage
	rm -f $@
	$(call top_eco_round,9_named,9_eco1_routed,9_eco1,10)
	$(call top_eco_timing,9_eco1_routed,func)
	$(call top_eco_round,9_eco1_routed,9_eco2_routed,9_eco2,0)
	$(call top_eco_timing,9_eco2_routed,func)
	$(call top_eco_round,9_eco2_routed,9_eco3_routed,9_eco3,0)
	$(call top_eco_timing,9_eco3_routed,func)
	$(call top_eco_round,9_eco3_routed,9_eco_routed,9_eco4,0,1)
	$(call top_eco_timing,9_eco_routed,func)
	$(call top_eco_timing,9_eco_routed,shift)
	$(call top_eco_taps,9_eco_routed,slow)
	$(call top_eco_taps,9_eco_routed,fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_9_eco_routed_slow.log $(TOP_BUILD)/logs/taps_9_eco_routed_fast.log | grep -v '^\[' > $(TOP_BUILD)/reports/htree_taps_eco.txt
	$(TOP_TAP_COMPARE) $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_BUILD)/reports/htree_taps_eco.txt > $(TOP_BUILD)/reports/htree_taps_compare.txt || { cat $(TOP_BUILD)/reports/htree_taps_compare.txt; exit 1; }
	cat $(foreach round,1 2 3 4,$(TOP_BUILD)/reports/9_eco$(round)_summary.txt) $(TOP_BUILD)/reports/htree_taps_compare.txt $(foreach db,9_named 9_eco_routed,$(foreach mode,func shift,$(TOP_BUILD)/reports/$(db)_$(mode)_timing.txt)) $(foreach db,9_eco1_routed 9_eco2_routed 9_eco3_routed,$(TOP_BUILD)/reports/$(db)_func_timing.txt) > $(TOP_BUILD)/reports/9_eco.txt
	mv $(TOP_BUILD)/9_eco_routed.odb $@
	cat $(TOP_BUILD)/reports/9_eco.txt
