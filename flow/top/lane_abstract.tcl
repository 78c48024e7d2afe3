source flow/common/openroad.tcl
source flow/top/config.tcl
set lane_macros {RM_IHPSG13_1P_1024x64_c2_bm_bist}
set view $::env(TOP_VIEW)
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set views $::env(TOP_BUILD)/lane

# Each corner gets a session of its own, because with several corners loaded every
# view takes the slow clock-to-output.
read_liberty [stdcell_lib $corner]
foreach macro $lane_macros {
  read_liberty [sram_lib $macro $corner]
}
read_db $::env(LANE_ODB)
read_constraints flow/top/lane_view.sdc
source_scaled_rc :$view

# PARASITICS
# A routed lane is extracted, a placed one estimated.
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Read back from the SPEF, as sign-off does. Timed straight from the extractor,
  # the top's clock tree came out a third faster.
  write_corner_spefs $views/$lane_master $view
  read_corner_spefs $views/$lane_master $view
} else {
  estimate_parasitics -placement
}

# CLOCK TREE ESTIMATE
# A lane taken before its own clock tree has hundreds of sinks on its clock pin,
# and its view would carry a clock path of tens of nanoseconds. Such a lane gets a
# tree in this session only, so the view shows the latency and pin load of a built
# one. The database itself is left as it is.
set clock_sinks [llength [[[[block] findBTerm clk] getNet] getITerms]]
if {$clock_sinks > $max_clock_fanout} {
  puts "lane clock pin drives $clock_sinks pins directly, tree estimated for the view"
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size $max_clock_fanout -distance_between_buffers 100
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_clock_latency

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${lane_master}_$view $views/${lane_master}_$view.lib.tmp
file rename -force $views/${lane_master}_$view.lib.tmp $views/${lane_master}_$view.lib

# ABSTRACT
# Every layer that holds a shape of the lane is blocked over the whole lane. The lane
# routes on Metal1 to Metal5 and has its straps on TopMetal1, so each of those must
# be blocked, or the top could route through a lane whose wiring is not in yet.
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$lane_master.lef.tmp
  set file [open $views/$lane_master.lef.tmp]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END} $text -> obstructions]} {
    error "the lane's abstract has no obstructions"
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![regexp "LAYER $layer ;" $obstructions]} {
      error "the lane's abstract leaves $layer open"
    }
  }
  file rename -force $views/$lane_master.lef.tmp $views/$lane_master.lef
}
