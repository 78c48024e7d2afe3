#!/usr/bin/env tclsh
set out $::env(SELFTEST_OUT)
set cases tests/checks
set openroad {openroad -no_init -no_splash -threads 1 -exit}
set sta {sta -no_init -no_splash -exit}
file delete -force $out
file mkdir $out

set results {}

# Runs one case and records whether it failed with its expected summary line.
proc expect_failure {name environment command summary pattern} {
  set log $::out/$name.log
  set failed [catch {exec env TMPDIR=/tmp {*}$environment {*}$command >& $log}]
  set text ""
  if {[file readable $summary]} {
    set handle [open $summary]
    set text [read $handle]
    close $handle
  }
  set matched [regexp -line -- $pattern $text]
  if {$failed && $matched} {
    set line [lsearch -inline -regexp [split $text \n] $pattern]
    lappend ::results [list PASS $name "failed as expected: [string range $line 0 160]"]
  } elseif {!$failed} {
    lappend ::results [list FAIL $name "the check passed on a bad input"]
  } else {
    lappend ::results [list FAIL $name "the check failed, but not as expected (no line matching '$pattern' in $summary)"]
  }
}

# STARTING UTILIZATION
expect_failure utilization_low [list UTIL_LAYOUT=$cases/utilization_low.def UTIL_OUT=$out/utilization_low] \
  [concat $openroad scripts/check_utilization.tcl] $out/utilization_low/summary.txt {^lane_utilization\tFAIL\t30\.}
expect_failure utilization_missing [list UTIL_LAYOUT=$out/absent.odb UTIL_OUT=$out/utilization_missing] \
  [concat $openroad scripts/check_utilization.tcl] $out/utilization_missing/summary.txt {^lane_utilization\tFAIL\tnone\t.*missing}

# HOLD BUFFERS
expect_failure hold_share_high [list HOLD_LEVEL=lane HOLD_LAYOUT=$cases/hold_share_high.def HOLD_OUT=$out/hold_share_high] \
  [concat $openroad scripts/check_hold_buffers.tcl] $out/hold_share_high/summary.txt {^hold_buffers_lane\tFAIL\t9\.}
expect_failure hold_missing [list HOLD_LEVEL=top HOLD_LAYOUT=$out/absent.odb HOLD_OUT=$out/hold_missing] \
  [concat $openroad scripts/check_hold_buffers.tcl] $out/hold_missing/summary.txt {^hold_buffers_top\tFAIL\tnone\t.*missing}

# FOUR-STATE SIMULATION
set netlists [list XCHECK_TOP_NETLIST=$::env(SELFTEST_TOP_NETLIST) XCHECK_LANE_NETLIST=$::env(SELFTEST_LANE_NETLIST)]
expect_failure xcheck_flop_without_reset [concat $netlists XCHECK_OUT=$out/xcheck_flop_without_reset \
  XCHECK_OVERRIDE=$cases/xcheck_flop_without_reset.v XCHECK_CYCLES=100] \
  {tclsh scripts/xcheck_sim.tcl} $out/xcheck_flop_without_reset/summary.txt {^xcheck_control_outputs\tFAIL\t[1-9][0-9]*\t.*ts_valid}
expect_failure xcheck_missing [list XCHECK_TOP_NETLIST=$out/absent.v XCHECK_LANE_NETLIST=$::env(SELFTEST_LANE_NETLIST) \
  XCHECK_OUT=$out/xcheck_missing] {tclsh scripts/xcheck_sim.tcl} $out/xcheck_missing/summary.txt {^xcheck_control_outputs\tFAIL\tnone\t.*missing}

# FLAT TIMING
# A session file with an unparsed line and most items absent.
file mkdir $out/flat_incomplete/func_slow
file copy $cases/flat_items_incomplete.tsv $out/flat_incomplete/func_slow/items.tsv
expect_failure flat_incomplete {} [list tclsh scripts/flat_summary.tcl $out/flat_incomplete func/slow] \
  $out/flat_incomplete/summary.txt {^PROBLEM\tfunc/slow: unparsed line}

# Lane budgets longer than the cycle, which no placement can meet.
set flat [list FLAT_MODE=func FLAT_CORNER=slow FLAT_LANE_NETLIST=$::env(SELFTEST_LANE_NETLIST) \
  FLAT_TOP_NETLIST=$::env(SELFTEST_TOP_NETLIST) FLAT_LANE_SPEF=$::env(SELFTEST_LANE_SPEF) \
  FLAT_TOP_SPEF=$::env(SELFTEST_TOP_SPEF) FLAT_HUB_TAP=$::env(SELFTEST_HUB_TAP) FLAT_PARASITICS=$::env(SELFTEST_PARASITICS)]
