source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set mode $::env(LANE_MODE)
set corner $::env(LANE_CORNER)
set corner_name [dict get [list slow $slow_corner typ typ_1p20V_25C fast $fast_corner] $corner]

# One corner a session, as sign-off times them, on the scaled extraction.
read_liberty [stdcell_lib $corner_name]
foreach macro $macros {
  read_liberty [sram_lib $macro $corner_name]
}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
read_corner_spefs $build/6_final $corner

# SUMMARY
proc slack {kind} {
  return [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
proc negative_slack {kind} {
  return [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
}
set stem $reports/6_final_${mode}_$corner
set summary [open ${stem}_timing.txt w]
puts $summary "mode $mode, corner $corner_name, extracted"
puts $summary "setup_wns_ns [slack max]"
puts $summary "setup_tns_ns [negative_slack max]"
puts $summary "hold_wns_ns [slack min]"
puts $summary "hold_tns_ns [negative_slack min]"
close $summary
report_checks -path_delay max -group_path_count 10 -digits 3 > ${stem}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > ${stem}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_electrical.txt
