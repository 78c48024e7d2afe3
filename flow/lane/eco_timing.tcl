source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/eco_common.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set stem $::env(LANE_ECO_DB)
set mode $::env(LANE_MODE)

set ::clock_tree_built 1
load_lane_eco $build/$stem.odb $::env(LANE_SDC)
read_corner_spefs $build/$stem [dict keys $eco_corners]
report_parasitic_annotation

# REPORT
set report [open $reports/${stem}_${mode}_timing.txt w]
puts $report "$stem, mode $mode, extracted parasitics"
puts $report [eco_summary]
puts $report [eco_electrical $reports/${stem}_${mode}_electrical]
close $report
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/${stem}_${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stem}_${mode}_hold_paths.txt
