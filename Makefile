SHELL := /bin/bash
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF_OUT := build/signoff

.PHONY: all bench bench-lane bench-top mutants early early-lane early-top-synth ci ci-function ci-flow function-ci signoff signoff-lane signoff-top handoff

all: lane top

include flow/lane.mk
include flow/top.mk
include flow/eco.mk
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
# project's own checks. The lane's sign-off runs beside the top's build, with
# LANE_SIGNOFF_THREADS threads; the top's sign-off waits for it, because the top's
# levels check reads the lane's verdict. SIGNOFF_FLAGS=--release makes both of them
# release runs, which compare their figures with runs/signoff.csv and so write no
# record (the command refuses --record with --release). Not part of CI: it takes hours.
# A failing level does not stop the rest, and the target fails at the end.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
LANE_SIGNOFF_THREADS ?= $(THREADS)

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/signoff-lane.rc; status=0; \
	$(MAKE) --no-print-directory lane || status=1; \
	( $(SIGNOFF_LANE_RUN) > $(SIGNOFF_OUT)/signoff-lane.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/signoff-lane.rc ) & \
	$(MAKE) --no-print-directory top || status=1; \
	wait; cat $(SIGNOFF_OUT)/signoff-lane.log; \
	[ "$$(cat $(SIGNOFF_OUT)/signoff-lane.rc 2>/dev/null)" = 0 ] || { echo "lane sign-off failed"; status=1; }; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	exit $$status

# The background run calls signoff itself, not make: two makes on one build folder
# would both rewrite the stage stamps and race.
SIGNOFF_LANE_RUN = signoff run signoff/cba_lane.toml $(SIGNOFF_FLAGS) -j $(LANE_SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/lane

signoff-lane: lane
	signoff run signoff/cba_lane.toml $(SIGNOFF_FLAGS) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/lane

signoff-top: top
	signoff run signoff/cba_top.toml $(SIGNOFF_FLAGS) -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/top

# HAND-OFF VIEWS
# The abstract, netlist, parasitics and Liberty of each level are written from its
# final database, one Liberty session a corner. GDS, constraints and the H-tree's
# reports of tap arrivals are copied beside them. The top's abstract and Liberty
# take the lane's.
HANDOFF ?= build/handoff
HANDOFF_LANE_ODB ?= $(LANE_BUILD)/6_final.odb
HANDOFF_TOP_ODB ?= $(TOP_BUILD)/6_final.odb
HANDOFF_LANE_GDS ?= $(LANE_BUILD)/6_final.gds
HANDOFF_TOP_GDS ?= $(TOP_BUILD)/6_final.gds
HANDOFF_REPORTS ?= $(TOP_BUILD)/reports
HANDOFF_CORNERS := slow typ fast
HANDOFF_OPENROAD = HANDOFF_THREADS=$(THREADS) openroad -no_init -no_splash -exit
HANDOFF_LANE := $(HANDOFF)/cba_lane
HANDOFF_TOP := $(HANDOFF)/cba_top

handoff_views = $(1).gds $(1).lef $(1).v $(1)_func.sdc $(1)_shift.sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_FILES := $(addprefix $(HANDOFF_LANE)/,$(call handoff_views,cba_lane)) \
  $(addprefix $(HANDOFF_TOP)/,$(call handoff_views,cba_top) htree_taps.txt htree_taps_final.txt)

# Each session writes its log, and shows the end of it when it fails.
handoff_run = mkdir -p $(HANDOFF)/logs && $(1) > $(HANDOFF)/logs/$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(2).log; exit 1; }

handoff: $(HANDOFF_FILES)
	@status=0; \
	for file in $^; do \
	  if [ ! -s $$file ]; then echo "hand-off view missing or empty: $$file"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "hand-off views of cba_lane and cba_top in $(HANDOFF)"; \
	exit $$status

$(HANDOFF_LANE)/cba_lane.lef $(HANDOFF_LANE)/cba_lane.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/cba_lane_$(corner).spef) &: \
  $(HANDOFF_LANE_ODB) flow/handoff/views.tcl
	mkdir -p $(HANDOFF_LANE)
	$(call handoff_run,HANDOFF_LEVEL=cba_lane HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_OUT=$(HANDOFF_LANE) \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl,cba_lane_views)

$(HANDOFF_LANE)/cba_lane_%.lib: $(HANDOFF_LANE)/cba_lane_%.spef flow/handoff/liberty.tcl flow/handoff/view.sdc
	$(call handoff_run,HANDOFF_LEVEL=cba_lane HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_LANE_ODB) HANDOFF_OUT=$(HANDOFF_LANE) \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,cba_lane_$*)

$(HANDOFF_TOP)/cba_top.lef $(HANDOFF_TOP)/cba_top.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/cba_top_$(corner).spef) &: \
  $(HANDOFF_TOP_ODB) $(HANDOFF_LANE)/cba_lane.lef flow/handoff/views.tcl
	mkdir -p $(HANDOFF_TOP)
	$(call handoff_run,HANDOFF_LEVEL=cba_top HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_BLOCK_LEFS=$(HANDOFF_LANE)/cba_lane.lef $(HANDOFF_OPENROAD) flow/handoff/views.tcl,cba_top_views)

$(HANDOFF_TOP)/cba_top_%.lib: $(HANDOFF_TOP)/cba_top_%.spef $(HANDOFF_LANE)/cba_lane_%.lib flow/handoff/liberty.tcl flow/handoff/view.sdc
	$(call handoff_run,HANDOFF_LEVEL=cba_top HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_BLOCK_VIEWS=$(HANDOFF_LANE)/cba_lane_CORNER.lib $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,cba_top_$*)

$(HANDOFF_LANE)/cba_lane.gds: $(HANDOFF_LANE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cba_top.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LANE)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/htree_%.txt: $(HANDOFF_REPORTS)/htree_%.txt
	mkdir -p $(@D)
	cp $< $@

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
