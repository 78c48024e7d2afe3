SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: all bench bench-lane bench-top mutants early early-lane early-top-synth ci ci-function ci-flow function-ci signoff signoff-lane signoff-top handoff

all: lane top

include flow/lane.mk
include flow/top.mk
include refmodel/refmodel.mk
include model/model.mk
include tests/unit/unit.mk
include $(wildcard scripts/checks.mk scripts/scan.mk tests/coverage/coverage.mk)

# FUNCTION
bench: bench-lane bench-top

bench-lane:
	signoff run signoff/cba_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/lane-bench --only lock,design,bench

bench-top:
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-bench --only lock,design,bench

mutants:
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-mutants --only lock,design,bench,mutants

# The bench, its coverage and its mutants in one run, as CI takes them.
function-ci:
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-function --only lock,design,bench,coverage,mutants

# EARLY CONSTRAINT CHECKS
early: early-lane early-top

early-lane: $(LANE_BUILD)/6_dpl.odb
	signoff run signoff/cba_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/lane-early --early $(LANE_BUILD)/6_dpl.odb

early-top-synth: $(TOP_BUILD)/1_synth.v
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top-early-synth --early $(TOP_BUILD)/1_synth.v

# SIGN-OFF
# Every level from the RTL to GDS, then signoff on the lane and the top, then the
# project's own checks. The lane runs first because the top's levels check reads
# its verdict. Not part of CI: it takes hours.
# A failing level does not stop the rest, and the target fails at the end.
signoff: lane top
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	exit $$status

signoff-lane: lane
	signoff run signoff/cba_lane.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/lane

signoff-top: top
	signoff run signoff/cba_top.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/top

# HAND-OFF VIEWS
# GDS, abstract, Liberty, netlist, parasitics and constraints of each level, with the
# H-tree's report of tap arrivals, gathered in one folder.
HANDOFF := build/handoff

handoff: lane top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/cba_lane $(HANDOFF)/cba_top
	cp $(LANE_BUILD)/6_final.gds $(LANE_BUILD)/6_final.v constraints/cba_lane_func.sdc constraints/cba_lane_shift.sdc $(HANDOFF)/cba_lane/
	cp $(TOP_BUILD)/lane/cba_lane.lef $(TOP_BUILD)/lane/cba_lane_slow.lib $(TOP_BUILD)/lane/cba_lane_typ.lib $(TOP_BUILD)/lane/cba_lane_fast.lib $(HANDOFF)/cba_lane/
	cp $(TOP_BUILD)/lane/cba_lane_slow.spef $(TOP_BUILD)/lane/cba_lane_typ.spef $(TOP_BUILD)/lane/cba_lane_fast.spef $(HANDOFF)/cba_lane/
	cp $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef $(HANDOFF)/cba_top/
	cp constraints/cba_top_func.sdc constraints/cba_top_shift.sdc $(TOP_BUILD)/reports/htree_taps.txt $(TOP_BUILD)/reports/htree_taps_final.txt $(HANDOFF)/cba_top/

# CONTINUOUS INTEGRATION
# The bench and its mutants run beside the lane flow, each on its own cores.
ci:
	$(MAKE) refmodel-test PYTHON=/usr/bin/python3
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(MAKE) function-ci THREADS=10

ci-flow:
	$(MAKE) lane-ci
	$(MAKE) early-lane
	$(MAKE) top-synth
	$(MAKE) early-top-synth
	$(MAKE) bench-lane THREADS=4
	$(MAKE) frame-table
