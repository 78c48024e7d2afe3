source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set mode $::env(TOP_MODE)
set corner $::env(TOP_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# One corner a session, as sign-off times them, on the scaled extraction.
read_liberty [stdcell_lib $corner_name]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner_name]
}
read_liberty $build/lane/${lane_master}_$corner.lib
read_db $build/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
read_corner_spefs $build/6_final $corner

# SUMMARY
set cells 0.0
set hold_cells 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cells [expr {$cells + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_cells [expr {$hold_cells + $area}]
  }
}
set report [open $reports/6_final_${mode}_${corner}_timing.txt w]
puts $report "mode $mode, corner $corner_name, extracted"
puts $report "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $report "cell_area_um2 [format %.0f $cells]"
puts $report "hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_cells / $cells}]]"
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -digits 3 > $reports/6_final_${mode}_${corner}_setup_paths.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 3 > $reports/6_final_${mode}_${corner}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_${mode}_${corner}_electrical.txt
