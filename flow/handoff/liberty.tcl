source flow/common/openroad.tcl
set_thread_count $::env(HANDOFF_THREADS)
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set spef $out/${level}_$corner.spef

# LIBRARIES
# One corner a session, because with several corners loaded every view takes the
# slow clock-to-output. A hardened block below comes in by its view at this corner.
set srams [dict get {
  cba_lane {RM_IHPSG13_1P_1024x64_c2_bm_bist}
  cba_top {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
} $level]
read_liberty [stdcell_lib $corner_name]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner_name]
}
if {[info exists ::env(HANDOFF_BLOCK_VIEWS)]} {
  foreach path $::env(HANDOFF_BLOCK_VIEWS) {
    read_liberty [string map [list CORNER $corner] $path]
  }
}
read_db $::env(HANDOFF_ODB)
read_constraints flow/handoff/view.sdc

# PARASITICS
if {![file readable $spef]} {
  error "missing parasitics $spef"
}
read_corner_spefs $out/$level $corner

# Drivers without parasitics must drive nothing, as the tree builder's dummy loads do.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net in {NULL {}}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers without full parasitics in $spef, first [lrange $missing 0 4]"
}

# TIMING VIEW
set_propagated_clock [all_clocks]
report_clock_latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib.tmp

# CLOCK TREE PATHS
# The model writer leaves a hardened block's own tree out of the clock tree path
# when a block's clock pin is the earliest or latest sink (clock_tree_paths.tcl).
# The paths are set from the latency report with the blocks' trees, and each
# changed value is logged.
source flow/handoff/clock_tree_paths.tcl
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne $name
      || ![llength [get_ports -quiet $name]]} {
    error "clock $name is not defined on the port of its own name"
  }
}
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set latencies [parse_clock_latency [sta::redirect_string_end]]
set names {}
foreach clock [all_clocks] {
  lappend names [get_name $clock]
}
if {[lsort [dict keys $latencies]] ne [lsort $names]} {
  error "the latency report names the clocks [dict keys $latencies], not $names"
}
set file [open $out/${level}_$corner.lib.tmp]
set model [read $file]
close $file
lassign [set_clock_tree_paths $model $latencies] model changes
foreach change $changes {
  puts "clock tree path set from the latency report: $change"
}
puts "clock tree paths: [llength $changes] values set from the latency report"
set file [open $out/${level}_$corner.lib.tmp w]
puts -nonewline $file $model
close $file
file rename -force $out/${level}_$corner.lib.tmp $out/${level}_$corner.lib
