source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/eco_common.tcl
source flow/lane/clock_eco_common.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set input $::env(LANE_CLOCK_IN)
set measured $::env(LANE_CLOCK_MEASURED)
set output $::env(LANE_CLOCK_OUT)

set ::clock_tree_built 1
load_lane_eco $build/$input.odb constraints/cba_lane_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# PLAN
# Each round names its buffers apart from those of the rounds before it.
set sinks [read_sinks $reports/${measured}_sinks.txt]
set cells [read_cell_arrivals $reports/${measured}_clock_cells.txt]
lassign [plan_clock_edits $sinks $cells $::env(LANE_CLOCK_TAG)] edits plan
set out [open $reports/${output}_edits.txt w]
puts $out [join [lmap line $plan {string cat "# " $line}] \n]
foreach edit $edits {
  puts $out [join $edit]
}
close $out
puts [join $plan \n]

# A round with nothing to edit passes its database on unchanged.
if {![llength $edits]} {
  set report [open $reports/${output}_eco.txt w]
  puts $report "$input to $output: no clock edits\n[join $plan \n]"
  close $report
  save_checkpoint $build/$output.odb
  exit
}

# HELD CLOCK NETS
# The lane's ECO stage leaves every clock net and clock cell dont_touch. The
# marks are lifted for the edits and set again on the new tree before saving.
lassign [clock_network {clk ring_clk}] clock_nets clock_insts
foreach object [concat [dict values $clock_nets] [dict values $clock_insts]] {
  $object setDoNotTouch 0
}
set held_wires [held_shapes $clock_nets]
set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}

# EDITS
remove_fillers
global_route -start_incremental
lassign [apply_clock_edits $edits] touched removed added bypassed
puts "clock edits: added $added, bypassed $bypassed, nets touched [dict size $touched]"
set misses [fanout_misses $touched]
if {[llength $misses]} {
  error "clock fanout: [join $misses {, }]"
}

# Untouched clock nets are held as routed.
set held_nets [dict create]
dict for {name net} $clock_nets {
  if {![dict exists $touched $name] && $name ni $removed} {
    dict set held_nets $name $net
  }
}
set held_wires [dict filter $held_wires script {name shapes} {dict exists $held_nets $name}]

# LEGALIZATION
# Unchanged cells are locked, so that only the new buffers move.
foreach inst [[block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [dict get $placed $name]
  }
}
check_placement -verbose

# CHANGED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt

# DETAILED ROUTE
# The held wires are marked FIXED again before each run, since the router writes
# every net back as ROUTED.
proc route_held {report} {
  dict for {name net} $::held_nets {
    fix_wire $net
  }
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
}
set drc_report $reports/${output}_drc.rpt
route_held $drc_report

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  set drc_report $reports/${output}_drc_$round.rpt
  route_held $drc_report
}
set antenna_nets [check_antennas -report_file $reports/${output}_antenna.txt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE AND HELD NET CHECKS
set problems [route_problems $drc_report $antenna_nets $touched]
set new_insts [lmap inst [[block] getInsts] {expr {[dict exists $placed [$inst getName]] || [string match *fill* [[$inst getMaster] getName]] ? [continue] : $inst}}]
lappend problems {*}[held_shorts $held_nets $touched $new_insts]
lassign [check_held $held_nets $held_wires] moved open
set report [open $reports/${output}_eco.txt w]
puts $report "$input to $output: clock buffers added $added, bypassed $bypassed, nets rerouted [dict size $touched]"
puts $report [join $plan \n]
puts $report "route problems [llength $problems]"
puts $report "held clock nets [dict size $held_nets], wires changed [llength $moved], open [llength $open]"
foreach line [concat $problems $moved $open] {
  puts $report "  $line"
}
close $report
if {[llength $problems] || [llength $moved] || [llength $open]} {
  error "clock ECO route not clean, see $reports/${output}_eco.txt"
}

lassign [clock_network {clk ring_clk}] clock_nets clock_insts
foreach object [concat [dict values $clock_nets] [dict values $clock_insts]] {
  $object setDoNotTouch 1
}
save_checkpoint $build/$output.odb
