source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/top/load.tcl
set build $::env(TOP_BUILD)

set ::clock_tree_built 1
load_top $build/9_route.odb

# DIODE NAMES
# The edge diodes carry the name of the pin that they guard, brackets included,
# and sign-off's parasitics reader cannot find such an instance in the SPEF, so
# its net goes without parasitics. Each gets a plain name.
set renamed 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_cell} continue
  if {![regexp {[][/]} [$inst getName]]} continue
  $inst rename edge_diode_$renamed
  incr renamed
}
puts "diodes renamed $renamed"
save_checkpoint $build/9_named.odb

# EXTRACTION
# The extractor alters the wires of the database that it reads, which stops a
# later router, so it runs in this session of its own after the database is saved.
write_corner_spefs $build/9_named {slow fast}
