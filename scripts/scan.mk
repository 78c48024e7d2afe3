# SCAN SHIFT SIMULATION SETTINGS
SCAN_SIM := build/scan_sim
SCAN_SELFTEST := $(SCAN_SIM)/selftest
SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads 3
SCAN_CHAINS = TMPDIR=/tmp SCAN_SIM_DIR=$(1) SCAN_LEVEL=$(2) $(SCAN_OPENROAD) scripts/scan_shift_chains.tcl
SCAN_SIMULATOR ?= verilator
SCAN_SHIFT = TMPDIR=/tmp SCAN_SIM_DIR=$(1) SCAN_LEVEL=$(2) SCAN_SIMULATOR=$(or $(3),$(SCAN_SIMULATOR)) tclsh scripts/scan_shift_sim.tcl

.PHONY: scan-sim scan-sim-lane scan-sim-top scan-sim-selftest scan-chains-lane

scan-sim: scan-sim-lane scan-sim-top

# CHAINS AND NETLISTS
# Each level's routed database is used once it exists, its placed one until then.
# The top's lane chains take their lengths from the lane's run.
scan-chains-lane:
	$(call SCAN_CHAINS,$(SCAN_SIM),lane)

# SHIFT RUNS
scan-sim-lane: scan-chains-lane
	$(call SCAN_SHIFT,$(SCAN_SIM),lane)

# SCAN_TOP_ODB names another top database, such as the repeater ECO's.
scan-sim-top: scan-chains-lane
	$(if $(SCAN_TOP_ODB),SCAN_ODB=$(SCAN_TOP_ODB)) $(call SCAN_CHAINS,$(SCAN_SIM),top)
	$(call SCAN_SHIFT,$(SCAN_SIM),top)

# SELFTEST
# Each step passes only when the check fails. A run must stop without a netlist, with
# a chain missing from the flow's report or reported at another length than the
# database holds, and with a chain of length 0. Mutant netlists of the lane and of
# the hub, the hub's linked to the good lanes, must fail on exactly their mutated
# chains. The lane mutant also runs in Icarus, where its open scan input shows as X.
scan-sim-selftest: scan-chains-lane
	rm -rf $(SCAN_SELFTEST)
	mkdir -p $(SCAN_SELFTEST)/lane
	! SCAN_NETLIST=$(SCAN_SELFTEST)/missing.v $(call SCAN_CHAINS,$(SCAN_SELFTEST),lane)
	grep -v '^chain 3 ' build/cba_lane/reports/scan.txt > $(SCAN_SELFTEST)/short_report.txt
	! SCAN_REPORT=$(SCAN_SELFTEST)/short_report.txt $(call SCAN_CHAINS,$(SCAN_SELFTEST),lane)
	sed -E 's/^(chain 1 clock [^ ]+ length )[0-9]+/\11/' build/cba_lane/reports/scan.txt > $(SCAN_SELFTEST)/wrong_report.txt
	! SCAN_REPORT=$(SCAN_SELFTEST)/wrong_report.txt $(call SCAN_CHAINS,$(SCAN_SELFTEST),lane)
	sed 's/^chain 2 length .*/chain 2 length 0/' $(SCAN_SIM)/lane/chains.txt > $(SCAN_SELFTEST)/lane/chains.txt
	! $(call SCAN_SHIFT,$(SCAN_SELFTEST),lane)
	SCAN_MUTANT=1 $(call SCAN_CHAINS,$(SCAN_SELFTEST),lane)
	$(call SCAN_SHIFT,$(SCAN_SELFTEST),lane)
	$(call SCAN_SHIFT,$(SCAN_SELFTEST),lane,icarus)
	SCAN_MUTANT=1 SCAN_LANE_RUN=$(SCAN_SIM)/lane/chains.txt $(call SCAN_CHAINS,$(SCAN_SELFTEST),top)
	$(call SCAN_SHIFT,$(SCAN_SELFTEST),top)
	@echo "PASSED scan shift selftest"
