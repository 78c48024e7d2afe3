source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/corners.tcl
set build $::env(LANE_BUILD)
set reports $build/reports
set_thread_count $route_threads

load_corners $build/6_dpl.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# The platform's clock wire has five times the resistance of Metal4, where the
# clock routes. The tree balanced on it came out 0.25 ns early on long branches
# once routed and extracted, so clock nets are estimated as Metal4.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# CLOCK TREES
# Each leaf buffer drives at most eight sinks, the Liberty fanout limit, which
# binds clock nets too. The SRAMs and clock gates form a tree of their own, whose
# clusters are kept small because by default a cluster may span the whole lane and
# its net then has to cross an SRAM. Clock nets take no wider rule, which left the
# queue channel without tracks.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_leaf_buffer \
  -macro_clustering_size $clock_cluster_size \
  -macro_clustering_max_diameter $clock_macro_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none

# CLOCK FANOUT
# The tree builder can leave the root of a small gated tree driving sixteen
# clusters. The loads of any clock buffer above the limit are split by position
# into groups of eight, each behind a new buffer of the same type. The buffers
# are made in the database, because insert_buffer crashes on these nets.
set split 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $clock_cluster_size} continue
  set master [[$driver getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  set keyed [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set keyed [lsort -integer -index 0 $keyed]
  for {set first 0} {$first < [llength $keyed]} {incr first $clock_cluster_size} {
    set group [lrange $keyed $first [expr {$first + $clock_cluster_size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    incr split
    set buffer [odb::dbInst_create [block] $master clkfan_$split]
    set branch [odb::dbNet_create [block] clkfan_net_$split]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
puts "clock fanout buffers $split"
global_connect

# PROPAGATED CLOCKS
# The port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(LANE_SDC)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement
set before [timing_summary]

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
# Hold is repaired with both test ports free, so that the scan paths, which
# functional case analysis hides, are repaired too.
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK REPORT
proc late_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner || $clock ne "clk"} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "count %d min %.3f mean %.3f max %.3f skew %.3f" [llength $values] $low \
    [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

# Arrivals are searched only on demand, so one slack query comes first.
sta::worst_slack_cmd max
set sram_names [lmap sram [instances_of $macros] {$sram getName}]
set sram_pins [lmap name $sram_names {get_pins $name/A_CLK}]
set flop_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[sta::get_full_name [$pin instance]] in $sram_names} continue
  if {[string match sg13g2_*lgcp* [[[$pin instance] cell] name]]} continue
  lappend flop_pins $pin
}

set report [open $reports/cts.txt w]
puts $report "clock clk, late arrival at the sink clock pins (ns), propagated, estimated parasitics"
foreach corner {slow fast} {
  set flops {}
  foreach pin $flop_pins {
    set time [late_arrival $pin $corner]
    if {$time ne ""} {
      lappend flops $time
    }
  }
  set srams [lmap pin $sram_pins {late_arrival $pin $corner}]
  puts $report "$corner flops [spread $flops]"
  puts $report "$corner srams [spread $srams]"
  puts $report "$corner all [spread [concat $flops $srams]]"
}

set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
puts $report [format "hold_cells %d hold_area_um2 %.0f cell_area_um2 %.0f hold_area_pct %.2f" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report "\nafter the tree, before repair\n$before"
puts $report "\nafter repair\n[timing_summary]"
close $report
report_clock_skew -setup >> $reports/cts.txt

save_checkpoint $build/7_cts.odb
