source flow/common/openroad.tcl
source flow/lane/config.tcl
set build $::env(LANE_BUILD)

load_checkpoint $build/3_macro.odb $macros $::env(LANE_SDC)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The supply pins are the TopMetal1 straps, which the top joins from TopMetal2.
# Metal5 runs along the rails, so its straps cannot take the rails' current
# directly. Each strap lies in the middle of a row, clear of both rails, and joins
# the TopMetal1 straps at every crossing, while the rails climb to TopMetal1 by
# their own via stacks. A strap within 0.67 um of a rail blocks that rail's stack
# and pdngen stops with PDN-0179.
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set mid_row_offset [expr {$row_height / 2 - $core_strap_width / 2}]
set mid_row_spacing [expr {$row_height - $core_strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -spacing $mid_row_spacing \
  -pitch [expr {$core_strap_rows * $row_height}] -offset $mid_row_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 with VDD! only in the band beside the
# pin row, so the Metal5 straps across them are close enough to land in that band.
define_pdn_grid -macro -name sram -cells $macros -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
set unconnected {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "[llength $unconnected] supply pins unconnected, first [lrange $unconnected 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

save_checkpoint $build/4_pdn.odb
