CHECKS_BUILD := build/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1 -exit
CHECKS_STA := sta -no_init -no_splash -exit
PENDING := $(firstword $(wildcard signoff/pending tb/pending) signoff/pending)

.PHONY: own-checks own-checks-selftest flat-timing flat-timing-dev check-hold check-util xcheck antenna-strict

own-checks:
	@status=0; \
	for target in check-util check-hold xcheck flat-timing; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# FLAT TIMING
# Both levels' netlists and extracted parasitics, as the sign-off runs leave them.
FLAT_LANE_RUN ?= build/signoff/lane
FLAT_TOP_RUN ?= build/signoff/top
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RUN)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_HUB_TAP ?= clk_hub_root/A
FLAT_PARASITICS_KIND ?= extracted
FLAT_SESSIONS := func/slow func/fast shift/slow shift/fast
FLAT_OUT := $(CHECKS_BUILD)/flat

# Runs the lane's budgets and clock pin wire, then the four sessions, into $(1), the
# two modes of a corner side by side. Arguments: output folder, lane and top
# netlists, lane and top parasitics, kind of parasitics.
define flat_run
	rm -rf $(1) && mkdir -p $(1)
	for mode in func shift; do \
	  BUDGET_NETLIST=$(2) BUDGET_SDC=constraints/cba_lane_$$mode.sdc BUDGET_TABLE=$(1)/budgets_$$mode.tsv \
	    $(CHECKS_STA) scripts/lane_budgets.tcl > $(1)/budgets_$$mode.log 2>&1 || echo "lane budgets of $$mode failed"; \
	done
	for corner in slow fast; do \
	  WIRE_CORNER=$$corner WIRE_NETLIST=$(2) WIRE_SPEF=$(4) WIRE_TABLE=$(1)/clock_wire_CORNER.tsv \
	    $(CHECKS_STA) scripts/lane_clock_wire.tcl > $(1)/clock_wire_$$corner.log 2>&1 || echo "lane clock wire at $$corner failed"; \
	done
	for corner in slow fast; do \
	  for mode in func shift; do \
	    echo "flat timing $$mode $$corner"; \
	    TMPDIR=/tmp FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(1)/$${mode}_$$corner \
	      FLAT_LANE_NETLIST=$(2) FLAT_TOP_NETLIST=$(3) FLAT_LANE_SPEF=$(4) FLAT_TOP_SPEF=$(5) \
	      FLAT_BUDGETS=$(1)/budgets_$$mode.tsv FLAT_CLOCK_WIRE=$(1)/clock_wire_CORNER.tsv \
	      FLAT_HUB_TAP=$(FLAT_HUB_TAP) FLAT_PARASITICS=$(6) $(if $(FLAT_SETUP_MIN),FLAT_SETUP_MIN=$(FLAT_SETUP_MIN)) \
	      $(CHECKS_STA) scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
endef

flat-timing:
	$(call flat_run,$(FLAT_OUT),$(FLAT_LANE_NETLIST),$(FLAT_TOP_NETLIST),$(FLAT_LANE_SPEF),$(FLAT_TOP_SPEF),extracted)
	tclsh scripts/flat_summary.tcl $(FLAT_OUT) "$(FLAT_SESSIONS)"; status=$$?; \
	tclsh scripts/own_pending.tcl $(PENDING) 'flat_timing*' $(FLAT_OUT)/pending.txt; \
	exit $$status

# Placed databases with parasitics estimated from placement. This serves only to
# try the script before the routed levels exist, and never passes.
FLAT_DEV_LANE_ODB ?= build/cba_lane/6_dpl.odb
FLAT_DEV_TOP_ODB ?= build/cba_top/6_dpl.odb
FLAT_DEV_OUT := $(CHECKS_BUILD)/flat-dev

flat-timing-dev:
	mkdir -p $(FLAT_DEV_OUT)/views
	TMPDIR=/tmp VIEW_ODB=$(FLAT_DEV_LANE_ODB) VIEW_NETLIST=$(FLAT_DEV_OUT)/views/cba_lane.v VIEW_SPEF=$(FLAT_DEV_OUT)/views/cba_lane.spef \
	  $(CHECKS_OPENROAD) scripts/flat_views.tcl > $(FLAT_DEV_OUT)/views/lane.log 2>&1
	TMPDIR=/tmp VIEW_ODB=$(FLAT_DEV_TOP_ODB) VIEW_NETLIST=$(FLAT_DEV_OUT)/views/cba_top.v VIEW_SPEF=$(FLAT_DEV_OUT)/views/cba_top.spef \
	  VIEW_EXTRA_LIBS=build/cba_top/lane/cba_lane_slow.lib $(CHECKS_OPENROAD) scripts/flat_views.tcl > $(FLAT_DEV_OUT)/views/top.log 2>&1
	$(call flat_run,$(FLAT_DEV_OUT)/sessions,$(FLAT_DEV_OUT)/views/cba_lane.v,$(FLAT_DEV_OUT)/views/cba_top.v,$(FLAT_DEV_OUT)/views/cba_lane.spef,$(FLAT_DEV_OUT)/views/cba_top.spef,estimated)
	tclsh scripts/flat_summary.tcl $(FLAT_DEV_OUT)/sessions "$(FLAT_SESSIONS)"

