source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set mode $::env(TOP_MODE)
set stages {func {7_htree 7_repair} shift {7_repair 7_shift}}
lassign [dict get $stages $mode] source target

# The SDC is read once the tree is built, so that the port budgets count from the
# tree's mean arrival and every clock is propagated.
set ::clock_tree_built 1
if {$mode eq "func"} {
  load_top_corners $build/$source.odb
} else {
  load_top $build/$source.odb
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $tree_layers -]
estimate_parasitics -placement

# TEST CONTROLS
# In the functional pass both controls are freed, as at placement, so the scan and
# reset bypass paths are repaired with the functional clock. The shift pass keeps
# the shift SDC's case analysis, which is what sign-off times.
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# ELECTRICAL REPAIR
if {$mode eq "func"} {
  repair_design
}

# SETUP AND HOLD
# Hold buffers are capped below the share of cell area that the specification
# allows, counted in instances of the smallest delay cell. The SRAMs' inputs are
# repaired to a wider hold margin, given as uncertainty at their clock pins for
# the repair alone.
set before [dict get [utilization] cell_area]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set sram_clocks [get_pins [lmap sram [instances_of $srams] {string cat [$sram getName] /A_CLK}]]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
unset_clock_uncertainty -hold $sram_clocks
set after [dict get [utilization] cell_area]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set report [open $reports/${target}_timing.txt w]
puts $report "mode $mode"
puts $report "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $report "cell_area_before_um2 [format %.0f $before]"
puts $report "cell_area_after_um2 [format %.0f $after]"
puts $report "added_share_pct [format %.2f [expr {100.0 * ($after - $before) / $before}]]"
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${target}_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${target}_hold_paths.txt

save_checkpoint $build/$target.odb
