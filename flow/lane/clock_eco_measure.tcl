source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/eco_common.tcl
source flow/lane/clock_eco_common.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set stem $::env(LANE_CLOCK_DB)

set ::clock_tree_built 1
load_lane_eco $build/$stem.odb constraints/cba_lane_func.sdc
read_corner_spefs $build/$::env(LANE_CLOCK_SPEF) [dict keys $eco_corners]
report_parasitic_annotation

# SINK ARRIVALS
set sinks [clock_sinks]
write_sinks $sinks $reports/${stem}_sinks.txt
clock_cell_table $reports/${stem}_clock_cells.txt

# SUMMARY
set report [open $reports/${stem}_arrivals.txt w]
puts $report "$stem, clk sinks [llength $sinks], late arrivals from extracted parasitics"
foreach corner {slow fast} index {0 1} {
  set times [lmap sink $sinks {lindex $sink $index}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lassign [arrival_window $times] mean
  puts $report [format "%s min %.3f max %.3f spread %.3f mean %.3f" $corner $low $high [expr {$high - $low}] $mean]
}
set times [lmap sink $sinks {lindex $sink 0}]
lassign [arrival_window $times] mean low high
puts $report [format "slow window %.3f to %.3f, sinks below %d, above %d" $low $high \
  [llength [lmap time $times {expr {$time < $low ? 1 : [continue]}}]] \
  [llength [lmap time $times {expr {$time > $high ? 1 : [continue]}}]]]
close $report
