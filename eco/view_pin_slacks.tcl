source flow/common/platform.tcl
set mode $::env(VIEW_MODE)
set corner_role $::env(VIEW_CORNER)
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner_role]
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# TOP WITH THE LANE VIEWS
# Set up as the flat run is, with the lanes as their Liberty views.
read_liberty [stdcell_lib $corner]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner]
}
set lane_lib [string map [list CORNER $corner_role] $::env(VIEW_LANE_LIB)]
set top_spef [string map [list CORNER $corner] $::env(VIEW_TOP_SPEF)]
foreach file [list $lane_lib $::env(VIEW_TOP_NETLIST) $top_spef] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_liberty $lane_lib
read_verilog $::env(VIEW_TOP_NETLIST)
link_design cba_top
set ::clock_tree_built 1
read_sdc constraints/cba_top_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $top_spef

# LANE INPUT PIN SLACKS
set out [open $::env(VIEW_OUT).tmp w]
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_property $pin lib_pin_name]
    # The top's netlist joins the lane's supply pins, which the views list as
    # inputs and the flat run's lane netlist does not have.
    if {$port in {clk ring_clk VDD VSS}} continue
    set row [list $lane/$port]
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      lappend row [expr {[finite $value] ? [format %.3f $value] : "none"}]
    }
    puts $out [join $row \t]
  }
}
close $out
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
