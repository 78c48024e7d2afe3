SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: all bench bench-lane bench-top mutants early early-lane early-top-synth ci ci-function ci-flow function-ci signoff signoff-lane signoff-top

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
signoff: signoff-lane signoff-top
	$(MAKE) own-checks scan-sim

signoff-lane: lane
	signoff run signoff/cba_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/lane

signoff-top: top signoff-lane
	signoff run signoff/cba_top.toml -j $(THREADS) --out $(SIGNOFF_OUT)/top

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
