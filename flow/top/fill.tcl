source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)

set ::clock_tree_built 1
load_top $build/8_grt.odb

# FILL
# Plain fill only, placed ahead of detailed routing. The kit's decap cells break
# the Metal1 spacing rules beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint $build/8_fill.odb
