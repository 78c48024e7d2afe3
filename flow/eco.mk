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

# LANE CLOCK ECO
# Two rounds of clock edits on the routed lane, each planned from the extracted
# arrivals of the database before it. A round with every sink inside its window
# passes its database on unchanged. The stage fails on a negative setup or hold
# slack or an electrical miss in either mode at any corner.
.PHONY: lane-clock-eco
lane-clock-eco: $(LANE_BUILD)/9_clock.odb

lane_clock_measure = $(call lane_run,$(LANE_ECO_ENV) LANE_CLOCK_DB=$(1) LANE_CLOCK_SPEF=$(2) $(LANE_OPENROAD) flow/lane/clock_eco_measure.tcl,clock_measure_$(1))
lane_clock_round = $(call lane_run,$(LANE_ECO_ENV) LANE_CLOCK_IN=$(1) LANE_CLOCK_MEASURED=$(1) LANE_CLOCK_OUT=$(2) LANE_CLOCK_TAG=$(3) $(LANE_OPENROAD) flow/lane/clock_eco.tcl,$(3))
lane_clock_extract = $(call lane_run,$(LANE_ECO_ENV) LANE_ECO_DB=$(1) $(LANE_OPENROAD) flow/lane/eco_extract.tcl,eco_extract_$(1))

LANE_CLOCK_TIMING_CHECK = awk ' \
  / wns_ns / { rows++; if ($$4 < 0) { print "negative slack, " FILENAME ": " $$0; bad = 1 } } \
  / electrical_misses / { misses++; if ($$3 > 0) { print "electrical misses, " FILENAME ": " $$0; bad = 1 } } \
  END { if (rows != 12 || misses != 6) { print "timing reports incomplete: " rows " slack rows, " misses " electrical rows"; bad = 1 } \
    if (bad) exit 1; print "every slack positive and no electrical miss, both modes, three corners" }'

LANE_CLOCK_INPUTS := $(foreach corner,slow typ fast,$(LANE_BUILD)/9_eco_routed_$(corner).spef) flow/lane/clock_eco.tcl flow/lane/clock_eco_common.tcl \
  flow/lane/clock_eco_measure.tcl flow/lane/eco_extract.tcl flow/lane/eco_timing.tcl $(LANE_ECO_SETUP) constraints/cba_lane_func.sdc constraints/cba_lane_shift.sdc

$(LANE_STAMPS)/9_clock: $(LANE_BUILD)/9_eco.odb lane-force
	$(call lane_stamp,$< $(LANE_CLOCK_INPUTS))

$(LANE_BUILD)/9_clock.odb: $(LANE_STAMPS)/9_clock
	@rm -f $@
	$(call lane_clock_measure,9_eco,9_eco_routed)
	$(call lane_clock_round,9_eco,9_clock1_routed,clock_eco1)
	$(call lane_clock_extract,9_clock1_routed)
	$(call lane_clock_measure,9_clock1_routed,9_clock1_routed)
	$(call lane_clock_round,9_clock1_routed,9_clock2_routed,clock_eco2)
	$(call lane_clock_extract,9_clock2_routed)
	$(call lane_clock_measure,9_clock2_routed,9_clock2_routed)
	$(call lane_eco_timing,9_clock2_routed,func)
	$(call lane_eco_timing,9_clock2_routed,shift)
	$(LANE_CLOCK_TIMING_CHECK) $(foreach mode,func shift,$(LANE_BUILD)/reports/9_clock2_routed_$(mode)_timing.txt) \
	  > $(LANE_BUILD)/reports/9_clock_timing_check.txt || { cat $(LANE_BUILD)/reports/9_clock_timing_check.txt; exit 1; }
	cat $(foreach db,9_eco 9_clock1_routed 9_clock2_routed,$(LANE_BUILD)/reports/$(db)_arrivals.txt) \
	  $(foreach db,9_clock1_routed 9_clock2_routed,$(LANE_BUILD)/reports/$(db)_eco.txt) \
	  $(foreach mode,func shift,$(LANE_BUILD)/reports/9_clock2_routed_$(mode)_timing.txt) $(LANE_BUILD)/reports/9_clock_timing_check.txt \
	  > $(LANE_BUILD)/reports/9_clock.txt
	for corner in slow typ fast; do mv $(LANE_BUILD)/9_clock2_routed_$$corner.spef $(LANE_BUILD)/9_clock_$$corner.spef; done
	mv $(LANE_BUILD)/9_clock2_routed.odb $@
	cat $(LANE_BUILD)/reports/9_clock.txt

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

