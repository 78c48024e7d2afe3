source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
source flow/top/held.tcl
source flow/top/shorts.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set step $::env(TOP_CLOCK_STEP)
set ::clock_tree_built 1
set clock_pin_slew_ns 0.140          ;# 10 ps inside the specification's 150 ps
set clock_pin_slew_target_ns 0.130   ;# pins above this move to another leaf
set clock_move_distance 100.0        ;# um to the new leaf's nearest sink

# CLOCK PIN SLEWS
# The specification bounds the clock slew at the typical corner. One session with
# that corner alone, as sign-off times it, lists the slew at every register clock
# pin; the SRAMs' clock pins are judged by their own limits.
if {$step eq "slews"} {
  set stem $::env(TOP_CLOCK_DB)
  set spef [expr {[info exists ::env(TOP_CLOCK_SPEF)] ? $::env(TOP_CLOCK_SPEF) : $stem}]
  read_liberty [stdcell_lib typ_1p20V_25C]
  foreach macro $srams {
    read_liberty [sram_lib $macro typ_1p20V_25C]
  }
  read_liberty $build/lane/${lane_master}_typ.lib
  read_db $build/$stem.odb
  # The netlist for the clock window session, which times the lanes' netlists in
  # their slots.
  if {[info exists ::env(TOP_CLOCK_NETLIST)]} {
    write_verilog $::env(TOP_CLOCK_NETLIST).tmp
    file rename -force $::env(TOP_CLOCK_NETLIST).tmp $::env(TOP_CLOCK_NETLIST)
  }
  read_constraints $::env(TOP_SDC)
  source_scaled_rc :typ
  read_corner_spefs $build/$spef typ
  set lines {}
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew > $clock_pin_slew_ns} {
      incr over
    }
    lappend lines [format "%.4f %s %s" $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  set report [open $reports/${stem}_clock_slews.txt w]
  puts $report "register clock pins [llength $lines], over $clock_pin_slew_ns ns at the typical corner $over"
  puts $report [join [lsort -real -decreasing -index 0 $lines] \n]
  close $report
  if {$over && [info exists ::env(TOP_CLOCK_CHECK)]} {
    error "$over register clock pins over $clock_pin_slew_ns ns at the typical corner, see $reports/${stem}_clock_slews.txt"
  }
  exit
}

if {$step ne "eco"} {
  error "TOP_CLOCK_STEP must be slews or eco, not $step"
}

# CLOCK ECO
# Runs on the ECO rounds' result. Cells whose nets short a held clock wire move
# off it, and register clock pins over the slew bound go to the nearest leaf of
# their own subtree. Only what changes is routed again.
set eco_in $::env(TOP_CLOCK_IN)
set eco_out $::env(TOP_CLOCK_OUT)
load_top_eco $build/$eco_in.odb
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]

lassign [clock_network {clk ring_clk}] held_nets held_insts
set shorts [held_shorts $held_nets]
puts "shorts against held clock nets [llength $shorts]"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pass {inst} {
  foreach pattern $::clock_pass_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock gates and inverters between a clock net and its port. Two nets with the
# same list carry the same clock.
proc clock_ancestry {net} {
  set chain {}
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master] || [string match sg13g2_inv_* $master]} {
      lappend chain [$driver getName]
    }
    set input [$driver findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $chain]
}

# A leaf net: driven by a buffer, every load a sink.
proc leaf_loads {net} {
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      if {[clock_pass [$iterm getInst]]} {
        return {}
      }
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return {}
  }
  return $loads
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

# CELLS AT A SHORT
# The cell of the shorted net whose pin lies nearest the short.
set moved_cells [dict create]
foreach short $shorts {
  lassign $short net_name held_name layer x y
  set net [[block] findNet $net_name]
  set nearest ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set gap [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    if {$nearest eq "" || $gap < [lindex $nearest 1]} {
      set nearest [list $inst $gap]
    }
  }
  if {$nearest eq ""} {
    error "no cell on $net_name at the short with $held_name"
  }
  dict set moved_cells [[lindex $nearest 0] getName] [lindex $nearest 0]
  puts "short $net_name with $held_name on $layer at $x $y: moving [[lindex $nearest 0] getName]"
}

