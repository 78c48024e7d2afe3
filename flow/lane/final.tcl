source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
set build $::env(LANE_BUILD)

read_physical $macros
read_db $build/$::env(LANE_FINAL_DB).odb

# VIEWS
# Fill cells carry no logic and stay out of the netlist.
save_checkpoint $build/6_final.odb
write_verilog -remove_cells $fill_cells $build/6_final.v
write_def $build/6_final.def

# EXTRACTION
# After the views are saved, since the extractor drops the router's patches.
write_corner_spefs $build/6_final {slow typ fast}
