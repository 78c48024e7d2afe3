source flow/common/openroad.tcl
set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set block_lefs [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : ""}]

read_db $::env(HANDOFF_ODB)
if {[[block] getName] ne $level} {
  error "$::env(HANDOFF_ODB) holds [[block] getName], not $level"
}

# ROUTED DATABASE
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$::env(HANDOFF_ODB) has no routed signal net"
}
puts "routed signal nets $routed"

# NETLIST
set spacers [lsort -unique [lmap inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  [$inst getMaster] getName
}]]
write_verilog -remove_cells $spacers $out/$level.v.tmp
file rename -force $out/$level.v.tmp $out/$level.v

# ANTENNA AREAS OF THE CELLS
# OpenROAD gives no Tcl access to a pin's antenna areas, so they are read from the
# LEF of every master: the kit's cells and SRAMs, and any hardened block below.
proc read_antenna_areas {files} {
  set areas [dict create]
  foreach path $files {
    set handle [open $path]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO {
          set macro [lindex $words 1]
          dict set areas $macro {}
        }
        PIN {
          set pin [lindex $words 1]
        }
        ANTENNAGATEAREA - ANTENNADIFFAREA {
          set key [list $pin [lindex $words 0]]
          set value [lindex $words 1]
          if {![dict exists $areas $macro $key] || [dict get $areas $macro $key] < $value} {
            dict set areas $macro $key $value
          }
        }
      }
    }
    close $handle
  }
  return $areas
}

set sram_lefs [lmap master [lsort -unique [lmap inst [[block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  [$inst getMaster] getName
}]] {sram_lef $master}]
set cell_areas [read_antenna_areas [concat [list $stdcell_lef] $sram_lefs $block_lefs]]

# ANTENNA AREAS OF THE PINS
# Each pin carries the gate area and the diffusion area that its net reaches inside
# the level: the gates of its loads, and its drivers and diodes.
set pin_areas [dict create]
set bare {}
foreach term [[block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set net [$term getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {![dict exists $cell_areas [$master getName]]} {
        error "no LEF gives the antenna areas of [$master getName]"
      }
      set areas [dict get $cell_areas [$master getName]]
      if {[dict exists $areas [list $pin ANTENNAGATEAREA]]} {
        set gate [expr {$gate + [dict get $areas [list $pin ANTENNAGATEAREA]]}]
      }
      if {[dict exists $areas [list $pin ANTENNADIFFAREA]]} {
        set diff [expr {$diff + [dict get $areas [list $pin ANTENNADIFFAREA]]}]
      }
    }
  }
  if {$gate == 0.0 && $diff == 0.0} {
    lappend bare [$term getName]
  }
  dict set pin_areas [$term getName] [list $gate $diff]
}
if {[llength $bare]} {
  error "[llength $bare] pins reach no gate and no diffusion: [lrange $bare 0 9]"
}

# OUTLINE
# The die is cut into rectangles, one for each run between two vertical edges in
# each band between the polygon's corners. An L gives two.
proc outline_rectangles {} {
  set points [[[block] getDieAreaPolygon] getPoints]
  set count [$points size]
  set edges {}
  set levels {}
  for {set i 0} {$i < $count} {incr i} {
    set from [$points get $i]
    set to [$points get [expr {($i + 1) % $count}]]
    lappend levels [$from getY]
    if {[$from getX] == [$to getX] && [$from getY] != [$to getY]} {
      lappend edges [list [$from getX] [expr {min([$from getY], [$to getY])}] [expr {max([$from getY], [$to getY])}]]
    }
  }
  set levels [lsort -integer -unique $levels]
  set rectangles {}
  foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
    set crossings [lsort -integer [lmap edge $edges {
      lassign $edge x bottom top
      if {$bottom > $low || $top < $high} continue
      set x
    }]]
    foreach {left right} $crossings {
      lappend rectangles [list [microns $left] [microns $low] [microns $right] [microns $high]]
    }
  }
  return $rectangles
}
set outline [outline_rectangles]

# ABSTRACT
# The writer's own obstruction covers the box of the shapes on each layer that it
# finds occupied. Each such routing layer is blocked over the whole outline instead,
# and the base layers that the writer lists for the top are left out. An outline
# that is no rectangle goes on the OVERLAP layer as well, so the notch of the top
# stays open to the chip.
set required [dict get {
  cba_lane {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  cba_top {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
} $level]
set clocks {clk ring_clk}

write_abstract_lef -bloat_occupied_layers $out/$level.lef.raw
set handle [open $out/$level.lef.raw]
set text [read $handle]
close $handle
file delete $out/$level.lef.raw
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
  error "the abstract of $level has no obstructions"
}
set occupied {}
foreach {match layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} {
    lappend occupied $layer
  }
}
foreach layer $required {
  if {$layer ni $occupied} {
    error "the abstract of $level leaves $layer open"
  }
}

proc rectangle_line {rectangle} {
  return "      RECT [join [lmap value $rectangle {format %.3f $value}]] ;"
}

set lines {}
set pin ""
set annotated 0
set skip 0
foreach line [split [string trimright $text \n] \n] {
  if {$skip} {
    if {$line eq "  END"} {
      set skip 0
    }
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin]} {
    lappend lines $line
    continue
  }
  if {$line eq "    USE SIGNAL ;" && [dict exists $pin_areas $pin]} {
    lappend lines [expr {$pin in $clocks ? "    USE CLOCK ;" : $line}]
    lassign [dict get $pin_areas $pin] gate diff
    if {$gate > 0} {
      lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    incr annotated
    continue
  }
  if {$line eq "  OBS"} {
    lappend lines $line
    foreach layer $occupied {
      lappend lines "    LAYER $layer ;"
      foreach rectangle $outline {
        lappend lines [rectangle_line $rectangle]
      }
    }
    if {[llength $outline] > 1} {
      lappend lines "    LAYER OVERLAP ;"
      foreach rectangle $outline {
        lappend lines [rectangle_line $rectangle]
      }
    }
    lappend lines "  END"
    set skip 1
    continue
  }
  lappend lines $line
}
if {$annotated != [dict size $pin_areas]} {
  error "antenna areas written on $annotated of [dict size $pin_areas] signal pins"
}
set handle [open $out/$level.lef.tmp w]
puts $handle [join $lines \n]
close $handle
file rename -force $out/$level.lef.tmp $out/$level.lef
puts "abstract: [dict size $pin_areas] signal pins with antenna areas, obstructions on [join $occupied {, }], outline of [llength $outline] rectangles"

# PARASITICS
# Extracted as sign-off extracts, with the capacitance of each corner scaled in its
# SPEF's unit line, so the views time as sign-off times the level.
write_corner_spefs $out/$level {slow typ fast}
