source flow/common/platform.tcl

# TARGET
# The lanes start at 52% (standard-cell area over the core less the SRAMs, after
# global placement and before the clock tree). The figure is given to the whole
# percent, so it is held to that precision.
set target_pct 52.0
set tolerance_pct 0.5
set layout $::env(UTIL_LAYOUT)
set out $::env(UTIL_OUT)

file mkdir $out
set summary [open $out/summary.txt.tmp w]
set pending [open $out/pending.txt.tmp w]

proc figure {value} {
  return [expr {$value eq "none" ? "not measured" : "$value%"}]
}

proc finish {verdict value detail} {
  set limit "$::target_pct+-$::tolerance_pct"
  puts $::summary [join [list lane_utilization $verdict $value $limit $detail] \t]
  if {$verdict ne "PASS"} {
    puts $::pending "lane_utilization  [figure $value] against $limit% after global placement, $detail"
  }
  puts $::summary "CHECK lane_utilization $verdict"
  close $::summary
  close $::pending
  file rename -force $::out/summary.txt.tmp $::out/summary.txt
  file rename -force $::out/pending.txt.tmp $::out/pending.txt
  puts "$verdict lane_utilization [figure $value] against $limit%: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# LAYOUT
# A DEF is read over the kit's LEFs, as the bad inputs of the self-test are.
if {![file readable $layout]} {
  finish FAIL none "missing $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $stdcell_lef
  foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef [sram_lef $macro]
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill and decap cells (LEF class CORE SPACER) are not counted, though none is
# expected before the clock tree.
set cell_area 0.0
set sram_area 0.0
set cells 0
set srams 0
set unplaced 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    incr srams
  } elseif {[$master isCore]} {
    if {[$master getType] eq "CORE_SPACER"} {
      incr spacers
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      incr unplaced
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set detail "[format %.0f $cell_area] um2 in $cells cells over [format %.0f $core_area] um2 of core less [format %.0f $sram_area] um2 in $srams SRAMs, $spacers fill cells left out, [file tail $layout]"

if {$cells == 0 || $srams == 0 || $core_area <= $sram_area} {
  finish FAIL none "no cells, no SRAM or no free core: $detail"
}
if {$unplaced} {
  finish FAIL none "$unplaced cells unplaced, so this is not a placed database: $detail"
}
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
set value [format %.2f $utilization]
finish [expr {abs($utilization - $target_pct) <= $tolerance_pct ? "PASS" : "FAIL"}] $value $detail
