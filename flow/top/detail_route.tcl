source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
source flow/top/held.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1
load_top $build/9_tree.odb
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]

# The H-tree was routed and held in a session of its own (flow/top/tree_route.tcl),
# which put every other net's guides back before it wrote the database.
set tree_nets [dict create]
foreach net [[block] getNets] {
  if {[regexp {^clk_(trunk|leg|tap)_} [$net getName]]} {
    dict set tree_nets [$net getName] $net
  }
}
set guided 0
foreach net [[block] getNets] {
  if {![dict exists $tree_nets [$net getName]] && [llength [$net getGuides]]} {
    incr guided
  }
}
set file [open $reports/route_tree.txt]
set text [read $file]
close $file
if {![regexp {tree_nets (\d+)\nnets_with_guides (\d+)} $text -> tree_count guide_count]} {
  error "route_tree.txt has no counts"
}
if {[dict size $tree_nets] != $tree_count || $guided != $guide_count} {
  error "the tree's route left [dict size $tree_nets] tree nets and $guided guided nets, not $tree_count and $guide_count"
}
set tree_wires [held_shapes $tree_nets]

# TREE KEEP-OUT
# Made before this session's first detailed_route, so that the router reads them.
set keepouts [tree_keepouts $tree_wires]
puts "tree keep-out blockages [llength $keepouts]"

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
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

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
