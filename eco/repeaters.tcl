source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
source flow/top/held.tcl
source eco/config.tcl
set_thread_count $repeater_threads
set build $::env(TOP_BUILD)
set reports $build/reports
set start $::env(ECO_START)
set eco_out $::env(ECO_OUT)
set tag [file tail $eco_out]
set ::clock_tree_built 1

load_top_eco $start.odb

# GLOBAL ROUTING SETTINGS
# The flow's signal and clock layers. Left free to use TopMetal1, the router put
# signals over the straps and the tree: a trial ended its first pass with 734
# shorts on TopMetal1 and 1,614 on Metal3. The flow's layer adjustments are not
# set here: on a routed database the router already takes the tracks of every
# wire that stays, and a trial with the adjustments on top read 18,996 gcells of
# overflow, with the west edge's runs sent across the lanes.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $tree_layers -]

# H-TREE WIRES
# The shapes of the H-tree's own nets, which planned repeaters keep away from.
set tree_shapes {}
foreach net [[block] getNets] {
  if {![regexp {^clk_(trunk|leg|tap)_} [$net getName]]} continue
  foreach shape [wire_shapes $net] {
    lassign $shape layers x1 y1 x2 y2
    if {[llength $layers] == 1} {
      lappend tree_shapes [list $x1 $y1 $x2 $y2]
    }
  }
}
puts "h-tree wire shapes [llength $tree_shapes]"
if {![llength $tree_shapes]} {
  error "no H-tree wire found"
}

# A point within the keep-out of a tree wire moves to the nearest point, on a
# 4 um grid up to 80 um away, that no tree wire comes that near. Where there is
# none, it stays, and the round counts it.
proc near_tree {x y} {
  set keepout [dbu $::tree_keepout]
  foreach shape $::tree_shapes {
    lassign $shape x1 y1 x2 y2
    if {max($x1 - $x, $x - $x2) < $keepout && max($y1 - $y, $y - $y2) < $keepout} {
      return 1
    }
  }
  return 0
}

