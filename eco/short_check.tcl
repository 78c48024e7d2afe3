# SHORTS AGAINST THE CLOCK NETS
# Every wire and via of every signal net against those of the clock nets, which
# the ECO holds as fixed wires. A short is metal of two nets that overlaps or
# abuts on one layer. The detailed router reported no violation on a repeater
# round whose repeater input was reached by a via into a hub clock leaf's
# Metal2 wire; sign-off's LVS found the short. The check fails on any short, on
# a database without clock wires, and on a shape it cannot read.
source flow/common/openroad.tcl
set db $::env(ECO_DB)
set report_file $::env(ECO_REPORT)
read_db $db.odb
set block [ord::get_db_block]
set bin [expr {10 * [$block getDbUnitsPerMicron]}]

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Metal boxes of a net as {layer x1 y1 x2 y2}, vias split into their layers.
proc net_boxes {net} {
  global paths path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set via_boxes [$via getBoxes]
          set origin_x [expr {$x - ([[$via getBBox] xMin] + [[$via getBBox] xMax]) / 2}]
          set origin_y [expr {$y - ([[$via getBBox] yMin] + [[$via getBBox] yMax]) / 2}]
        } else {
          set via_boxes [$via getBoxes]
          set origin_x $x
          set origin_y $y
          if {$via_boxes ne ""} {
            set bbox [$via getBBox]
            set origin_x [expr {$x - ([$bbox xMin] + [$bbox xMax]) / 2}]
            set origin_y [expr {$y - ([$bbox yMin] + [$bbox yMax]) / 2}]
          }
        }
        if {![llength $via_boxes]} {
          error "via without boxes on [$net getName]"
        }
        foreach box $via_boxes {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          lappend boxes [list [$layer getName] [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# CLOCK WIRES
set bins [dict create]
set clock_nets 0
set clock_boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  incr clock_nets
  foreach box [net_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    incr clock_boxes
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins "$layer,$i,$j" [list [$net getName] $x1 $y1 $x2 $y2]
      }
    }
  }
}
if {$clock_boxes == 0} {
  error "no clock wire in $db"
}

# SIGNAL WIRES
set shorts {}
set signal_nets 0
set signal_boxes 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  incr signal_nets
  set name [$net getName]
  foreach box [net_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    incr signal_boxes
    set seen {}
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        if {![dict exists $bins "$layer,$i,$j"]} continue
        foreach other [dict get $bins "$layer,$i,$j"] {
          lassign $other clock cx1 cy1 cx2 cy2
          if {$x1 <= $cx2 && $cx1 <= $x2 && $y1 <= $cy2 && $cy1 <= $y2} {
            set key "$clock $layer $cx1 $cy1"
            if {$key in $seen} continue
            lappend seen $key
            lappend shorts [format "short %s %s with %s at (%.3f %.3f) to (%.3f %.3f)" $layer $name $clock \
              [microns [expr {max($x1, $cx1)}]] [microns [expr {max($y1, $cy1)}]] \
              [microns [expr {min($x2, $cx2)}]] [microns [expr {min($y2, $cy2)}]]]
          }
        }
      }
    }
  }
}

set report [open $report_file w]
puts $report "[file tail $db]: clock nets $clock_nets ($clock_boxes boxes), signal nets $signal_nets ($signal_boxes boxes), shorts [llength $shorts]"
foreach line $shorts {
  puts $report $line
}
close $report
puts "clock nets $clock_nets ($clock_boxes boxes), signal nets $signal_nets ($signal_boxes boxes), shorts [llength $shorts]"
if {[llength $shorts]} {
  error "[llength $shorts] shorts between signal and clock wires, see $report_file"
}
