source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)
set reports $build/reports

set ::clock_tree_built 1
# The routed database is the ECO's, or the router's where the ECO is left out.
set routed [expr {[info exists ::env(TOP_ROUTED)] ? $::env(TOP_ROUTED) : "9_route"}]
load_top $build/$routed.odb

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_checkpoint $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# EXTRACTION
write_corner_spefs $build/6_final {slow typ fast}