file mkdir $out/flat_budget_tight
catch {exec env BUDGET_NETLIST=$::env(SELFTEST_LANE_NETLIST) BUDGET_SDC=$cases/flat_lane_budget_tight.sdc \
  BUDGET_TABLE=$out/flat_budget_tight/budgets_func.tsv {*}$sta scripts/lane_budgets.tcl >& $out/flat_budget_tight/budgets.log}
catch {exec env WIRE_CORNER=slow WIRE_NETLIST=$::env(SELFTEST_LANE_NETLIST) WIRE_SPEF=$::env(SELFTEST_LANE_SPEF) \
  WIRE_TABLE=$out/flat_budget_tight/clock_wire_CORNER.tsv {*}$sta scripts/lane_clock_wire.tcl >& $out/flat_budget_tight/clock_wire.log}
lappend flat FLAT_CLOCK_WIRE=$out/flat_budget_tight/clock_wire_CORNER.tsv
expect_failure flat_budget_tight [concat $flat FLAT_OUT=$out/flat_budget_tight/func_slow FLAT_BUDGETS=$out/flat_budget_tight/budgets_func.tsv] \
  [list sh -c "[join $sta] scripts/flat_timing.tcl && tclsh scripts/flat_summary.tcl $out/flat_budget_tight func/slow"] \
  $out/flat_budget_tight/func_slow/items.tsv {^func/slow/budget/u_lane1/input_setup\tFAIL\t-([2-9]|[1-9][0-9]+)\.}

# A lane without its parasitics.
expect_failure flat_missing_spef [concat [lsearch -all -inline -not -glob $flat FLAT_LANE_SPEF=*] FLAT_LANE_SPEF=$out/absent.spef \
  FLAT_OUT=$out/flat_missing_spef/func_slow FLAT_BUDGETS=$out/flat_budget_tight/budgets_func.tsv] \
  [list sh -c "[join $sta] scripts/flat_timing.tcl; tclsh scripts/flat_summary.tcl $out/flat_missing_spef func/slow"] \
  $out/flat_missing_spef/summary.txt {^PROBLEM\tfunc/slow: no items}

# STRICT ANTENNA CHECK
# The report databases are trimmed from the lane's own report: one gate over the
# ratio, and the same gate with a value the parser cannot read.
set antenna {python3 scripts/antenna_strict.py}
expect_failure antenna_over {} [concat $antenna --report $cases/antenna_over.lyrdb --out $out/antenna_over] \
  $out/antenna_over/summary.txt {^FAIL strict antenna: 1 gates over the ratio, worst 201\.47}
expect_failure antenna_unparsed {} [concat $antenna --report $cases/antenna_unparsed.lyrdb --out $out/antenna_unparsed] \
  $out/antenna_unparsed/summary.txt {^FAIL strict antenna: unparsed value}
expect_failure antenna_missing {} [concat $antenna --gds $out/absent.gds --top cba_lane --out $out/antenna_missing] \
  $out/antenna_missing/summary.txt {^FAIL strict antenna: missing GDS}
if {[catch {exec {*}$antenna --report $cases/antenna_clean.lyrdb --out $out/antenna_clean >& $out/antenna_clean.log}]} {
  lappend results [list FAIL antenna_clean "the check failed on a report without a violation"]
} else {
  lappend results [list PASS antenna_clean "passed on a report without a violation"]
}

# LANE VIEWS AGAINST THE FLAT RUN
# Views that read 0.442 ns more setup slack on sym_q[6] than the flat run, as the
# released top's scalar views did.
expect_failure view_slack_excess {} [list tclsh eco/compare_pin_slacks.tcl $cases/pin_slacks_views.tsv \
  $cases/pin_slacks_flat.tsv 0.020 $out/view_slack_excess.txt] \
  $out/view_slack_excess.txt {^setup u_lane3/sym_q\[6\]: views 0\.456 flat 0\.014}

# SLEW TABLES
# Two timing models of a test cell that differ in an arc as well as in their values.
expect_failure slew_merge_other_arc {} [list tclsh tests/checks/slew_merge_case.tcl $cases/slew_model_ideal.lib \
  $cases/slew_model_other_arc.lib "0.0 0.5" 0.5 $out/slew_merge_other_arc.txt] \
  $out/slew_merge_other_arc.txt {^slew_merge\tFAIL\ttiming models at different slews differ}

# RESULT
set passed 0
foreach result $results {
  lassign $result verdict name detail
  puts [format "%-4s %-26s %s" $verdict $name $detail]
  if {$verdict eq "PASS"} {
    incr passed
  }
}
puts "SELFTEST [expr {$passed == [llength $results] ? "PASS" : "FAIL"}]: $passed of [llength $results] cases as expected"
exit [expr {$passed == [llength $results] ? 0 : 1}]
