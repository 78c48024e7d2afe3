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

# EDITS
dict for {name net} [concat $touched_clock] {
  $net setDoNotTouch 0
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

# LEGALIZATION
# A moved cell is put a few microns aside and legalized with every other cell
# locked, until none of its pins lies under a held wire.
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
  foreach offset {3 -3 6 -6 10 -10 15 -15} {
    $inst setLocation [expr {$x + [dbu $offset]}] $y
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
