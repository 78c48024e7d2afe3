source flow/common/openroad.tcl
source flow/lane/config.tcl
set odb $::env(PORT_ODB)

# Depth and delay of the cone behind each input port of the placed lane, at the
# slow corner with estimated parasitics, worst path first.
read_libraries $macros
read_db $odb
read_constraints $::env(LANE_SDC)
source_scaled_rc :slow
estimate_parasitics -placement

set rows {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk ring_clk rst_n ring_rst_n scan_en test_mode}} continue
  set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
  if {$path eq ""} continue
  set points [get_property $path points]
  set cells 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set endpoint [get_full_name [get_property [lindex $points end] pin]]
  lappend rows [list [expr {$end - $start}] $cells [get_property $path slack] $name $endpoint]
}
set report [open $::env(PORT_REPORT) w]
puts $report "input port, cells on the worst path, delay inside the lane (ns), slack (ns), endpoint"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row delay cells slack name endpoint
  puts $report [format "%-22s %3d %6.3f %7.3f %s" $name $cells $delay $slack $endpoint]
}
close $report