proc keep_off_tree {x y} {
  if {![near_tree $x $y]} {
    return [list $x $y]
  }
  set step [dbu 4.0]
  set best {}
  for {set i -20} {$i <= 20} {incr i} {
    for {set j -20} {$j <= 20} {incr j} {
      set distance [expr {abs($i) + abs($j)}]
      if {[llength $best] && $distance >= [lindex $best 0]} continue
      set cx [expr {$x + $i * $step}]
      set cy [expr {$y + $j * $step}]
      if {![near_tree $cx $cy]} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {![llength $best]} {
    incr ::left_near_tree
    return [list $x $y]
  }
  return [lrange $best 1 2]
}
set left_near_tree 0
read_corner_spefs $start [dict keys $eco_corners]
set before [eco_summary]

# HELD CLOCK TREE
lassign [clock_network {clk ring_clk}] held_nets held_insts
foreach object [concat [dict values $held_nets] [dict values $held_insts]] {
  $object setDoNotTouch 1
}
set held_wires [held_shapes $held_nets]
puts "held clock nets [dict size $held_nets] cells [dict size $held_insts]"

set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc sta_pin {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no single timer pin for $name"
  }
  return $pin
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terminal_center {iterm} {
  return [center [$iterm getBBox]]
}

# Loads that go with a lane pin: the pin itself, and every antenna diode on its
# net whose nearest other load is that pin. The flow puts a diode beside each
# lane input, and it has to move to the last repeater's net with its pin: left
# on the first net, it kept the old run to the far lane as a stub. A trial on
# the released top left 11 such stubs, which the hold round's design repair
# then drove with sg13g2_buf_1 at up to 0.61 pF and 3.99 ns.
proc lane_pin_loads {iterm} {
  set net [$iterm getNet]
  set loads [list $iterm]
  set diodes {}
  set others {}
  foreach other [$net getITerms] {
    if {$other eq $iterm || ![$other isInputSignal]} continue
    if {[[[$other getInst] getMaster] getName] eq $::antenna_cell} {
      lappend diodes $other
    } else {
      lappend others $other
    }
  }
  foreach diode $diodes {
    lassign [terminal_center $diode] dx dy
    set best $iterm
    lassign [terminal_center $iterm] px py
    set best_distance [expr {abs($px - $dx) + abs($py - $dy)}]
    foreach other $others {
      lassign [terminal_center $other] ox oy
      set distance [expr {abs($ox - $dx) + abs($oy - $dy)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq $iterm} {
      lappend loads $diode
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no input"
}

# ROUTE OF A NET
# The centres of the net's wire shapes on its way from one terminal to another,
# found by a search over shapes that touch on a common layer. A net without
# wires gives the straight line.
proc route_points {net from to} {
  set from_point [terminal_center $from]
  set to_point [terminal_center $to]
  set shapes [wire_shapes $net]
  if {![llength $shapes]} {
    return [list $from_point $to_point]
  }
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set neighbours($i) {}
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] layers_i xa ya xb yb
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $shapes $j] layers_j xc yc xd yd
      set common 0
      foreach layer $layers_i {
        if {$layer in $layers_j} {
          set common 1
        }
      }
      if {$common && [boxes_touch [list $xa $ya $xb $yb] [list $xc $yc $xd $yd]]} {
        lappend neighbours($i) $j
        lappend neighbours($j) $i
      }
    }
  }
  # A route may pass through a pin on its way, such as a diode's.
  foreach iterm [$net getITerms] {
    if {$iterm eq $from || $iterm eq $to} continue
    set box [$iterm getBBox]
    set touching {}
    for {set i 0} {$i < $count} {incr i} {
      if {[boxes_touch [lrange [lindex $shapes $i] 1 4] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend touching $i
      }
    }
    foreach i $touching {
      foreach j $touching {
        if {$i != $j} {
          lappend neighbours($i) $j
        }
      }
    }
  }
  set ends {}
  foreach iterm [list $from $to] {
    set box [$iterm getBBox]
    set touching {}
    for {set i 0} {$i < $count} {incr i} {
      if {[boxes_touch [lrange [lindex $shapes $i] 1 4] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend touching $i
      }
    }
    lappend ends $touching
  }
  lassign $ends starts goals
  if {![llength $starts] || ![llength $goals]} {
    puts "route of [$net getName]: a terminal touches no shape, straight line taken"
    return [list $from_point $to_point]
  }
  set previous [dict create]
  set queue $starts
  foreach i $starts {
    dict set previous $i -1
  }
  set goal -1
  while {[llength $queue]} {
    set queue [lassign $queue i]
    if {$i in $goals} {
      set goal $i
      break
    }
    foreach j $neighbours($i) {
      if {![dict exists $previous $j]} {
        dict set previous $j $i
        lappend queue $j
      }
    }
  }
  if {$goal < 0} {
    puts "route of [$net getName]: the terminals are not joined by its shapes, straight line taken"
    return [list $from_point $to_point]
  }
  set points [list $to_point]
  for {set i $goal} {$i >= 0} {set i [dict get $previous $i]} {
    lassign [lindex $shapes $i] layers xa ya xb yb
    lappend points [list [expr {($xa + $xb) / 2}] [expr {($ya + $yb) / 2}]]
  }
  lappend points $from_point
  return [lreverse $points]
}

proc path_length {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  return $length
}

# Point at a distance along a path, moving in x first on each leg.
proc point_at {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a xa ya
    lassign $b xb yb
    set dx [expr {abs($xb - $xa)}]
    set dy [expr {abs($yb - $ya)}]
    if {$distance <= $dx} {
      return [list [expr {$xa + ($xb > $xa ? $distance : -$distance)}] $ya]
    }
    set distance [expr {$distance - $dx}]
    if {$distance <= $dy} {
      return [list $xb [expr {$ya + ($yb > $ya ? $distance : -$distance)}]]
    }
    set distance [expr {$distance - $dy}]
  }
  return [lindex $points end]
}

# LANE INPUT PINS
# Every data input of every lane, with its slew at the worst corner.
set candidates {}
set pin_slews [dict create]
foreach lane $lanes {
  set inst [[block] findInst $lane]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $held_nets [$net getName]]} continue
    set name $lane/[[$iterm getMTerm] getName]
    set slew [get_property [sta_pin $iterm] slew_max]
    dict set pin_slews $name $slew
    if {$slew > $repeater_slew} {
      lappend candidates $iterm
    }
  }
}
puts "lane input pins [dict size $pin_slews], over the plan's slew of $repeater_slew ns [llength $candidates]"

