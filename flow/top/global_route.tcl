source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/top/balance.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

# CORNERS
# Sign-off holds slew, capacitance and hold to every corner, and the typical one
# missed on its own at the output SRAM's data inputs. This stage loads all three,
# each with its own views, so that repair sees them together.
set ::clock_tree_built 1
set corner_names [list slow $slow_corner typ typ_1p20V_25C fast fast_1p32V_m40C]
define_corners {*}[dict keys $corner_names]
dict for {corner name} $corner_names {
  read_liberty -corner $corner [stdcell_lib $name]
  foreach macro $srams {
    read_liberty -corner $corner [sram_lib $macro $name]
  }
  read_liberty -corner $corner $build/lane/${lane_master}_$corner.lib
}
read_db $build/7_shift.odb
read_constraints $::env(TOP_SDC)
source_scaled_rc [dict keys $corner_names]

# EDGE DIODES
# The lane's abstract carries no antenna areas, so the router cannot see the gates
# behind a lane input or the lane's drivers. A diode goes beside every lane input,
# just outside the keep-out, and beside every top gate that a lane or a die input
# drives directly. Each diode is named after what it guards, so a second pass after
# repair adds only the missing ones. A name must not continue below an instance
# with a slash, or the timer takes the diode for a pin inside that instance and
# leaves its net without parasitics.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {name net x y} {
  if {[[block] findInst $name] ne "NULL"} {
    return
  }
  set inst [odb::dbInst_create [block] $::diode_master $name]
  $inst setLocation [expr {$x - [$::diode_master getWidth] / 2}] [expr {$y - [$::diode_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::diodes
}
proc guard_loads {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::antenna_cell} continue
    set cell [$inst getBBox]
    add_diode [$inst getName]_[[$load getMTerm] getName]_diode $net \
      [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]
  }
}
proc edge_diodes {} {
  set halo [dbu [expr {$::lane_halo + 2.0}]]
  foreach name $::lanes {
    set lane [[block] findInst $name]
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm isOutputSignal]} {
        guard_loads $net
        continue
      }
      # Step out of the lane across the nearest edge.
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $halo}] }
        1 { set x [expr {[$box xMax] + $halo}] }
        2 { set y [expr {[$box yMin] - $halo}] }
        3 { set y [expr {[$box yMax] + $halo}] }
      }
      add_diode ${name}_[[$iterm getMTerm] getName]_diode $net $x $y
    }
  }
  foreach term [[block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
    if {[[$term getNet] getSigType] ni {SIGNAL CLOCK}} continue
    guard_loads [$term getNet]
  }
}
edge_diodes
puts "edge diodes $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The lower layers are held back the most, which keeps Metal2 free for pin access
# and shortens detailed routing. The clock's trunk, legs and upper tree levels take
# Metal5 and TopMetal1.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $tree_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Placement estimates missed long nets out of the lanes, whose slew reached 5.8 ns
# once routed, and the hub's clock tree. Both are repaired here on the routes, with
# the test controls free as after the tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental

# The hub's tree is brought the rest of the way to the lanes on the routes.
lassign [balance_hub global_routing $build/lane/${lane_master}_slow.lib 0.0] padding trims
puts "balance on global routes: $padding padding and $trims trim buffers"

repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
set sram_clocks [get_pins [lmap sram [instances_of $srams] {string cat [$sram getName] /A_CLK}]]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clocks
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
unset_clock_uncertainty -hold $sram_clocks
edge_diodes
puts "edge diodes after repair $diodes"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ANTENNAS
repair_antennas $antenna_cell -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/antennas_grt.txt

# TIMING
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ELECTRICAL
set electrical [dict create]
foreach corner [dict keys $corner_names] {
  set file $reports/8_grt_electrical_$corner.txt
  report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  dict set electrical $corner [llength [regexp -all -inline {\(VIOLATED\)} [read $handle]]]
  close $handle
}
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/8_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/8_grt_hold_paths.txt
set report [open $reports/8_grt_timing.txt w]
puts $report "setup_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $report "hold_tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $report "edge_diodes $diodes"
puts $report "balance_padding_buffers $padding"
puts $report "balance_trim_buffers $trims"
foreach corner [dict keys $corner_names] {
  set path [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
  puts $report "hold_wns_${corner}_ns [format %.3f [get_property $path slack]]"
  puts $report "electrical_misses_$corner [dict get $electrical $corner]"
}
close $report

save_checkpoint $build/8_grt.odb