# HOLD BUFFERS
HOLD_LANE_ODB ?= build/cba_lane/6_final.odb
HOLD_TOP_ODB ?= build/cba_top/6_final.odb

check-hold:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for level in lane top; do \
	  layout=$$([ $$level = lane ] && echo $(HOLD_LANE_ODB) || echo $(HOLD_TOP_ODB)); \
	  rm -rf $(CHECKS_BUILD)/hold_$$level; \
	  TMPDIR=/tmp HOLD_LEVEL=$$level HOLD_LAYOUT=$$layout HOLD_OUT=$(CHECKS_BUILD)/hold_$$level \
	    $(CHECKS_OPENROAD) scripts/check_hold_buffers.tcl > $(CHECKS_BUILD)/hold_$$level.log 2>&1 || status=1; \
	  tail -n 1 $(CHECKS_BUILD)/hold_$$level.log; \
	  tclsh scripts/own_pending.tcl $(PENDING) hold_buffers_$$level $(CHECKS_BUILD)/hold_$$level/pending.txt || status=1; \
	done; \
	exit $$status

# LANE STARTING UTILIZATION
UTIL_ODB ?= build/cba_lane/5_gpl.odb

check-util:
	rm -rf $(CHECKS_BUILD)/util
	mkdir -p $(CHECKS_BUILD)
	@TMPDIR=/tmp UTIL_LAYOUT=$(UTIL_ODB) UTIL_OUT=$(CHECKS_BUILD)/util \
	  $(CHECKS_OPENROAD) scripts/check_utilization.tcl > $(CHECKS_BUILD)/util.log 2>&1; status=$$?; \
	tail -n 1 $(CHECKS_BUILD)/util.log; \
	tclsh scripts/own_pending.tcl $(PENDING) lane_utilization $(CHECKS_BUILD)/util/pending.txt; \
	exit $$status

# FOUR-STATE SIMULATION AFTER RESET
XCHECK_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
XCHECK_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)

xcheck:
	rm -rf $(CHECKS_BUILD)/xcheck
	@XCHECK_TOP_NETLIST=$(XCHECK_TOP_NETLIST) XCHECK_LANE_NETLIST=$(XCHECK_LANE_NETLIST) XCHECK_OUT=$(CHECKS_BUILD)/xcheck \
	  tclsh scripts/xcheck_sim.tcl; status=$$?; \
	tclsh scripts/own_pending.tcl $(PENDING) 'xcheck_*' $(CHECKS_BUILD)/xcheck/pending.txt; \
	exit $$status

# STRICT ANTENNA CHECK
# A stricter copy of the kit's antenna deck on both hand-off GDS files, outside
# make signoff. The top takes about 35 minutes.
ANTENNA_LEVELS := cba_lane cba_top

antenna-strict:
	@status=0; \
	for level in $(ANTENNA_LEVELS); do \
	  $(PYTHON_EXE) scripts/antenna_strict.py --gds build/handoff/$$level/$$level.gds --top $$level \
	    --out $(CHECKS_BUILD)/antenna/$$level || status=1; \
	done; \
	exit $$status

# SELF-TEST
# Every check is run on the bad inputs in tests/checks and must fail on each, for
# the reason given. The pending list is not touched.
own-checks-selftest:
	SELFTEST_OUT=$(CHECKS_BUILD)/selftest SELFTEST_LANE_NETLIST=$(XCHECK_LANE_NETLIST) SELFTEST_TOP_NETLIST=$(XCHECK_TOP_NETLIST) \
	  SELFTEST_LANE_SPEF=$(FLAT_LANE_SPEF) SELFTEST_TOP_SPEF=$(FLAT_TOP_SPEF) SELFTEST_PARASITICS=$(FLAT_PARASITICS_KIND) \
	  SELFTEST_HUB_TAP=$(FLAT_HUB_TAP) tclsh tests/checks/selftest.tcl
