source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set_thread_count $route_threads

set ::clock_tree_built 1
load_top_corners $build/9_named.odb
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]

# EXTRACTED PARASITICS
# Repair here works on the routed wires, from the SPEF of the session before.
read_corner_spefs $build/9_named {slow fast}
proc slack_lines {} {
  set lines {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $kind]]
      lappend lines [format "%s %s wns_ns %.3f tns_ns %.3f" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  return [join $lines \n]
}
set before [slack_lines]

# CELLS BEFORE
set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The test controls are freed as in the earlier repairs, so that scan and reset
# bypass paths keep their hold buffers.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports {scan_en test_mode}]
set after [slack_lines]
detailed_placement
check_placement -verbose

# CHANGED NETS
# Every net on a cell that is new, moved or resized loses its wires, so that the
# router joins it again from the new pins.
set changed 0
set rewired {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rewired [$net getName] $net
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco cells $changed nets rewired [dict size $rewired]"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  set repaired [repair_antennas $antenna_cell -iterations 3 -ratio_margin 10]
  if {!$repaired} break
  detailed_route -output_drc $reports/eco_drc_$round.rpt -verbose 1
}
check_antennas -report_file $reports/antennas_eco.txt
filler_placement $fill_cells
global_connect
check_placement -verbose

# REPORT
set report [open $reports/9_eco_timing.txt w]
puts $report "extracted parasitics of the routed top, before repair\n$before"
puts $report "\nafter repair, with routed parasitics on the nets left untouched\n$after"
puts $report "cells changed $changed, nets rewired [dict size $rewired]"
close $report

save_checkpoint $build/9_eco.odb
