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
# The trunk and legs are routed alone and then held. Routed among the other nets,
# the leg to u_lane1 wove between Metal3, Metal4 and Metal5 around the via stacks
# under the TopMetal1 straps (60 vias) and came 0.12 ns after the other legs.
# Every other net's guides are set aside for this run and put back after it.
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
dict for {name net} $tree_nets {
  if {[llength [open_terminals $net]]} {
    error "h-tree net $name is open after its own route: [open_terminals $net]"
  }
  fix_wire $net
}
set tree_wires [held_shapes $tree_nets]

# A new guide goes to the head of its net's list, so the saved guides are created
# last to first. The global router's antenna repair crashed on guides put back in
# the reverse order.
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
# the router has joined them. The tree nets are not made special here as in the
# ECO stage: the global router starts in this repair, leaves special nets out of
# its net list, and then crashed on their guides (signal 11 in mergeSegments).
# The check below still holds every tree wire.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  set repaired [repair_antennas $antenna_cell -iterations 3 -ratio_margin 10]
  if {$repaired} {
    route_held $tree_nets $reports/route_drc_$round.rpt
  }
  filler_placement $fill_cells
  global_connect
  if {!$repaired} break
}
check_antennas -report_file $reports/antennas_route.txt

# H-TREE CHECK
lassign [check_held $tree_nets $tree_wires] moved open
if {[llength $moved] || [llength $open]} {
  error "h-tree nets changed by the route: [concat $moved $open]"
}
puts "h-tree nets held [dict size $tree_nets]"

save_checkpoint $build/9_route.odb
