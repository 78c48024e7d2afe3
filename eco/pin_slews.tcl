source flow/common/openroad.tcl
source flow/top/config.tcl
source eco/config.tcl
set corner $::env(ECO_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set stem $::env(ECO_DB)

# One corner a session, with the lane views that carry the bound.
read_liberty [stdcell_lib $corner_name]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner_name]
}
set lane_lib $::env(TOP_BUILD)/lane/${lane_master}_$corner.lib
read_liberty $lane_lib
read_db $stem.odb
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
read_corner_spefs $stem $corner

# LIMITS
# The max_transition of each input pin, as the lane's view gives it.
set file [open $lane_lib]
set text [read $file]
close $file
set limits [dict create]
foreach {all name limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;\s*max_transition : ([0-9.]+);} $text] {
  dict set limits $name $limit
}

# LANE INPUT SLEWS
# Every data input pin of every lane, worst first. The clock pins belong to the
# H-tree and are reported by its own checks.
set rows {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects [get_cells $lane] -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {clk ring_clk}} continue
    set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : "none"}]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || ![string is double -strict $limit]} {
      error "no slew or no limit at [get_full_name $pin]: slew \"$slew\", limit \"$limit\""
    }
    lappend rows [list [get_full_name $pin] $slew $limit]
  }
}
if {[llength $rows] < 4} {
  error "only [llength $rows] lane input pins found"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over [llength [lmap row $rows {if {[lindex $row 1] > [lindex $row 2]} {set row} else continue}]]
set report [open $::env(ECO_REPORT) w]
puts $report "[file tail $stem], corner $corner, lane input pins [llength $rows], over their max_transition $over"
puts $report [format "worst_slew_ns %.3f at %s, limit %.3f" [lindex $rows 0 1] [lindex $rows 0 0] [lindex $rows 0 2]]
foreach row [lrange $rows 0 19] {
  puts $report [format "pin %-28s slew %.3f limit %.3f" {*}$row]
}
close $report
if {$over && ![info exists ::env(ECO_REPORT_ONLY)]} {
  error "$over lane input pins over their max_transition at $corner"
}
