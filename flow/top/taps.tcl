source flow/common/openroad.tcl
source flow/top/config.tcl
set build $::env(TOP_BUILD)
set corner $::env(TOP_CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set lane_lib $build/lane/${lane_master}_$corner.lib

# One corner a session, so that each view keeps its own clock-to-output.
read_liberty [stdcell_lib $corner_name]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner_name]
}
read_liberty $lane_lib
read_db $::env(TOP_TAPS_ODB)
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
source_scaled_rc :$corner
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  read_corner_spefs $::env(TOP_SPEF) $corner
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer Metal5
  set_wire_rc -signal -layer Metal5
  estimate_parasitics -placement
  set parasitics "placement estimate, Metal5 wire"
}

# LANE CLOCK PATHS
set file [open $lane_lib]
set text [read $file]
close $file
set start [string first {pin("clk")} $text]
if {$start < 0} {
  error "no clk pin in the lane's view"
}
set clock_pin_text [string range $text $start [expr {$start + 1500}]]
set path_pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $path_pattern] $clock_pin_text -> value]} {
    error "the lane's $corner view has no ${kind}_clock_tree_path on clk"
  }
  set lane_path($kind) $value
}

proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
proc early {pin} {
  return [get_property [get_pins $pin] arrival_min_rise]
}

# TAPS
# The common trunk up to the leg buffers' inputs is credited once, as the timer's
# common path pessimism removal would, so the spread is that of the legs alone.
set branch_pin clk_leg_buffer_hub_0/A
set taps [dict create]
foreach name $lanes {
  dict set taps $name $name/clk
}
dict set taps hub clk_hub_root/A
set lines {}
set latest -1e9
set earliest 1e9
set longest_leg 0.0
foreach name [dict keys $taps] {
  set pin [dict get $taps $name]
  set leg [expr {[late $pin] - [late $branch_pin]}]
  set longest_leg [expr {max($longest_leg, $leg)}]
  set latest [expr {max($latest, [late $pin])}]
  set earliest [expr {min($earliest, [early $pin])}]
  lappend lines [format "tap %-8s late %.3f early %.3f leg %.3f" $name [late $pin] [early $pin] $leg]
}
set credit [expr {[late $branch_pin] - [early $branch_pin]}]
set spread [expr {$latest - $earliest - $credit}]

# SINKS THROUGH THE HIERARCHY
# A lane's flops are taken at its tap plus the shortest and longest clock path of its
# view. The hub's flops and SRAMs are read directly.
set sink_late {}
set sink_early {}
foreach name $lanes {
  lappend sink_late [expr {[late $name/clk] + $lane_path(max)}]
  lappend sink_early [expr {[early $name/clk] + $lane_path(min)}]
}
set hub_late {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_hub/* $name]} continue
  lappend hub_late [late $name]
  lappend sink_late [late $name]
  lappend sink_early [early $name]
}
set insertion [tcl::mathfunc::max {*}$sink_late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$sink_late]}]
set skew_ocv [expr {$insertion - [tcl::mathfunc::min {*}$sink_early] - $credit}]

# REPORT
proc verdict {value limit} {
  return [expr {$value <= $limit ? "met" : "MISSED"}]
}
puts "corner $corner_name, [llength $hub_late] hub sinks, $parasitics parasitics, 5% OCV"
foreach line $lines {
  puts $line
}
puts [format "lane_clock_tree_path min %.3f max %.3f" $lane_path(min) $lane_path(max)]
puts [format "trunk_credit_ns %.3f" $credit]
puts [format "tap_spread_ns %.3f target %.3f %s" $spread $tap_spread_ns [verdict $spread $tap_spread_ns]]
puts [format "longest_leg_ns %.3f target %.3f %s" $longest_leg $leg_max_ns [verdict $longest_leg $leg_max_ns]]
puts [format "hub_sink_arrival_ns min %.3f max %.3f" [tcl::mathfunc::min {*}$hub_late] [tcl::mathfunc::max {*}$hub_late]]
puts [format "insertion_ns %.3f target %.3f %s" $insertion $insertion_max_ns [verdict $insertion $insertion_max_ns]]
puts [format "skew_ns %.3f skew_with_ocv_ns %.3f target %.3f %s" $skew $skew_ocv $skew_max_ns [verdict $skew_ocv $skew_max_ns]]
