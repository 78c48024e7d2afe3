source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/top/balance.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

load_top $build/6_dpl.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock [join $tree_layers -]

proc box_of {name} {
  return [[[block] findInst $name] getBBox]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# LANE LATENCY
set lane_lib $build/lane/${lane_master}_slow.lib
set lane_paths [lane_clock_paths $lane_lib]
puts "lane clock tree path min [dict get $lane_paths min] max [dict get $lane_paths max]"

# GEOMETRY
set port [[block] findBTerm $clock_pin]
set port_box [$port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set south_top [microns [[box_of u_lane0] yMax]]
set north_bottom [microns [[box_of u_lane1] yMin]]
set branch [list $port_x [expr {($south_top + $north_bottom) / 2}]]

set core [[block] getCoreArea]
set corners [[[block] getDieAreaPolygon] getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$corners size]} {incr i} {
  lappend xs [[$corners get $i] getX]
  lappend ys [[$corners get $i] getY]
}
set notch_x [microns [lindex [lsort -integer -unique $xs] 1]]
set notch_y [microns [lindex [lsort -integer -unique $ys] 1]]

# Macros with their keep-outs, where no tree buffer may stand.
set keep_outs {}
foreach inst [concat [instances_of $lane_master] [instances_of $srams]] {
  set halo [expr {[[$inst getMaster] getName] eq $lane_master ? $lane_halo : $sram_halo}]
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
proc open_spot {x y} {
  set margin 5.0
  if {$x < [microns [$::core xMin]] + $margin || $x > [microns [$::core xMax]] - $margin} {
    return 0
  }
  if {$y < [microns [$::core yMin]] + $margin || $y > [microns [$::core yMax]] - $margin} {
    return 0
  }
  if {$x > $::notch_x - $margin && $y > $::notch_y - $margin} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# TAPS
# A lane's tap is its clk pin. The hub's tap is the root buffer of its own tree, over
# the middle of the hub's sinks.
set sinks [lmap iterm [[[block] findNet $clock_pin] getITerms] {
  if {[[$iterm getInst] getName] in $lanes} continue
  set iterm
}]
set hub_x 0.0
set hub_y 0.0
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set hub_x [expr {$hub_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set hub_y [expr {$hub_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
}
set hub_x [expr {$hub_x / [llength $sinks]}]
set hub_y [expr {$hub_y / [llength $sinks]}]
set taps [dict create]
foreach name $lanes {
  set box [[[[block] findInst $name] findITerm clk] getBBox]
  dict set taps $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict set taps hub [list $hub_x $hub_y]
if {![open_spot {*}[dict get $taps hub]]} {
  error "hub tap at [dict get $taps hub] is not on open rows"
}

# LEG LENGTHS
# Every leg is two equal halves of the longest leg's length: branch point to the leg's
# second buffer, then that buffer to the tap. A short leg puts its second buffer off
# the straight path, so that both of its halves keep that length.
set longest 0.0
dict for {name tap} $taps {
  set longest [expr {max($longest, [distance $branch $tap])}]
}
set half [expr {ceil($longest / 2.0)}]

# The second buffer's place: on the diamond of the first half around the branch
# point, nearest to the given second half from the tap, on open rows.
proc leg_point {tap second} {
  lassign $::branch bx by
  set best ""
  set best_error 1e9
  for {set dx [expr {-$::half}]} {$dx <= $::half} {set dx [expr {$dx + 1.0}]} {
    set dy [expr {$::half - abs($dx)}]
    foreach y [list [expr {$by + $dy}] [expr {$by - $dy}]] {
      set x [expr {$bx + $dx}]
      if {![open_spot $x $y]} continue
      set error [expr {abs([distance [list $x $y] $tap] - $second)}]
      if {$error < $best_error - 1e-6} {
        set best [list $x $y]
        set best_error $error
      }
    }
  }
  if {$best eq ""} {
    error "no open place for a leg buffer toward $tap"
  }
  return $best
}

# NETS AND BUFFERS
set buffer_master [[ord::get_db] findMaster $tree_buffer]
proc tree_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}
proc tree_buffer {name location input output} {
  set inst [odb::dbInst_create [block] $::buffer_master $name]
  set width [$::buffer_master getWidth]
  set height [$::buffer_master getHeight]
  lassign $location x y
  $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# Sinks leave the port's net first, so that it drives the trunk alone.
set port_net [[block] findNet $clock_pin]
set lane_pins [dict create]
foreach name $lanes {
  set iterm [[[block] findInst $name] findITerm clk]
  $iterm disconnect
  dict set lane_pins $name $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}

# TRUNK
# Three buffers from the pin north to the branch point, in the middle of the output
# gap and then over the hub.
lassign $branch bx by
set port_y [microns [$port_box yMax]]
set trunk_points [list \
  [list $port_x [expr {[microns [$core yMin]] + $trunk_start}]] \
  [list $port_x [expr {($port_y + $by) / 2}]] \
  $branch]
set previous $port_net
set index 0
foreach point $trunk_points {
  set net [tree_net clk_trunk_$index]
  tree_buffer clk_trunk_buffer_$index $point $previous $net
  set previous $net
  incr index
}
set branch_net $previous

# LEGS
set hub_net [tree_net clk_hub]
set legs [dict create]
dict for {name tap} $taps {
  set leg_net [tree_net clk_leg_$name]
  set tap_net [tree_net clk_tap_$name]
  set point [leg_point $tap $half]
  tree_buffer clk_leg_buffer_${name}_0 $branch $branch_net $leg_net
  set second [tree_buffer clk_leg_buffer_${name}_1 $point $leg_net $tap_net]
  if {$name eq "hub"} {
    set root [tree_buffer clk_hub_root $tap $tap_net $hub_net]
    set load [$root findITerm A]
  } else {
    set load [dict get $lane_pins $name]
    $load connect $tap_net
  }
  dict set legs $name [dict create second $second load $load trim 0.0 point $point]
}
foreach iterm $sinks {
  $iterm connect $hub_net
}

# DOUBLE RULE
create_ndr -name clock_double -width $tree_ndr_width -spacing $tree_ndr_spacing
foreach net [concat [lmap index {0 1 2} {string cat clk_trunk_ $index}] \
  [lmap name [dict keys $taps] {string cat clk_leg_ $name}] [lmap name [dict keys $taps] {string cat clk_tap_ $name}]] {
  assign_ndr -ndr clock_double -net $net
}

# TRIMS
# With the trunk and legs in place the taps are timed at the slow corner. Every
# tree net is estimated as Metal5, where the legs will lie, and the timer takes a
# net into a lane pin for a signal, so both kinds get that wire. A leg that arrives
# early gets a longer second half, found by the secant through its last two trials.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer Metal5
set_wire_rc -signal -layer Metal5

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc pin_of {iterm} {
  return [get_pins [pin_name $iterm]]
}
proc tap_arrival {leg} {
  return [get_property [pin_of [dict get $leg load]] arrival_max_rise]
}
proc place_second {name} {
  set leg [dict get $::legs $name]
  set point [leg_point [dict get $::taps $name] [expr {$::half + [dict get $leg trim]}]]
  set second [dict get $leg second]
  lassign $point x y
  $second setLocation [expr {[dbu $x] - [$::buffer_master getWidth] / 2}] [expr {[dbu $y] - [$::buffer_master getHeight] / 2}]
  dict set ::legs $name point $point
}

set trials [dict create]
set first_slope 1e-4             ;# ns per um of second half, for the first trial
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {name leg} $legs {
    dict set arrivals $name [tap_arrival $leg]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts "trim round $round: [join [lmap name [dict keys $arrivals] {format {%s %.4f} $name [dict get $arrivals $name]}] {, }]"
  set moved 0
  dict for {name leg} $legs {
    set early [expr {$latest - [dict get $arrivals $name]}]
    if {$early < 0.002} continue
    set trim [dict get $leg trim]
    dict lappend trials $name [list $trim [dict get $arrivals $name]]
    set history [dict get $trials $name]
    if {[llength $history] < 2} {
      set next [expr {$trim + $early / $first_slope}]
    } else {
      lassign [lindex $history end-1] trim_a arrival_a
      lassign [lindex $history end] trim_b arrival_b
      set slope [expr {($arrival_b - $arrival_a) / max(1.0, $trim_b - $trim_a)}]
      set next [expr {$slope > 1e-6 ? $trim_b + $early / $slope : $trim_b + $early / $first_slope}]
    }
    set next [expr {min($next, [distance [dict get $taps $name] $branch] + $half)}]
    if {abs($next - $trim) < 1.0} continue
    dict set legs $name trim $next
    place_second $name
    incr moved
  }
  if {!$moved} break
}

# HUB TREE
# Only the hub's own nets get a tree: the root net and every net behind one of its
# clock gates. The ring clock gets an ordinary tree of its own. Clock wires are
# estimated as Metal5, since the upper levels route there. The gated nets are
# renamed first, because the tree builder cannot find a name with escaped brackets.
source_scaled_rc :slow
set_wire_rc -clock -layer Metal5
set gated {}
foreach gate [instances_of sg13g2_slgcp_1] {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set name clk_gated_[llength $gated]
  $net rename $name
  lappend gated $name
}
set ring_net [[[block] findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat clk_hub $gated [$ring_net getName]] -root_buf $tree_buffer \
  -buf_list $cts_buffers -sink_clustering_enable -sink_clustering_size $max_clock_fanout \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The kit's fanout limit of 8 binds clock nets, and the tree builder left some of
# its nets with up to 16 loads. Every load of such a net gets one more buffer, in
# groups of at most 8 by position, so the net's loads stay balanced.
set split 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set count [llength $loads]
  if {$count <= $max_clock_fanout} continue
  set groups [expr {($count + $max_clock_fanout - 1) / $max_clock_fanout}]
  set size [expr {($count + $groups - 1) / $groups}]
  set keyed [lsort -integer -index 0 [lmap iterm $loads {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xMin] + [$box yMin]}] $iterm
  }]]
  for {set start 0} {$start < $count} {incr start $size} {
    set group [lmap entry [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $entry 1}]
    set box [[[lindex $group 0] getInst] getBBox]
    insert_buffer -buffer_cell $fanout_buffer -load_pins [lmap iterm $group {pin_of $iterm}] \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name clk_split_$split -net_name clk_split_net_$split
    incr split
  }
}
puts "clock fanout buffers $split"

# GATED ROOTS
# A clock gate is a one-fold cell, and the tree builder put the first buffer of a
# gated tree at its sinks' centre, up to 240 um away. Each first buffer is moved
# beside its gate, so that the gate drives a short net.
set moved_roots 0
foreach name $gated {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set gate [[$net getFirstOutput] getInst]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {[[$root getMaster] isBlock] || ![string match clkbuf* [$root getName]]} continue
  set box [$gate getBBox]
  $root setLocation [$box xMax] [$box yMin]
  incr moved_roots
}
puts "gated roots moved $moved_roots"

# LEAF PLACES
# The flops of one packer word share a clock gate but lie wherever their data bit
# takes them, across 1.1 mm of the hub. The tree builder left many leaf buffers
# of such trees far from their sinks, so that one leaf net of four flops ran 1.4
# mm and the flops' clock slew missed 150 ps at the typical corner. Every buffer
# that drives only register clock pins is moved to the centre of its loads, so
# the long wire runs between buffers instead.
set leaf_distance 20.0           ;# um from the centre of the loads
set moved_leaves 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $loads]} continue
  set x 0
  set y 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set x ""
      break
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  if {$x eq ""} continue
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set box [$leaf getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) < [dbu $leaf_distance]} continue
  $leaf setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  incr moved_leaves
}
puts "leaf buffers moved $moved_leaves"

