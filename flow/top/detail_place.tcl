source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)

load_top $build/5_scan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# CHANNELS
# The partial blockages over the band and the channels shaped global placement. The
# legalizer takes any blockage as hard, so they go before repair, which also lets
# repeaters and port buffers into the band.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0 && ![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}

# TEST CONTROLS
# The resizer leaves alone every net that case analysis holds, yet scan_en and
# test_mode reach every clock gate and reset synchronizer on the die. They are freed
# here so that they get port buffers and repair like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]

# PORT BUFFERS
# Die inputs cross the band to the far lanes, and a port buffer of the smallest
# size met 871 fF there at sign-off. Inputs start at a size that carries such a
# net, and repair sizes them from there.
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs

# LANE OUTPUT BUFFERS
# A lane output pin drives its net across the band or a channel to the hub, the
# notch or the next lane, and repair left such nets unbuffered in the routed top.
# Every lane output gets a buffer just outside the keep-out in front of its pin,
# so that repair sees a cell driving the long net.
set lane_buffer_master [[ord::get_db] findMaster $lane_output_buffer]
set lane_buffers 0
foreach name $lanes {
  set lane [[block] findInst $name]
  set box [$lane getBBox]
  set step [dbu [expr {$lane_halo + 2.0}]]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {[$box xMin] - $step}] }
      1 { set x [expr {[$box xMax] + $step}] }
      2 { set y [expr {[$box yMin] - $step}] }
      3 { set y [expr {[$box yMax] + $step}] }
    }
    insert_buffer -net [get_nets -of_objects [get_pins $name/[[$iterm getMTerm] getName]]] -buffer_cell $lane_output_buffer \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_output_ -net_name ${name}_output_net_
    incr lane_buffers
  }
}
puts "lane output buffers $lane_buffers"

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
# The slew limit of 2.5 ns leaves weak drivers on long hub paths, such as a nor4_1
# with 1.8 ns of slew into eight loads in u_merge, so setup is repaired here.
# Legalization below moves the repaired cells, and with the scan flops in place it
# cost 0.02 ns at u_desc's SRAM inputs, so repair aims 0.1 ns above zero.
repair_timing -setup -setup_margin 0.1

# LEGALIZATION
# Repair puts repeaters on the nets' Steiner points, some of them over a lane, and
# the legalizer's default reach of 100 rows left one in the middle of u_lane1.
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/placed_$net.rpt
}

save_checkpoint $build/6_dpl.odb