# CLOCK ECO
# After the rounds, on their result. A cell whose net shorts a held clock wire
# moves off it (the router reported none where a hold buffer's pin lay under a
# gated leaf's Metal2), and a register clock pin over 130 ps at the typical corner
# goes to the nearest leaf of its own clock (the packer's carry[35] register read
# 153 ps at the end of a 0.9 mm branch net). The stage fails on a short left, a
# moved held wire, an open or antenna net, a router marker, a clock pin over
# 140 ps at the typical corner, a negative slack or an electrical miss at any
# corner, or a tap that moved.
TOP_CLOCK = $(TOP_OPENROAD) flow/top/clock_eco.tcl
TOP_TIMING_GATE = awk '/ wns_ns / && $$4 < 0 { print "negative slack: " FILENAME ": " $$0; bad = 1 } \
  /electrical_misses/ && $$3 > 0 { print "electrical misses: " FILENAME ": " $$0; bad = 1 } \
  /wns_ns/ { found++ } END { if (bad || found != 12) { print "timing gate failed, " found " of 12 slack lines"; exit 1 } }'
#
# The same stage brings the hub's clock sinks into the window that the skew target
# leaves around the lanes' sinks. A session of the timer (flow/top/clock_window.tcl)
# times the routed top with the final lane's netlist and parasitics in every slot,
# as the flat run does, and plans the edits: a late gated group's gate goes to an
# earlier net of the hub's tree (the packer's input entries came 0.13 ns after the
# lanes' latest flop), a late ungated leaf's buffer moves part of the way back
# toward the buffer that drives it (the fetch unit's registers came 0.18 ns after
# the lanes' latest flop, at the end of a 790 um wire), and trim buffers go in
# front of early groups (the descriptor SRAM's clock pin came 0.11 ns before
# their earliest). The window starts at the lanes' earliest sink, and a gate
# moves onto a net above the latest sinks only where no other net serves. Two
# rounds of plan and edit, since a moved gate loads its
# new net and a trim's or a placed leaf's gain is only estimated; then an ECO
# round repairs what the moved arrivals cost (a fast-corner hold miss of 3 ps on
# a trial), and a last clock round mends any short or clock slew that the repair
# left. The same session on the result reports the skew.
LANE_STEM = $(basename $(LANE_ODB))
TOP_CLOCK_WINDOW = sta -no_init -no_splash -exit flow/top/clock_window.tcl
top_clock_window = $(call top_run,TOP_CLOCK_NETLIST=$(TOP_BUILD)/$(1).v TOP_CLOCK_SPEF=$(TOP_BUILD)/$(2)_slow.spef \
  TOP_CLOCK_WINDOW=$(TOP_BUILD)/reports/$(1)_clock_window.txt $(if $(3),TOP_CLOCK_PLAN=$(3)) $(TOP_CLOCK_WINDOW),clock_window_$(1))
