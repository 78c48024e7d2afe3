source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
set build $::env(LANE_BUILD)
set stem $::env(LANE_ECO_DB)

# EXTRACTION
# A session of its own, because the extractor alters the wires that it reads.
read_physical $macros
read_db $build/$stem.odb
write_corner_spefs $build/$stem {slow typ fast}