# CHAINS
# From each such pin back through the repair's buffers to the driver that the
# chain started from: a top port's buffer, a lane output's buffer, logic, or a
# buffer that also drives other pins.
set removed [dict create]
set chains {}
foreach iterm $candidates {
  set sink $iterm
  set net [$iterm getNet]
  set legs {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $removable_buffers || [$inst isDoNotTouch] || [sink_count $net] != 1} break
    set input [input_iterm $inst]
    set upstream [$input getNet]
    if {$upstream eq "NULL" || [llength [$upstream getBTerms]]} break
    set upstream_driver [driver_of $upstream]
    if {$upstream_driver eq "NULL" || [[[$upstream_driver getInst] getMaster] isBlock]} break
    lappend legs [list $net $driver $sink]
    dict set removed [$inst getName] $master
    set sink $input
    set net $upstream
  }
  set root [driver_of $net]
  if {$root eq "NULL"} {
    error "net [$net getName] into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driving cell"
  }
  lappend legs [list $net $root $sink]
  set points {}
  foreach leg [lreverse $legs] {
    lassign $leg leg_net leg_from leg_to
    set leg_points [route_points $leg_net $leg_from $leg_to]
    if {[llength $points]} {
      set leg_points [lrange $leg_points 1 end]
    }
    lappend points {*}$leg_points
  }
  lappend chains [list $iterm $root [expr {[llength $legs] - 1}] $points]
}
puts "repair buffers to remove [dict size $removed]"

# REMOVAL
remove_fillers
global_route -start_incremental
if {[dict size $removed]} {
  remove_buffers [lmap name [dict keys $removed] {get_cells $name}]
}
foreach name [dict keys $removed] {
  if {[[block] findInst $name] ne "NULL"} {
    error "repair buffer $name is still in the design"
  }
}

# PLANNED REPEATERS
# The driver that starts a run takes it as far as the plan lets its own cell
# reach within the slew target, and planned repeaters follow along the old
# route, evenly spaced and no further apart than the planned spacing. The bits
# of a bus run side by side, so each run's repeaters are staggered by a step
# along its route, which keeps the repeaters of a bus from meeting on one spot.
set spacing [dbu $repeater_spacing]
set step [dbu $repeater_stagger]
set report [open $reports/${tag}_pins.txt w]
puts $report "pin slew_before_ns driver removed length_um repeaters"
set added {}
set count 0
set diodes_moved 0
set kept_off 0
set index 0
foreach chain $chains {
  lassign $chain iterm root removed_count points
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set length [path_length $points]
  set root_master [[[$root getInst] getMaster] getName]
  set reach [dbu [expr {[dict exists $driver_reach $root_master] ? [dict get $driver_reach $root_master] : $other_reach}]]
  set reach [expr {min($reach, $spacing)}]
  set distances {}
  if {$length > $reach} {
    set rest [expr {$length - $reach}]
    set segments [expr {max(1, int(ceil(double($rest) / $spacing)))}]
    set shift [expr {($index % 8) * $step}]
    for {set i 0} {$i < $segments} {incr i} {
      lappend distances [expr {max([dbu 10.0], $reach + $rest * $i / $segments - $shift)}]
    }
  }
  incr index
  puts $report [format "%s %.3f %s/%s %d %.1f %d" $name [dict get $pin_slews $name] [[$root getInst] getName] $root_master \
    $removed_count [microns $length] [llength $distances]]
  set load [lmap load_iterm [lane_pin_loads $iterm] {sta_pin $load_iterm}]
  if {[llength $distances]} {
    incr diodes_moved [expr {[llength $load] - 1}]
  }
  foreach distance [lreverse $distances] {
    lassign [point_at $points $distance] route_x route_y
    lassign [keep_off_tree $route_x $route_y] x y
    if {$x != $route_x || $y != $route_y} {
      incr kept_off
    }
    set net [get_nets -of_objects [lindex $load 0]]
    set buffer [insert_buffer -buffer_cell $repeater_cell -net [get_full_name $net] -load_pins $load \
      -location [list [microns $x] [microns $y]] -buffer_name eco_repeater_$count -net_name eco_repeater_net_$count]
    set inst [[block] findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      error "repeater $buffer was not inserted"
    }
    lappend added [list $inst $x $y]
    set load [get_pins [get_full_name $buffer]/A]
    incr count
  }
}
close $report
puts "planned repeaters inserted $count, lane pin diodes moved with their pins $diodes_moved"

