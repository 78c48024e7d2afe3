source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1
load_top $build/8_fill.odb
set_thread_count $route_threads

# The router's range reaches TopMetal1, which only the clock's guides use.
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]

# H-TREE FIRST
# The trunk, legs and taps are routed alone in this session, given their antenna
# diodes alone, and then held. Routed among the other nets, the leg to u_lane1 wove between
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

set report [open $reports/route_tree.txt w]
puts $report "tree_nets [dict size $tree_nets]"
puts $report "nets_with_guides [dict size $guides]"
close $report
save_checkpoint $build/9_tree.odb
