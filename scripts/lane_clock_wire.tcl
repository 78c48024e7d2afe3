source flow/common/platform.tcl
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(WIRE_CORNER)]
set spef [string map [list CORNER $corner] $::env(WIRE_SPEF)]
set table [string map [list CORNER $corner] $::env(WIRE_TABLE)]

# LANE
read_liberty [stdcell_lib $corner]
read_liberty [sram_lib RM_IHPSG13_1P_1024x64_c2_bm_bist $corner]
read_verilog $::env(WIRE_NETLIST)
link_design cba_lane
read_spef $spef

# WIRE FROM THE CLOCK PIN
# Driven by an ideal source, the arrival at each cell on the lane's clk net is the
# delay of the lane's own wire from the pin. The flat run takes it off to read the
# tap at the pin, since a hierarchical pin has no arrival of its own.
create_clock -name clk -period 10.0 [get_ports clk]
set_input_transition 0.0 [get_ports clk]
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null

set loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[$pin is_load]} {
    lappend loads $pin
  }
}
if {![llength $loads]} {
  error "no cell on the lane's clk net"
}
set handle [open $table.tmp w]
foreach pin $loads {
  puts $handle [join [list [get_full_name $pin] [format %.6f [get_property $pin arrival_max_rise]]] \t]
}
close $handle
file rename -force $table.tmp $table