$(eval $(call top_stamp,clock_eco,$(TOP_ECO_SETUP) flow/top/clock_eco.tcl flow/top/clock_window.tcl flow/top/eco.tcl flow/top/shorts.tcl flow/top/held.tcl flow/top/taps.tcl $(TOP_BUILD)/9_eco.odb $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_ECO_VIEWS) $(LANE_STEM).v $(LANE_STEM)_slow.spef constraints/cba_top_func.sdc constraints/cba_top_shift.sdc))
$(TOP_BUILD)/9_clock.odb: $(TOP_BUILD)/stamps/clock_eco
	rm -f $@
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_eco TOP_CLOCK_SPEF=9_eco_routed TOP_CLOCK_NETLIST=$(TOP_BUILD)/9_eco.v $(TOP_CLOCK),clock_slews_9_eco)
	$(call top_clock_window,9_eco,9_eco_routed,$(TOP_BUILD)/reports/9_eco_clock_plan.txt)
	$(call top_run,TOP_CLOCK_STEP=eco TOP_CLOCK_ROUND=1 TOP_CLOCK_IN=9_eco TOP_CLOCK_OUT=9_clock1_routed TOP_CLOCK_PLAN=$(TOP_BUILD)/reports/9_eco_clock_plan.txt $(TOP_CLOCK),9_clock1)
	$(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=9_clock1_routed $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_9_clock1_routed)
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_clock1_routed TOP_CLOCK_NETLIST=$(TOP_BUILD)/9_clock1_routed.v $(TOP_CLOCK),clock_slews_9_clock1_routed)
	$(call top_clock_window,9_clock1_routed,9_clock1_routed,$(TOP_BUILD)/reports/9_clock1_routed_clock_plan.txt)
	$(call top_run,TOP_CLOCK_STEP=eco TOP_CLOCK_ROUND=2 TOP_CLOCK_IN=9_clock1_routed TOP_CLOCK_OUT=9_clock2_routed TOP_CLOCK_PLAN=$(TOP_BUILD)/reports/9_clock1_routed_clock_plan.txt $(TOP_CLOCK),9_clock2)
	$(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=9_clock2_routed $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_9_clock2_routed)
	$(call top_eco_round,9_clock2_routed,9_clock_repaired,9_clock_repair,0)
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_clock_repaired $(TOP_CLOCK),clock_slews_9_clock_repaired)
	$(call top_run,TOP_CLOCK_STEP=eco TOP_CLOCK_ROUND=3 TOP_CLOCK_IN=9_clock_repaired TOP_CLOCK_OUT=9_clock_routed $(TOP_CLOCK),9_clock3)
	$(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=9_clock_routed $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_9_clock_routed)
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_clock_routed TOP_CLOCK_CHECK=1 TOP_CLOCK_NETLIST=$(TOP_BUILD)/9_clock_routed.v $(TOP_CLOCK),clock_slews_9_clock_routed)
	$(call top_clock_window,9_clock_routed,9_clock_routed)
	$(call top_eco_timing,9_clock_routed,func)
	$(call top_eco_timing,9_clock_routed,shift)
	$(TOP_TIMING_GATE) $(foreach mode,func shift,$(TOP_BUILD)/reports/9_clock_routed_$(mode)_timing.txt)
	$(call top_eco_taps,9_clock_routed,slow)
	$(call top_eco_taps,9_clock_routed,fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_9_clock_routed_slow.log $(TOP_BUILD)/logs/taps_9_clock_routed_fast.log | grep -v '^\[' > $(TOP_BUILD)/reports/htree_taps_clock.txt
	$(TOP_TAP_COMPARE) $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_BUILD)/reports/htree_taps_clock.txt > $(TOP_BUILD)/reports/htree_taps_clock_compare.txt || { cat $(TOP_BUILD)/reports/htree_taps_clock_compare.txt; exit 1; }
	head -1 $(TOP_BUILD)/reports/9_eco_clock_slews.txt > $(TOP_BUILD)/reports/9_clock.txt
	head -1 $(TOP_BUILD)/reports/9_clock_routed_clock_slews.txt >> $(TOP_BUILD)/reports/9_clock.txt
	for db in 9_eco 9_clock1_routed; do grep -v '^sink ' $(TOP_BUILD)/reports/$${db}_clock_window.txt; done >> $(TOP_BUILD)/reports/9_clock.txt
	grep -v '^sink ' $(TOP_BUILD)/reports/9_clock_routed_clock_window.txt | sed -n 1,6p >> $(TOP_BUILD)/reports/9_clock.txt
	cat $(TOP_BUILD)/reports/9_clock1_routed_summary.txt $(TOP_BUILD)/reports/9_clock2_routed_summary.txt $(TOP_BUILD)/reports/9_clock_repair_summary.txt $(TOP_BUILD)/reports/9_clock_routed_summary.txt $(TOP_BUILD)/reports/htree_taps_clock_compare.txt $(foreach mode,func shift,$(TOP_BUILD)/reports/9_clock_routed_$(mode)_timing.txt) >> $(TOP_BUILD)/reports/9_clock.txt
	mv $(TOP_BUILD)/9_clock_routed.odb $@
	cat $(TOP_BUILD)/reports/9_clock.txt

