set odb_file $::env(PICTURE_ODB)
set out_file $::env(PICTURE_GEOMETRY)
set level $::env(PICTURE_LEVEL)
set bin_size [expr {$level eq "top" ? 25.0 : 20.0}]
set failures {}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_file.tmp w]
puts $out "level $level [$block getName]"
puts $out "bin $bin_size"

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# DIE AND CORE
# The polygon repeats its first point at the end, and a rectangular die gives four
# corners, so the top is only drawn when its outline has the notch.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set corner [list [um [$point getX]] [um [$point getY]]]
  if {$corner ni $corners} {
    lappend corners $corner
  }
}
if {[llength $corners] < 4} {
  lappend failures "no die polygon"
}
if {$level eq "top" && [llength $corners] < 6} {
  lappend failures "die outline has [llength $corners] corners, the notched top needs 6"
}
puts $out "die [join $corners]"
set core [$block getCoreArea]
puts $out "core [box_um $core]"

# LANES AND SRAMS
set lanes 0
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "cba_lane"} {
    puts $out "lane [$inst getName] [$inst getOrient] [box_um [$inst getBBox]]"
    incr lanes
  } elseif {[string match RM_IHPSG13_* $master]} {
    puts $out "sram [$inst getName] $master [box_um [$inst getBBox]]"
    incr srams
  }
}
if {$level eq "top" && $lanes == 0} {
  lappend failures "no cba_lane instance"
}
if {$srams == 0} {
  lappend failures "no SRAM instance"
}

# CELL DENSITY
# Cell area over bin area, binned by cell centre. Fill, decap, tap and antenna
# cells would make the whole core look full, so only logic cells count.
set origin_x [expr {double([$core xMin]) / $dbu}]
set origin_y [expr {double([$core yMin]) / $dbu}]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {fill|decap|tap|antenna} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key [list [expr {int(floor(($x - $origin_x) / $bin_size))}] [expr {int(floor(($y - $origin_y) / $bin_size))}]]
  set cell_area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[dict exists $area $key]} {
    set cell_area [expr {$cell_area + [dict get $area $key]}]
  }
  dict set area $key $cell_area
}
dict for {key cell_area} $area {
  lassign $key column row
  puts $out [format "density %.3f %.3f %.4f" [expr {$origin_x + $column * $bin_size}] [expr {$origin_y + $row * $bin_size}] \
    [expr {$cell_area / $bin_size / $bin_size}]]
}

# CLOCK NETS
# The top draws its scripted H-tree. The lane draws the root of its main clock,
# from the pin through the delay buffers to the first branch level of the tree.
if {$level eq "top"} {
  set groups {clk {^clk$} trunk {^clk_trunk_[0-9]+$} leg {^clk_leg_} tap {^clk_tap_} hub {^clk_hub$}}
} else {
  set groups {clk {^clk$} delay {^delaynet_[0-9]+_clk$} root {^clknet_0_clk$} branch {^clknet_[0-9]+_[0-9]+_[0-9]+_clk$}}
}
set drawn [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  foreach {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend drawn $group $net
    }
  }
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_paths [odb::dbWirePathItr]
foreach {group pattern} $groups {
  if {![dict exists $drawn $group]} {
    lappend failures "no clock net matching $pattern"
    continue
  }
  foreach net [dict get $drawn $group] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend failures "clock net [$net getName] has no routed wire"
      continue
    }
    $wire_paths begin $wire
    while {[$wire_paths getNextPath $path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        puts $out "wire [$net getName] [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
      }
    }

    # Tree buffers are the cells that drive the drawn nets.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [[$inst getMaster] getType] eq "CORE"} {
        puts $out "buffer [$inst getName] [[$inst getMaster] getName] [box_um [$inst getBBox]]"
      }
    }
  }
}
close $out

if {[llength $failures]} {
  foreach failure $failures {
    puts "PICTURE FAIL $odb_file: $failure"
  }
  file delete $out_file.tmp
  exit 1
}
file rename -force $out_file.tmp $out_file
puts "geometry of $level [$block getName]: [llength $corners] die corners, $lanes lanes, $srams SRAMs, [dict size $area] density bins, [dict size $drawn] clock net groups"
