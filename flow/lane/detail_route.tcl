source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/corners.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set_thread_count $route_threads

set ::clock_tree_built 1
load_corners $build/8_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# FILL
# Plain fill only, placed before routing so the router sees it. Decap cells here
# break Metal1 spacing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# Nets that the router lengthened can break the rule again. Fill is taken out so
# that the diodes find room, and put back before each reroute.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/9_drt_drc.rpt -droute_end_iter 64 -verbose 1
}

# CHECKS
check_antennas -report_file $reports/9_drt_antenna.txt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/routed_$net.rpt
}

save_checkpoint $build/9_drt.odb
