source flow/common/platform.tcl
set odb $::env(VIEW_ODB)
set netlist $::env(VIEW_NETLIST)
set spef $::env(VIEW_SPEF)

# LIBRARIES
read_liberty [stdcell_lib $slow_corner]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty [sram_lib $macro $slow_corner]
}
foreach lib [split [expr {[info exists ::env(VIEW_EXTRA_LIBS)] ? $::env(VIEW_EXTRA_LIBS) : ""}]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}

# VIEWS
# Placement estimates serve only the development run of flat timing, which never
# passes.
read_db $odb
source flow/common/parasitics.tcl
source_scaled_rc :slow
estimate_parasitics -placement -spef_file $spef.tmp
write_verilog $netlist.tmp
file rename -force $spef.tmp $spef
file rename -force $netlist.tmp $netlist
