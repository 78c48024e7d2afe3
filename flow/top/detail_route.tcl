source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
source flow/top/held.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1
load_top $build/8_fill.odb
set_thread_count $route_threads

# The router's range reaches TopMetal1, which only the clock's guides use.
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]

# H-TREE FIRST
# The trunk, legs and taps are routed alone, given their antenna diodes alone,
# and then held. Routed among the other nets, the leg to u_lane1 wove between
# Metal3, Metal4 and Metal5 around the via stacks under the TopMetal1 straps
# (891 um, 60 vias against 10) and came 0.12 ns after the other legs. Every other
# net's guides are set aside for this phase and put back after it.
set tree_nets [dict create]
foreach net [[block] getNets] {
  if {[regexp {^clk_(trunk|leg|tap)_} [$net getName]]} {
    dict set tree_nets [$net getName] $net
  }
}
set guides [dict create]
foreach net [[block] getNets] {
  if {[dict exists $tree_nets [$net getName]]} continue
  set saved [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }]
  if {![llength $saved]} continue
  dict set guides [$net getName] [list $net $saved]
  $net clearGuides
}
puts "h-tree nets [dict size $tree_nets], guides set aside on [dict size $guides] nets"
detailed_route -output_drc $reports/route_tree_drc.rpt -verbose 1

# The antenna rules bind the tree too: its tap nets run about 850 um on Metal3.
# With the other nets' guides set aside, the repair's global router reroutes
# only the tree nets that get a diode, and the tree is routed again alone. Every
# placed cell is locked meanwhile, so that the diodes go into free sites and no
# other net's pins move away from the guides that were set aside.
remove_fillers
set unlocked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
  set violations 0
  dict for {name net} $tree_nets {
    incr violations [check_antennas -net $name]
  }
  puts "h-tree antenna round $round: $violations nets over the ratio"
  if {!$violations} break
  if {[repair_antennas $antenna_cell -iterations 1 -ratio_margin 10]} {
    detailed_route -output_drc $reports/route_tree_drc_$round.rpt -verbose 1
  }
}
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
dict for {name net} $tree_nets {
  if {[check_antennas -net $name]} {
    error "h-tree net $name is over the antenna ratio after its own repair"
  }
  if {[llength [open_terminals $net]]} {
    error "h-tree net $name is open after its own route: [open_terminals $net]"
  }
  fix_wire $net
}
set tree_wires [held_shapes $tree_nets]

# A new guide goes to the head of its net's list, so the saved guides are created
# last to first and then compared with the list that was set aside.
proc guide_list {net} {
  return [lmap guide [$net getGuides] {
    list [[$guide getLayer] getName] [[$guide getBox] ll] [[$guide getBox] ur] [$guide isJumper] [$guide isConnectedToTerm]
  }]
}
dict for {name entry} $guides {
  lassign $entry net saved
  foreach guide [lreverse $saved] {
    lassign $guide layer via_layer box congested jumper term
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
  set expected [lmap guide $saved {
    lassign $guide layer via_layer box congested jumper term
    list [$layer getName] [$box ll] [$box ur] $jumper $term
  }]
  if {[guide_list $net] ne $expected} {
    error "guides of $name not put back as they were"
  }
}

# DETAILED ROUTE
route_held $tree_nets $reports/route_drc.rpt

# ANTENNAS
# Routed wires differ from the global routes, and the first run left 23 nets over
# the ratio. Fill is lifted so that the new diodes find room, and put back after
# the router has joined them. The tree nets stay plain here (made special, they
# crashed the global router as it started inside the repair); they pass the rule
# already, so the repair gives them no diode. The repair's legalizer moves
# neighbours of its diodes, though, and the global router then takes the wires
# of every net on a moved cell, so the tree's cells are locked while it runs.
set tree_insts [dict create]
dict for {name net} $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isBlock]} continue
    dict set tree_insts [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
  }
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  dict for {name entry} $tree_insts {
    [lindex $entry 0] setPlacementStatus LOCKED
  }
  set repaired [repair_antennas $antenna_cell -iterations 1 -ratio_margin 10]
  dict for {name entry} $tree_insts {
    lassign $entry inst status location
    $inst setPlacementStatus $status
  }
  if {$repaired} {
    route_held $tree_nets $reports/route_drc_$round.rpt
  }
  filler_placement $fill_cells
  global_connect
  if {!$repaired} break
}
check_antennas -report_file $reports/antennas_route.txt

# H-TREE CHECK
# The detailed router rips up FIXED wires like any other where it clears a
# violation, so the full route may move a jog of a tree net. On the release top
# it moved jogs on three nets (clk_tap_u_lane0, clk_leg_u_lane1, clk_leg_hub)
# with 0.4 um more wire and no more vias. The check bounds that: every tree net
# connected, its cells where they were, its wire at most 1% longer and with at
# most two more vias than in its own route. The weaving leg of the earlier route
# (891 um and 60 vias against 833 um and 10) fails it; the tap report after the
# route judges the arrivals.
proc wire_figures {shapes} {
  set length 0.0
  set vias 0
  foreach shape $shapes {
    lassign $shape layers x1 y1 x2 y2
    if {[llength $layers] == 2} {
      incr vias
    } else {
      set length [expr {$length + max($x2 - $x1, $y2 - $y1) / 1000.0}]
    }
  }
  return [list $length $vias]
}
lassign [check_held $tree_nets $tree_wires] changed open
set bad $open
dict for {name entry} $tree_insts {
  lassign $entry inst status location
  if {[$inst getLocation] ne $location} {
    lappend bad "$name moved from $location to [$inst getLocation]"
  }
}
set report [open $reports/htree_route.txt w]
puts $report [format "%-18s %10s %6s %10s %6s %s" net tree_um vias final_um vias wires]
dict for {name net} $tree_nets {
  lassign [wire_figures [dict get $tree_wires $name]] tree_length tree_vias
  lassign [wire_figures [wire_shapes $net]] length vias
  set state [expr {$name in $changed ? "jogs moved" : "held"}]
  puts $report [format "%-18s %10.1f %6d %10.1f %6d %s" $name $tree_length $tree_vias $length $vias $state]
  if {$length > 1.01 * $tree_length || $vias > $tree_vias + 2} {
    lappend bad "$name: $length um and $vias vias after the full route, $tree_length um and $tree_vias vias after its own"
  }
}
close $report
if {[llength $bad]} {
  save_checkpoint $build/9_route_failed.odb
  error "h-tree nets changed by the route beyond the bounds: $bad"
}
puts "h-tree nets within bounds [dict size $tree_nets], jogs moved on [llength $changed]"

save_checkpoint $build/9_route.odb
