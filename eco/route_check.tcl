source flow/common/openroad.tcl
source flow/top/config.tcl
source flow/lane/eco_common.tcl
set stem $::env(ECO_DB)
read_libraries $srams
read_liberty $::env(TOP_BUILD)/lane/${lane_master}_slow.lib
read_db $stem.odb

# ANTENNAS AND OPENS
# Every signal net with two or more terminals must be joined by its wires.
set antennas [check_antennas -report_file $::env(ECO_REPORT).antenna]
set open {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set missing [open_terminals $net]
  if {[llength $missing]} {
    lappend open "[$net getName]: $missing"
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report "[file tail $stem] antenna_violations $antennas open_nets [llength $open]"
foreach line [lrange $open 0 19] {
  puts $report "  $line"
}
close $report
if {$antennas || [llength $open]} {
  error "[file tail $stem]: $antennas antenna violations, [llength $open] open nets"
}
