source flow/common/openroad.tcl
source flow/lane/eco_common.tcl
set corner $::env(WIRE_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set minimum [expr {[info exists ::env(WIRE_MIN_UM)] ? $::env(WIRE_MIN_UM) : 500.0}]

read_liberty [stdcell_lib $corner_name]
foreach lib [split $::env(WIRE_LIBS)] {
  read_liberty [string map [list CORNER $corner_name] $lib]
}
read_db $::env(WIRE_ODB)
read_corner_spefs $::env(WIRE_SPEF) $corner

# WIRE CAPACITANCE PER LENGTH
# Extracted wire capacitance of long two-pin signal nets whose wire runs mostly
# on Metal3 and Metal4, against their routed length.
set rows {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} continue
  set lengths [dict create]
  set total 0
  foreach shape [wire_shapes $net] {
    lassign $shape layers x1 y1 x2 y2
    if {[llength $layers] != 1} continue
    set length [microns [expr {max($x2 - $x1, $y2 - $y1)}]]
    set layer [lindex $layers 0]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    set total [expr {$total + $length}]
  }
  if {$total < $minimum} continue
  set channel 0.0
  foreach layer {Metal3 Metal4} {
    if {[dict exists $lengths $layer]} {
      set channel [expr {$channel + [dict get $lengths $layer]}]
    }
  }
  if {$channel < 0.8 * $total} continue
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no wire capacitance reported for [$net getName]"
  }
  set wire [expr {$high eq "" ? $low : $high}]
  lappend rows [list [$net getName] $total [expr {1000.0 * $wire / $total}]]
}
# RESISTANCE
# The resistors of each net are summed from the SPEF, which for a two-pin net is
# its wire with its vias.
set wanted [dict create]
foreach row $rows {
  dict set wanted [string map {\\ ""} [lindex $row 0]] 0.0
}
set ids [dict create]
set file [open $::env(WIRE_SPEF)_$corner.spef]
set current ""
set section ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && $section eq ""} {
    set name [string map {\\ ""} $name]
    if {[dict exists $wanted $name]} {
      dict set ids *$id $name
    }
  } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
    set section net
    set current [expr {[dict exists $ids $id] ? [dict get $ids $id] : ""}]
    set resistors 0
  } elseif {$line eq "*RES"} {
    set resistors 1
  } elseif {[string match {\**} $line]} {
    set resistors 0
  } elseif {$current ne "" && $resistors && [llength $line] == 4} {
    dict set wanted $current [expr {[dict get $wanted $current] + [lindex $line 3]}]
  }
}
close $file
set rows [lmap row $rows {
  set ohms [dict get $wanted [string map {\\ ""} [lindex $row 0]]]
  if {$ohms <= 0} {
    error "no resistors found for [lindex $row 0] in the SPEF"
  }
  list {*}$row [expr {$ohms / [lindex $row 1]}]
}]

if {[llength $rows] < 5} {
  error "only [llength $rows] nets of $minimum um or more on Metal3 and Metal4"
}
set values [lsort -real [lmap row $rows {lindex $row 2}]]
set ohms [lsort -real [lmap row $rows {lindex $row 3}]]
set report [open $::env(WIRE_REPORT) w]
puts $report [format "corner %s nets %d median_ff_per_um %.4f lowest %.4f highest %.4f" $corner [llength $rows] \
  [lindex $values [expr {[llength $values] / 2}]] [lindex $values 0] [lindex $values end]]
puts $report [format "median_ohm_per_um %.3f lowest %.3f highest %.3f" \
  [lindex $ohms [expr {[llength $ohms] / 2}]] [lindex $ohms 0] [lindex $ohms end]]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
  puts $report [format "net %s length_um %.1f ff_per_um %.4f ohm_per_um %.3f" {*}$row]
}
close $report
