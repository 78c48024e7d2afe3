source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1
load_top $build/8_fill.odb
set_thread_count $route_threads

# DETAILED ROUTE
# The router's range reaches TopMetal1, which only the clock's guides use.
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# ANTENNAS
# Routed wires differ from the global routes, and the first run left 23 nets over
# the ratio. Fill is lifted so that the new diodes find room, and put back after
# the router has joined them.
for {set round 0} {$round < $antenna_rounds} {incr round} {
  if {![check_antennas]} break
  remove_fillers
  set repaired [repair_antennas $antenna_cell -iterations 3 -ratio_margin 10]
  if {$repaired} {
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
  }
  filler_placement $fill_cells
  global_connect
  if {!$repaired} break
}
check_antennas -report_file $reports/antennas_route.txt

save_checkpoint $build/9_route.odb
