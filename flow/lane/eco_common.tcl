# CLOCK NETWORK
# Nets from the clock ports through buffers, inverters and clock gates, down to
# the register, SRAM and partition clock pins. The instances that drive them are
# returned with them, the tree builder's dummy loads (clkload*, outputs open)
# included.
set clock_pass_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}

proc clock_network {ports} {
  set nets [dict create]
  set insts [dict create]
  set queue {}
  foreach port $ports {
    set net [[[block] findBTerm $port] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set passes 0
      foreach pattern $::clock_pass_masters {
        if {[string match $pattern $master]} {
          set passes 1
          break
        }
      }
      if {!$passes} continue
      # A clock gate passes the clock from CLK only, not from its enables.
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set insts [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return [list $nets $insts]
}

# WIRE SHAPES
# Every segment and via of a net's routing as {layers box}, sorted, so that two
# snapshots compare equal exactly when the wires are the same. One iterator serves
# every call.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_path_shape [odb::dbWirePathShape]

proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths $::wire_paths
  set path $::wire_path
  set path_shape $::wire_path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $shapes]
}

# Pin boxes of a net's instance and port terminals, as {layer box}. An instance
# pin is taken as its bounding box on each layer that its shapes use.
proc terminal_boxes {net} {
  set terminals {}
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
    }
    set bbox [$iterm getBBox]
    set boxes [lmap layer $layers {list $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]}]
    lappend terminals [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [list [$bterm getName] $boxes]
  }
  return $terminals
}

proc boxes_touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Root of a shape's piece, in the caller's parent array.
proc shape_root {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# CONNECTIVITY
# Shapes that touch on a common layer are joined, and a via joins its two layers.
# Returns the terminals that are not joined to the driver's piece, or the word
# "unrouted" for a net of two or more terminals without wires.
proc open_terminals {net} {
  set terminals [terminal_boxes $net]
  if {[llength $terminals] < 2} {
    return {}
  }
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    return unrouted
  }

  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layers_i
    set box_i [lrange [lindex $shapes $i] 1 4]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layers_j
      set common 0
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set common 1
        }
      }
      if {!$common || ![boxes_touch $box_i [lrange [lindex $shapes $j] 1 4]]} continue
      set parent([shape_root $i]) [shape_root $j]
    }
  }

  # A pin is metal too, and can join two pieces that land on it apart.
  set touched {}
  foreach terminal $terminals {
    lassign $terminal name boxes
    set hits {}
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $shapes $i] layers
      foreach box $boxes {
        if {[lindex $box 0] in $layers && [boxes_touch [lrange $box 1 4] [lrange [lindex $shapes $i] 1 4]]} {
          lappend hits $i
          break
        }
      }
    }
    foreach hit [lrange $hits 1 end] {
      set parent([shape_root $hit]) [shape_root [lindex $hits 0]]
    }
    lappend touched [list $name [lindex $hits 0]]
  }

  set first ""
  foreach entry $touched {
    if {[lindex $entry 1] ne ""} {
      set first [shape_root [lindex $entry 1]]
      break
    }
  }
  set open {}
  foreach entry $touched {
    lassign $entry name hit
    if {$hit eq "" || [shape_root $hit] != $first} {
      lappend open $name
    }
  }
  return $open
}

# HELD WIRES
# The router takes a net whose wire is encoded as FIXED for a fixed obstacle and
# never rips it. The type is stored in each path of the wire, so the wire is
# decoded and written again with every path FIXED and nothing else changed.
proc fix_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path [$decoder getLayer]] }
      1 { lappend ops [list junction [$decoder getJunctionValue]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      3 { lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # A patch is stored as four offsets from the last point, which the
        # decoder cannot hand to Tcl, so they are read from the wire's data.
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lset ops end end+1 [$decoder getRule] }
      12 { break }
      default { error "wire of [$net getName]: unknown opcode $op" }
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set args [lassign $op kind]
    switch -- $kind {
      path { $encoder newPath [lindex $args 0] FIXED {*}[lrange $args 1 end] }
      junction { $encoder newPath [lindex $args 0] FIXED {*}[lrange $args 1 end] }
      short { $encoder newPathShort [lindex $args 0] [lindex $args 1] FIXED {*}[lrange $args 2 end] }
      vwire { $encoder newPathVirtualWire [lindex $args 0] [lindex $args 1] FIXED {*}[lrange $args 2 end] }
      point { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
}

# The raw words of a wire, to prove that a rewrite changed nothing but the type.
proc wire_words {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [lmap index [lsearch -all [lrepeat [$wire length] 0] 0] {$wire getData $index}]
}

# Snapshot of every held net's wires, by name.
proc held_shapes {nets} {
  set snapshot [dict create]
  dict for {name net} $nets {
    dict set snapshot $name [wire_shapes $net]
  }
  return $snapshot
}

# Held nets whose wires differ from the snapshot, and held nets left open.
proc check_held {nets snapshot} {
  set changed {}
  set open {}
  dict for {name net} $nets {
    if {[wire_shapes $net] ne [dict get $snapshot $name]} {
      lappend changed $name
    }
    set missing [open_terminals $net]
    if {[llength $missing]} {
      lappend open "$name: $missing"
    }
  }
  return [list $changed $open]
}

# CORNERS
# The ECO times the slow, typical and fast corners in one session. Sign-off times
# them one at a time from the same SPEF files.
set eco_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc eco_summary {} {
  set lines {}
  foreach corner [dict keys $::eco_corners] {
    foreach kind {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $kind]]
      lappend lines [format "%-4s %-5s wns_ns %7.3f tns_ns %8.3f" $corner \
        [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  return [join $lines \n]
}

# Slew, capacitance and fanout misses at each corner, with the full list in FILE_CORNER.txt.
proc eco_electrical {file} {
  set lines {}
  foreach corner [dict keys $::eco_corners] {
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > ${file}_$corner.txt
    set handle [open ${file}_$corner.txt]
    set text [read $handle]
    close $handle
    lappend lines [format "%-4s electrical_misses %d" $corner [llength [regexp -all -inline -line {VIOLATED\)?$} $text]]]
  }
  return [join $lines \n]
}

# The lane with its three corners, read from the database and the SDC of the mode.
proc load_lane_eco {odb sdc} {
  define_corners {*}[dict keys $::eco_corners]
  dict for {corner name} $::eco_corners {
    read_liberty -corner $corner [stdcell_lib $name]
    foreach macro $::macros {
      read_liberty -corner $corner [sram_lib $macro $name]
    }
  }
  read_db $odb
  read_constraints $sdc
  source_scaled_rc [dict keys $::eco_corners]
}

# The top with its three corners, each with the lane's own view of that corner.
proc load_top_eco {odb} {
  define_corners {*}[dict keys $::eco_corners]
  dict for {corner name} $::eco_corners {
    read_liberty -corner $corner [stdcell_lib $name]
    foreach macro $::srams {
      read_liberty -corner $corner [sram_lib $macro $name]
    }
    read_liberty -corner $corner $::env(TOP_BUILD)/lane/${::lane_master}_$corner.lib
  }
  read_db $odb
  read_constraints $::env(TOP_SDC)
  source_scaled_rc [dict keys $::eco_corners]
}
