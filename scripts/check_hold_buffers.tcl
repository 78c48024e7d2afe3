source flow/common/platform.tcl

# LIMIT
# Hold buffers must stay under 8% of the standard-cell area at each level. The
# resizer names the buffers that hold repair inserts hold1, hold2 and so on, behind
# the prefix of the unit whose net it splits (u_queue/hold12).
set limit_pct 8.0
set level $::env(HOLD_LEVEL)
set layout $::env(HOLD_LAYOUT)
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set out $::env(HOLD_OUT)
set key hold_buffers_$level

file mkdir $out
set summary [open $out/summary.txt.tmp w]
set pending [open $out/pending.txt.tmp w]

proc figure {value} {
  return [expr {$value eq "none" ? "not measured" : "$value% of the cell area"}]
}

proc finish {verdict value detail} {
  puts $::summary [join [list $::key $verdict $value "<$::limit_pct" $detail] \t]
  if {$verdict ne "PASS"} {
    puts $::pending "$::key  [figure $value] against under $::limit_pct%, $detail"
  }
  puts $::summary "CHECK $::key $verdict"
  close $::summary
  close $::pending
  file rename -force $::out/summary.txt.tmp $::out/summary.txt
  file rename -force $::out/pending.txt.tmp $::out/pending.txt
  puts "$verdict $::key [figure $value] against under $::limit_pct%: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# LAYOUT
if {![file readable $layout]} {
  finish FAIL none "missing $layout"
}
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $stdcell_lef
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREAS
# Fill, decap and antenna cells carry no logic and are left out of the cell area, as
# are the SRAMs and hardened lanes.
set cell_area 0.0
set hold_area 0.0
set cells 0
set holds 0
set physical 0
set unnamed_delays 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
    incr physical
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
    incr holds
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr unnamed_delays
  }
}
if {!$cells} {
  finish FAIL none "no standard cells in $layout"
}
set share [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
set detail "[format %.0f $hold_area] um2 in $holds cells named $pattern over [format %.0f $cell_area] um2 in $cells cells, $physical fill, decap and antenna cells left out, $unnamed_delays delay cells under other names, [file tail $layout]"
finish [expr {$share < $limit_pct ? "PASS" : "FAIL"}] $share $detail