# CLOCK PINS OVER THE SLEW BOUND
set handle [open $reports/${eco_in}_clock_slews.txt]
set slew_lines [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set clock_moves {}
set touched_clock [dict create]
foreach line $slew_lines {
  lassign [regexp -all -inline {\S+} $line] slew pin_name net_name
  if {$slew <= $clock_pin_slew_target_ns} break
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set inst [$iterm getInst]
  set from [$iterm getNet]
  set ancestry [clock_ancestry $from]
  set best ""
  dict for {name net} $held_nets {
    if {$net eq $from} continue
    set loads [leaf_loads $net]
    if {![llength $loads] || [llength $loads] >= $max_clock_fanout} continue
    if {[clock_ancestry $net] ne $ancestry} continue
    set gap [tcl::mathfunc::min {*}[lmap load $loads {distance $inst [$load getInst]}]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq "" || [lindex $best 1] > $clock_move_distance} {
    error "no leaf of the same clock within $clock_move_distance um for $pin_name"
  }
  lassign $best to gap
  puts "clock pin $pin_name at $slew ns: [$from getName] to [$to getName], [format %.1f $gap] um from its nearest sink"
  lappend clock_moves [list $iterm $from $to]
  dict set touched_clock [$from getName] $from
  dict set touched_clock [$to getName] $to
}

# CLOCK BALANCE PLAN
# Edits planned by the clock window session (flow/top/clock_window.tcl) from the
# flat arrivals: a late gated group's gate climbs its tree, and trim buffers go in
# front of early groups.
set plan {}
if {[info exists ::env(TOP_CLOCK_PLAN)]} {
  set handle [open $::env(TOP_CLOCK_PLAN)]
  foreach line [split [string trim [read $handle]] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    switch [lindex $words 0] {
      move -
      bypass -
      place -
      trim {
        lappend plan $words
      }
      default {
        error "unparsed line of the clock plan: $line"
      }
    }
  }
  close $handle
}
# The timer's names have plain brackets, and the database's escape them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc plan_iterm {name} {
  set inst [[block] findInst [file dirname $name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [db_name [file dirname $name]]]
  }
  if {$inst eq "NULL"} {
    error "no instance [file dirname $name] in the database"
  }
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected pin $name in the database"
  }
  return $iterm
}
proc plan_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the database"
  }
  return $net
}
set round [expr {[info exists ::env(TOP_CLOCK_ROUND)] ? $::env(TOP_CLOCK_ROUND) : 1}]
set move_distance_max 100.0       ;# um from the gate to the new net's nearest pin
set clone_distance_max 600.0      ;# um from the gate to a clone's input net
set clone_share_max 300.0         ;# um from a clone's first gate to another gate it takes
set place_distance_max 300.0      ;# um from a placed leaf to its registers' centre
set place_span_min 200.0          ;# um from a leaf's registers' centre to its driver, below which it stays
set place_settled 20.0            ;# um from the place, within which a buffer stays
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set place_to [dict create]
set move_to [dict create]
set added_loads [dict create]
set clones [dict create]           ;# clone name: {listed net, driver, first gate, loads}
proc input_load_count {net} {
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {[dict exists $::added_loads [$net getName]]} {
    incr loads [dict get $::added_loads [$net getName]]
  }
  return $loads
}
proc input_loads_now {net} {
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
proc nearest_pin {inst net} {
  return [tcl::mathfunc::min {*}[lmap terminal [$net getITerms] {distance $inst [$terminal getInst]}]]
}
foreach edit $plan {
  switch [lindex $edit 0] {
    move {
      # The nearest listed net with room for one more load, if a short wire
      # reaches it: every added wire on a net of the tree slows all the sinks
      # below it. Otherwise a clone of a listed net's driver, on the same input
      # net and beside that net's pin nearest the gate, drives the gate, so the
      # input net gains one pin and a short wire; later gates near the first
      # share the clone.
      set iterm [plan_iterm [lindex $edit 1]]
      set gate [$iterm getInst]
      set best ""
      foreach name [lrange $edit 2 end] {
        set net [plan_net $name]
        # One added gate a net: more would slow every branch below it.
        if {[dict exists $added_loads $name] || [input_loads_now $net] >= $max_clock_fanout} continue
        set gap [nearest_pin $gate $net]
        if {$gap > $move_distance_max} continue
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $net $gap]
        }
      }
      if {$best ne ""} {
        set net [lindex $best 0]
        dict set move_to [lindex $edit 1] [list net $net]
        dict incr added_loads [$net getName]
        dict set touched_clock [[$iterm getNet] getName] [$iterm getNet]
        dict set touched_clock [$net getName] $net
        continue
      }
      set shared ""
      dict for {clone entry} $clones {
        lassign $entry listed driver first loads
        if {$listed in [lrange $edit 2 end] && $loads < $max_clock_fanout && [distance $gate $first] <= $clone_share_max} {
          set shared $clone
          break
        }
      }
      if {$shared ne ""} {
        dict set clones $shared [lreplace [dict get $clones $shared] 3 3 [expr {[lindex [dict get $clones $shared] 3] + 1}]]
        dict set move_to [lindex $edit 1] [list clone $shared]
        dict set touched_clock [[$iterm getNet] getName] [$iterm getNet]
        continue
      }
      foreach name [lrange $edit 2 end] {
        set driver [[[plan_net $name] getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {[input_load_count $input] >= $max_clock_fanout} continue
        if {[nearest_pin $gate $input] > $clone_distance_max} continue
        set clone clk_clone_eco${round}_[dict size $clones]
        dict set clones $clone [list $name $driver $gate 1]
        dict incr added_loads [$input getName]
        dict set move_to [lindex $edit 1] [list clone $clone]
        dict set touched_clock [[$iterm getNet] getName] [$iterm getNet]
        dict set touched_clock [$input getName] $input
        set shared $clone
        break
      }
      if {$shared eq ""} {
        puts "no listed net or driver within $move_distance_max um with room for [lindex $edit 1]"
      }
    }
    bypass {
      set inst [[block] findInst [lindex $edit 1]]
      if {$inst eq "NULL"} {
        set inst [[block] findInst [db_name [lindex $edit 1]]]
      }
      if {$inst eq "NULL"} {
        error "no instance [lindex $edit 1] to bypass"
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      dict set touched_clock [$input getName] $input
      dict set touched_clock [$output getName] $output
    }
    trim {
      foreach pin_name [lrange $edit 2 end] {
        set net [[plan_iterm $pin_name] getNet]
        dict set touched_clock [$net getName] $net
      }
    }
    place {
      # A late leaf's buffer goes from its registers' centre toward the buffer
      # that drives it: at most half way, and no more than place_distance_max
      # from that centre, so that the long wire is shared between the two nets
      # and the registers' clock slew stays low. A buffer already there, or
      # near its driver, stays.
      set inst [[block] findInst [lindex $edit 1]]
      if {$inst eq "NULL"} {
        set inst [[block] findInst [db_name [lindex $edit 1]]]
      }
      if {$inst eq "NULL" || [$inst findITerm A] eq "NULL" || [$inst findITerm X] eq "NULL"} {
        error "no buffer [lindex $edit 1] to place"
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      set x 0
      set y 0
      set loads 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        lassign [centre_of [$load getInst]] lx ly
        incr x $lx
        incr y $ly
        incr loads
      }
      if {!$loads || [$input getFirstOutput] eq "NULL"} {
        error "buffer [lindex $edit 1] has no loads or no driver"
      }
      set x [expr {$x / $loads}]
      set y [expr {$y / $loads}]
      lassign [centre_of [[$input getFirstOutput] getInst]] px py
      set span [expr {abs($px - $x) + abs($py - $y)}]
      lassign [centre_of $inst] ix iy
      if {$span <= [dbu $place_span_min]} {
        lappend balance_lines "place [lindex $edit 1]: [format %.0f [microns $span]] um from its driver, left"
        continue
      }
      set t [expr {min(0.5, [dbu $place_distance_max] / double($span))}]
      set tx [expr {int($x + ($px - $x) * $t)}]
      set ty [expr {int($y + ($py - $y) * $t)}]
      if {abs($tx - $ix) + abs($ty - $iy) < [dbu $place_settled]} {
        lappend balance_lines "place [lindex $edit 1]: already at its place"
        continue
      }
      dict set place_to [lindex $edit 1] [list $inst $tx $ty [microns $span]]
      dict set touched_clock [$input getName] $input
      dict set touched_clock [$output getName] $output
    }
  }
}

# EDITS
dict for {name net} [concat $touched_clock] {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental
foreach move $clock_moves {
  lassign $move iterm from to
  $iterm disconnect
  $iterm connect $to
}
set trim_master [[ord::get_db] findMaster $trim_buffer]
set trim_index 0
set balance_lines {}
foreach edit $plan {
  switch [lindex $edit 0] {
    bypass {
      # The buffer's loads join its input net; the buffer and its net go.
      set inst [[block] findInst [lindex $edit 1]]
      if {$inst eq "NULL"} {
        set inst [[block] findInst [db_name [lindex $edit 1]]]
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      if {[$output getWire] ne "NULL"} {
        odb::dbWire_destroy [$output getWire]
      }
      set held_nets [dict remove $held_nets [$output getName]]
      set touched_clock [dict remove $touched_clock [$output getName]]
      lappend balance_lines "bypass [$inst getName]: its loads to [$input getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    place {
      if {![dict exists $place_to [lindex $edit 1]]} continue
      lassign [dict get $place_to [lindex $edit 1]] inst tx ty span
      set box [$inst getBBox]
      set from [lmap value [centre_of $inst] {format %.1f [microns $value]}]
      $inst setLocation [expr {$tx - [$box getDX] / 2}] [expr {$ty - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [list [$inst getLocation] PLACED]
      dict set moved_cells [$inst getName] $inst
      lappend balance_lines [format "place %s: from %s to %.1f %.1f, %.0f um from its driver" [$inst getName] $from [microns $tx] [microns $ty] $span]
    }
    move {
      if {![dict exists $move_to [lindex $edit 1]]} {
        lappend balance_lines "move [lindex $edit 1]: no listed net near with room, left"
        continue
      }
      set iterm [plan_iterm [lindex $edit 1]]
      set from [$iterm getNet]
      lassign [dict get $move_to [lindex $edit 1]] kind target
      if {$kind eq "net"} {
        set to $target
      } else {
        set to [[block] findNet ${target}_net]
        if {$to eq "NULL"} {
          lassign [dict get $clones $target] listed driver first
          set input [[$driver findITerm A] getNet]
          set nearest ""
          foreach terminal [$input getITerms] {
            set gap [distance $first [$terminal getInst]]
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
              set nearest [list [$terminal getInst] $gap]
            }
          }
          set to [odb::dbNet_create [block] ${target}_net]
          $to setSigType CLOCK
          set inst [odb::dbInst_create [block] [$driver getMaster] $target]
          lassign [[lindex $nearest 0] getLocation] x y
          $inst setLocation [expr {$x + [dbu 4.0]}] $y
          $inst setPlacementStatus PLACED
          [$inst findITerm A] connect [[$driver findITerm A] getNet]
          [$inst findITerm X] connect $to
          dict set placed $target [list [$inst getLocation] PLACED]
          dict set moved_cells $target $inst
          dict set touched_clock [$to getName] $to
          lappend balance_lines "clone $target of [$driver getName] ($listed) on [[[$driver findITerm A] getNet] getName]"
        }
      }
      $iterm disconnect
      $iterm connect $to
      lappend balance_lines "move [lindex $edit 1]: [$from getName] to [$to getName]"
    }
    trim {
      # COUNT buffers in series in front of the pins, which share one net.
      set count [lindex $edit 1]
      set pin_names [lrange $edit 2 end]
      set loads [lmap pin_name $pin_names {plan_iterm $pin_name}]
      set net [[lindex $loads 0] getNet]
      foreach load $loads {
        if {[$load getNet] ne $net} {
          error "trim pins on different nets: $pin_names"
        }
      }
      # Beside the pins, so that the trims' own nets stay short.
      set x 0
      set y 0
      foreach load $loads {
        set box [$load getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      set previous $net
      for {set i 0} {$i < $count} {incr i} {
        set name clk_trim_eco${round}_$trim_index
        set trim_net [odb::dbNet_create [block] clk_trim_eco${round}_net_$trim_index]
        $trim_net setSigType CLOCK
        set inst [odb::dbInst_create [block] $trim_master $name]
        $inst setLocation [expr {$x + [dbu [expr {3.0 * $i}]]}] $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $trim_net
        dict set placed $name [list [$inst getLocation] PLACED]
        dict set moved_cells $name $inst
        dict set touched_clock [$trim_net getName] $trim_net
        set previous $trim_net
        incr trim_index
      }
      foreach load $loads {
        $load disconnect
        $load connect $previous
      }
      lappend balance_lines "trim [lindex $pin_names 0]: $count x $trim_buffer in front of [llength $loads] pins of [$net getName]"
    }
  }
}

# LEGALIZATION
# A moved cell is put a few microns aside and legalized with every other cell
# locked, until none of its pins lies under a held wire: first along its row,
# then up to three rows above or below (a placed leaf's first place can lie
# under a held clock run).
proc pins_under_held {inst buckets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set box [$iterm getBBox]
    foreach layer {Metal1 Metal2} {
      foreach held [held_overlaps $buckets $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {[lindex $held 0] ne [[$iterm getNet] getName]} {
          return 1
        }
      }
    }
  }
  return 0
}
set buckets [held_buckets [dict remove $held_nets {*}[dict keys $touched_clock]]]
foreach inst [[block] getInsts] {
  if {![dict exists $moved_cells [$inst getName]] && [$inst getPlacementStatus] ne "FIXED"} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $moved_cells {
  lassign [lindex [dict get $placed $name] 0] x y
  set clear 0
  set offsets {}
  foreach rows {0 1 -1 2 -2 3 -3} {
    foreach offset {3 -3 6 -6 10 -10 15 -15} {
      lappend offsets [list $offset $rows]
    }
  }
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  foreach step $offsets {
    lassign $step offset rows
    $inst setLocation [expr {$x + [dbu $offset]}] [expr {$y + $rows * $row_height}]
    $inst setPlacementStatus PLACED
    detailed_placement
    if {![pins_under_held $inst $buckets]} {
      set clear 1
      break
    }
  }
  if {!$clear} {
    error "no place near $name keeps its pins off the held wires"
  }
  puts "moved $name from [microns $x] [microns $y] to [lmap value [$inst getLocation] {microns $value}]"
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 1]
  }
}
check_placement -verbose

# CHANGED NETS
set rewired $touched_clock
dict for {name inst} $moved_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $held_nets [$net getName]] && ![dict exists $touched_clock [$net getName]]} {
      error "held net [$net getName] is on moved cell $name"
    }
    dict set rewired [$net getName] $net
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set held_nets [dict remove $held_nets {*}[dict keys $touched_clock]]
set held_wires [held_shapes $held_nets]
puts "cells moved [dict size $moved_cells], clock pins moved [llength $clock_moves], nets rerouted [dict size $rewired]"
global_route -end_incremental -congestion_report_file $reports/${eco_out}_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/${eco_out}_drc.rpt
route_held $held_nets $drc_report
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas_held $held_nets $antenna_cell -iterations 3 -ratio_margin 10
  global_connect
  set drc_report $reports/${eco_out}_drc_$round.rpt
  route_held $held_nets $drc_report
}
set antenna_nets [check_antennas -report_file $reports/${eco_out}_antenna.txt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# Held nets keep their wires, rerouted nets are whole, and no net shorts any clock
# net, the rerouted clock nets included.
lassign [check_held $held_nets $held_wires] moved open
set open_nets {}
dict for {name net} $rewired {
  set missing [open_terminals $net]
  if {[llength $missing]} {
    lappend open_nets "$name: $missing"
  }
}
lassign [clock_network {clk ring_clk}] clock_nets clock_insts
set shorts_after [held_shorts $clock_nets]
set report [open $reports/${eco_out}_summary.txt w]
puts $report "clock eco $eco_in to $eco_out"
puts $report "shorts against held clock nets before [llength $shorts], after [llength $shorts_after]"
foreach short [concat $shorts $shorts_after] {
  puts $report "  short $short"
}
puts $report "cells moved [dict size $moved_cells], clock pins moved [llength $clock_moves], nets rerouted [dict size $rewired]"
puts $report "clock balance edits [llength $balance_lines]"
foreach line $balance_lines {
  puts $report "  $line"
}
foreach move $clock_moves {
  lassign $move iterm from to
  puts $report "  [$iterm getName /]: [$from getName] to [$to getName]"
}
puts $report "held clock nets [dict size $held_nets], wires changed [llength $moved], open [llength $open]"
puts $report "rerouted nets open [llength $open_nets], antenna nets $antenna_nets, router markers [expr {[file size $drc_report] > 0}]"
foreach line [concat $moved $open $open_nets] {
  puts $report "  $line"
}
close $report
if {[llength $moved] || [llength $open] || [llength $open_nets] || [llength $shorts_after] || $antenna_nets || [file size $drc_report] > 0} {
  error "clock eco not clean, see $reports/${eco_out}_summary.txt"
}
foreach object [concat [dict values $clock_nets] [dict values $clock_insts]] {
  $object setDoNotTouch 1
}
save_checkpoint $build/$eco_out.odb