# LAST BALANCE ROUND
# On the clock stage's result, one more plan and edit of the clock window for
# the groups that its two rounds left outside (the packer's input entry 5 came
# 36 ps past the window, the farthest of seven gates that shared one clone of a
# tree buffer), then a repair round, a clock round for shorts and slews, and the
# clock stage's checks. The edits are the clock stage's, so their scripts are.
.PHONY: top-balance
top-balance: $(TOP_BUILD)/9_balance.odb
$(eval $(call top_stamp,balance,$(TOP_ECO_SETUP) flow/top/clock_eco.tcl flow/top/clock_window.tcl flow/top/eco.tcl flow/top/shorts.tcl flow/top/held.tcl flow/top/taps.tcl $(TOP_BUILD)/9_clock.odb $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_ECO_VIEWS) $(LANE_STEM).v $(LANE_STEM)_slow.spef constraints/cba_top_func.sdc constraints/cba_top_shift.sdc))
$(TOP_BUILD)/9_balance.odb: $(TOP_BUILD)/stamps/balance
	rm -f $@
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_clock TOP_CLOCK_SPEF=9_clock_routed TOP_CLOCK_NETLIST=$(TOP_BUILD)/9_clock.v $(TOP_CLOCK),clock_slews_9_clock)
	$(call top_clock_window,9_clock,9_clock_routed,$(TOP_BUILD)/reports/9_clock_clock_plan.txt)
	$(call top_run,TOP_CLOCK_STEP=eco TOP_CLOCK_ROUND=4 TOP_CLOCK_IN=9_clock TOP_CLOCK_OUT=9_balance1_routed TOP_CLOCK_PLAN=$(TOP_BUILD)/reports/9_clock_clock_plan.txt $(TOP_CLOCK),9_balance1)
	$(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=9_balance1_routed $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_9_balance1_routed)
	$(call top_eco_round,9_balance1_routed,9_balance_repaired,9_balance_repair,0)
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_balance_repaired $(TOP_CLOCK),clock_slews_9_balance_repaired)
	$(call top_run,TOP_CLOCK_STEP=eco TOP_CLOCK_ROUND=5 TOP_CLOCK_IN=9_balance_repaired TOP_CLOCK_OUT=9_balance_routed $(TOP_CLOCK),9_balance2)
	$(call top_run,TOP_ECO_STEP=extract TOP_ECO_DB=9_balance_routed $(TOP_OPENROAD) flow/top/eco_extract.tcl,eco_extract_9_balance_routed)
	$(call top_run,TOP_CLOCK_STEP=slews TOP_CLOCK_DB=9_balance_routed TOP_CLOCK_CHECK=1 TOP_CLOCK_NETLIST=$(TOP_BUILD)/9_balance_routed.v $(TOP_CLOCK),clock_slews_9_balance_routed)
	$(call top_clock_window,9_balance_routed,9_balance_routed)
	$(call top_eco_timing,9_balance_routed,func)
	$(call top_eco_timing,9_balance_routed,shift)
	$(TOP_TIMING_GATE) $(foreach mode,func shift,$(TOP_BUILD)/reports/9_balance_routed_$(mode)_timing.txt)
	$(call top_eco_taps,9_balance_routed,slow)
	$(call top_eco_taps,9_balance_routed,fast)
	grep -h -A40 '^corner ' $(TOP_BUILD)/logs/taps_9_balance_routed_slow.log $(TOP_BUILD)/logs/taps_9_balance_routed_fast.log | grep -v '^\[' > $(TOP_BUILD)/reports/htree_taps_balance.txt
	$(TOP_TAP_COMPARE) $(TOP_BUILD)/reports/htree_taps_named.txt $(TOP_BUILD)/reports/htree_taps_balance.txt > $(TOP_BUILD)/reports/htree_taps_balance_compare.txt || { cat $(TOP_BUILD)/reports/htree_taps_balance_compare.txt; exit 1; }
	head -1 $(TOP_BUILD)/reports/9_balance_routed_clock_slews.txt > $(TOP_BUILD)/reports/9_balance.txt
	for db in 9_clock 9_balance_routed; do grep -v '^sink ' $(TOP_BUILD)/reports/$${db}_clock_window.txt; done >> $(TOP_BUILD)/reports/9_balance.txt
	cat $(TOP_BUILD)/reports/9_balance1_routed_summary.txt $(TOP_BUILD)/reports/9_balance_repair_summary.txt $(TOP_BUILD)/reports/9_balance_routed_summary.txt $(TOP_BUILD)/reports/htree_taps_balance_compare.txt $(foreach mode,func shift,$(TOP_BUILD)/reports/9_balance_routed_$(mode)_timing.txt) >> $(TOP_BUILD)/reports/9_balance.txt
	mv $(TOP_BUILD)/9_balance_routed.odb $@
	cat $(TOP_BUILD)/reports/9_balance.txt