# BALANCE
# The hub's tree is padded to the lane's latency, and its SRAMs and gated branches
# are trimmed into the lanes' window. Placement estimates run short of the routed
# tree, so every target is held back by a guard here, and the global route stage
# adds the rest.
lassign [balance_hub placement $lane_lib $balance_guard] padding trims

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# REPORT
set report [open $reports/htree_build.txt w]
puts $report "branch_um [format {%.1f %.1f} {*}$branch]"
puts $report "leg_half_um [format %.1f $half]"
puts $report "lane_clock_tree_path_ns [dict get $lane_paths min] [dict get $lane_paths max]"
puts $report "balance_guard_ns $balance_guard"
puts $report "hub_padding_buffers $padding"
puts $report "skew_trim_buffers $trims"
puts $report "fanout_buffers $split"
puts $report "gated_roots_moved $moved_roots"
puts $report "leaf_buffers_moved $moved_leaves"
dict for {name leg} $legs {
  set second [dict get $leg second]
  set box [$second getBBox]
  set at [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  puts $report [format "leg %s tap %.1f %.1f second %.1f %.1f first_half_um %.1f second_half_um %.1f trim_um %.1f" $name \
    {*}[dict get $taps $name] {*}$at [distance $branch $at] [distance $at [dict get $taps $name]] [dict get $leg trim]]
}
close $report

save_checkpoint $build/7_htree.odb
