source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
source flow/top/held.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1

# ROUND
# A round repairs one routed database on its own extracted parasitics and writes
# the next. The first reads the named database; the second reads the first's
# result, so that what the first round's new nets really cost once routed is
# repaired too.
set eco_in [expr {[info exists ::env(TOP_ECO_IN)] ? $::env(TOP_ECO_IN) : "9_named"}]
set eco_out [expr {[info exists ::env(TOP_ECO_OUT)] ? $::env(TOP_ECO_OUT) : "9_eco_routed"}]
set tag [expr {[info exists ::env(TOP_ECO_TAG)] ? $::env(TOP_ECO_TAG) : "9_eco"}]
# Slew and capacitance margin of the round's design repair, in percent. The
# second round repairs only what misses the limits outright: with the first
# round's 10% it buffered pins within the margin again, and one new buffer's
# routed net missed the capacitance limit (0.31 against 0.30 pF).
set design_margin [expr {[info exists ::env(TOP_ECO_DESIGN_MARGIN)] ? $::env(TOP_ECO_DESIGN_MARGIN) : 10}]
puts "eco round $tag: $eco_in to $eco_out, design repair margin $design_margin%"
load_top_eco $build/$eco_in.odb
set_routing_layers -signal $min_routing_layer-[lindex $tree_layers end] -clock [join $tree_layers -]
read_corner_spefs $build/$eco_in [dict keys $eco_corners]
set before [eco_summary]

# HELD CLOCK TREE
# The H-tree, the hub's tree and the ring clock's tree stay as routed. Repair may
# not touch them, and their wires are snapshotted so that the router can be held
# to them.
lassign [clock_network {clk ring_clk}] held_nets held_insts
foreach object [concat [dict values $held_nets] [dict values $held_insts]] {
  $object setDoNotTouch 1
}
set held_wires [held_shapes $held_nets]
puts "held clock nets [dict size $held_nets] cells [dict size $held_insts]"

# CELLS BEFORE
set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# REPAIR
# Both test controls are freed, so that the shift mode's scan and reset bypass
# paths are repaired with the functional clock, which is the stricter of the two.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $design_margin -cap_margin $design_margin

# MACRO OUTPUTS
# The design repair leaves a macro's output over its capacitance limit: on the
# top with the tree routed first, A_DOUT[19] of the output buffer's SRAM read
# 68 fF against 64 fF through three rounds, its register 240 um away. In the
# round that asks for it, such a net gets a buffer beside the pin.
set macro_outputs [expr {[info exists ::env(TOP_ECO_MACRO_OUTPUTS)] ? $::env(TOP_ECO_MACRO_OUTPUTS) : 0}]
set macro_buffers 0
set buffered [dict create]
foreach corner [expr {$macro_outputs ? [dict keys $eco_corners] : {}}] {
  report_check_types -scenes $corner -max_capacitance -violators > $reports/${tag}_capacitance_$corner.txt
  set handle [open $reports/${tag}_capacitance_$corner.txt]
  set text [read $handle]
  close $handle
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {
    set pin [get_pins $name]
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {[$net isDoNotTouch] || [dict exists $buffered [$net getName]]} continue
    dict set buffered [$net getName] 1
    set location [$iterm getAvgXY]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name macro_output_${tag}_$macro_buffers
    incr macro_buffers
  }
}
puts "macro output buffers $macro_buffers"
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports {scan_en test_mode}]
set after [eco_summary]

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}
check_placement -verbose

# CHANGED NETS
# Every net on a new or resized cell loses its wires, so that the router joins it
# again from the new pins. A held net is never among them.
set added 0
set rewired [dict create]
foreach inst $changed {
  if {![dict exists $placed [$inst getName]]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[dict exists $held_nets [$net getName]]} {
      error "held net [$net getName] is on changed cell [$inst getName]"
    }
    dict set rewired [$net getName] $net
  }
}
dict for {name net} $rewired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco cells changed [llength $changed] added $added nets rewired [dict size $rewired]"
global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt

# TREE KEEP-OUT
set keepouts [tree_keepouts $held_wires]
puts "tree keep-out blockages [llength $keepouts]"

# DETAILED ROUTE
route_held $held_nets $reports/${tag}_drc.rpt

# ANTENNAS
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas_held $held_nets $antenna_cell -iterations 3 -ratio_margin 10
  global_connect
  route_held $held_nets $reports/${tag}_drc_$round.rpt
}
check_antennas -report_file $reports/${tag}_antenna.txt
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# HELD NET CHECK
lassign [check_held $held_nets $held_wires] moved open
set report [open $reports/${tag}_summary.txt w]
puts $report "round $tag, extracted parasitics of $eco_in, func mode with free test controls, before repair\n$before"
puts $report "\nafter repair, extracted parasitics on untouched nets, estimates on the rest\n$after"
puts $report "\ncells changed [llength $changed], added $added, nets rerouted [dict size $rewired]"
puts $report "held clock nets [dict size $held_nets], wires changed [llength $moved], open [llength $open]"
foreach line [concat $moved $open] {
  puts $report "  $line"
}
close $report
if {[llength $moved] || [llength $open]} {
  error "clock nets changed by the ECO route: [llength $moved] rerouted, [llength $open] open"
}

save_checkpoint $build/$eco_out.odb
