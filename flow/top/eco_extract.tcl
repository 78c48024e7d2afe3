source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
source flow/lane/eco_common.tcl
set build $::env(TOP_BUILD)
set reports $build/reports
set step [expr {[info exists ::env(TOP_ECO_STEP)] ? $::env(TOP_ECO_STEP) : "named"}]
set ::clock_tree_built 1

# DIODE NAMES
# The edge diodes carry the name of the pin that they guard, brackets included,
# and sign-off's parasitics reader cannot find such an instance in the SPEF, so
# its net goes without parasitics. Each gets a plain name.
if {$step eq "named"} {
  load_top $build/9_route.odb
  set renamed 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $antenna_cell} continue
    if {![regexp {[][/]} [$inst getName]]} continue
    $inst rename edge_diode_$renamed
    incr renamed
  }
  puts "diodes renamed $renamed"
  save_checkpoint $build/9_named.odb

  # The extractor alters the wires of the database that it reads, which stops a
  # later router, so it runs in this session after the database is saved.
  write_corner_spefs $build/9_named {slow typ fast}
}

# EXTRACTION OF THE ECO
if {$step eq "extract"} {
  read_libraries $srams
  read_db $build/$::env(TOP_ECO_DB).odb
  write_corner_spefs $build/$::env(TOP_ECO_DB) {slow typ fast}
}

# TIMING
# One mode a session, the three corners together, from the SPEF files as
# sign-off reads them.
if {$step eq "timing"} {
  set stem $::env(TOP_ECO_DB)
  set mode $::env(TOP_MODE)
  load_top_eco $build/$stem.odb
  read_corner_spefs $build/$stem [dict keys $eco_corners]
  report_parasitic_annotation
  set report [open $reports/${stem}_${mode}_timing.txt w]
  puts $report "$stem, mode $mode, extracted parasitics"
  puts $report [eco_summary]
  puts $report [eco_electrical $reports/${stem}_${mode}_electrical]
  close $report
  report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/${stem}_${mode}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/${stem}_${mode}_hold_paths.txt
}