# LEGALIZATION
# Every cell of the start database is locked, so that only the repeaters move.
foreach inst [[block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}
check_placement -verbose
set moved 0
foreach entry $added {
  lassign $entry inst x y
  lassign [$inst getLocation] lx ly
  set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "largest move of a repeater in legalization %.1f um" [microns $moved]]

# CHANGED NETS
set rewired [dict create]
foreach entry $added {
  foreach iterm [[lindex $entry 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $held_nets [$net getName]]} {
      error "held net [$net getName] is on repeater [[lindex $entry 0] getName]"
    }
    dict set rewired [$net getName] $net
  }
}
foreach chain $chains {
  set net [[lindex $chain 0] getNet]
  dict set rewired [$net getName] $net
  set net [[lindex $chain 1] getNet]
  dict set rewired [$net getName] $net
}
puts "nets rerouted [dict size $rewired]"
# The touched nets lose their wires only once the global router is done: it
# counts every wire of the database as taken when it starts, and frees a dirty
# net's wire itself. Destroyed before, those wires stayed taken in its grid,
# and a trial read 18,996 gcells of overflow, with the west edge's runs sent
# across the lanes; destroyed after, the same trial read none.
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt {*}$repeater_route_options
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTE
# The detailed router gets the layers of the flow's own detailed route.
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]
route_held $held_nets $reports/${tag}_drc.rpt
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas_held $held_nets $antenna_cell -iterations 3 -ratio_margin 10
  global_connect
  route_held $held_nets $reports/${tag}_drc_$round.rpt
}
set antennas [check_antennas -report_file $reports/${tag}_antenna.txt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# HELD NET CHECK
lassign [check_held $held_nets $held_wires] moved_nets open
set summary [open $reports/${tag}_summary.txt w]
puts $summary "repeater round $tag on [file tail $start], extracted parasitics before the round\n$before"
puts $summary "\nlane input pins [dict size $pin_slews], over $repeater_slew ns [llength $chains]"
puts $summary "repair buffers removed [dict size $removed], repeaters added $count ($repeater_cell, at most $repeater_spacing um apart)"
puts $summary "lane pin diodes moved to the last repeater's net $diodes_moved"
puts $summary "repeaters moved off the H-tree's keep-out of $tree_keepout um $kept_off, left within it $left_near_tree"
puts $summary [format "largest legalization move %.1f um" [microns $moved]]
puts $summary "nets rerouted [dict size $rewired]"
puts $summary "antenna violations after repair $antennas"
puts $summary "held clock nets [dict size $held_nets], wires changed [llength $moved_nets], open [llength $open]"
foreach line [concat $moved_nets $open] {
  puts $summary "  $line"
}
close $summary
if {[llength $moved_nets] || [llength $open]} {
  error "clock nets changed by the repeater route: [llength $moved_nets] rerouted, [llength $open] open"
}
if {$antennas} {
  error "$antennas antenna violations after the repeater route"
}
save_checkpoint $build/$eco_out.odb
