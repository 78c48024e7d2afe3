source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/corners.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set_thread_count $route_threads

set ::clock_tree_built 1
load_corners $build/7_cts.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
# Metal2 and Metal3 carry most pin access, so they keep the most room in reserve.
# The queue channel between the SRAMs runs out of horizontal tracks first, so
# Metal3 and Metal5 keep less than Metal2.
set layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.1}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# OUTPUT DRIVE
# The top wires lane outputs straight to the neighbouring lanes and the hub, up
# to 0.6 pF in flat timing, so every output port buffer is made an 8x one.
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set strengthened 0
foreach port [[block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      $driver swapMaster $strong_buffer
      incr strengthened
    }
  }
}
puts "output buffers made 8x $strengthened"

# SRAM INPUT DRIVERS
# An SRAM input allows 0.595 ns of slew at the slow corner. The read enable of
# the third routed pass came out at 0.728 ns from a one-fold NOR over a 100 um
# net, where the global-route estimate had kept it within the limit, so every
# one-fold cell that drives an SRAM input is made two-fold before global routing.
# Swapped after it, the cells leave the estimator's parasitics inconsistent.
proc strengthen_sram_drivers {} {
  set strengthened 0
  foreach inst [[block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set name [[[$driver getInst] getMaster] getName]
        if {![regexp {^(sg13g2_.*)_1$} $name all base]} continue
        set stronger [[ord::get_db] findMaster ${base}_2]
        if {$stronger eq "NULL"} continue
        [$driver getInst] swapMaster $stronger
        incr strengthened
      }
    }
  }
  puts "SRAM input drivers made 2x $strengthened"
}
strengthen_sram_drivers
detailed_placement

# GLOBAL ROUTE
global_route -congestion_report_file $reports/8_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set before [timing_summary]

# TIMING REPAIR
# Routed wires cost the long paths up to a nanosecond against the placement
# estimate, so setup is repaired again here, and hold with both test ports free
# as at the clock tree. The setup margin covers the difference between these
# estimates and extracted parasitics, which reached 0.2 ns on port paths.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.2
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
# The incremental router can stop on a congested spot that a whole route clears,
# as on the lane with the 300 um tree, so such a case is routed again in full.
if {[catch {global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repaired.rpt} message]} {
  puts "incremental global route stopped: $message; routing every net again"
  global_route -congestion_report_file $reports/8_grt_congestion_repaired.rpt -verbose
}

# ELECTRICAL REPAIR
# The reroute after repair can send a net round an SRAM through the strip at the
# core edge, so slew and capacitance are repaired once more on the new routes.
# The slew margin is wide because the SRAM read enable stayed within its limit
# of 0.595 ns here and extraction found 0.66 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 10
# PORT DIODES
# The top reads this block from an abstract without antenna figures, so a long
# top net into one of its inputs could break the rule unseen. Each input port gets
# a diode beside each of the first four cells that it drives, placed after timing
# repair so that it stands beside any hold buffer that repair put on the port net.
# Placed before, they left link_next_in[11] at a Metal4 ratio of 226 in the third
# routed pass.
set antenna_diode sg13g2_antennanp
set diodes 0
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach port [[block] getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach load [lrange $loads 0 3] {
    lassign [$load getAvgXY] found x y
    set diode [odb::dbInst_create [block] $diode_master port_diode_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
}
puts "port diodes $diodes"
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -iterations 3 -ratio_margin 20
check_antennas -report_file $reports/8_grt_antenna.txt
global_connect

# TIMING
estimate_parasitics -global_routing
set report [open $reports/8_grt_timing.txt w]
puts $report "estimated parasitics from global route"
puts $report "\nbefore repair\n$before"
puts $report "\nafter repair\n[timing_summary]"
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/8_grt_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/8_grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_grt_electrical.txt
puts [timing_summary]

save_checkpoint $build/8_grt.odb
