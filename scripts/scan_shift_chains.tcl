proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set level [setting SCAN_LEVEL lane]
if {$level ni {lane top}} {
  error "SCAN_LEVEL must be lane or top, not $level"
}
source flow/$level/config.tcl
set build build/$design
set work [setting SCAN_SIM_DIR build/scan_sim]/$level
set mutant [setting SCAN_MUTANT 0]
file mkdir $work

# DATABASE
# The routed database is taken once it exists, and the placed one until then.
set final $build/6_final.odb
set odb_file [setting SCAN_ODB [expr {[file exists $final] ? $final : "$build/6_dpl.odb"}]]
if {![file exists $odb_file]} {
  error "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]

# FLOW REPORT
set report [setting SCAN_REPORT $build/reports/scan.txt]
if {![file exists $report]} {
  error "no chain report $report"
}
set reported [dict create]
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) clock \S+ length (\d+)} $line -> index length]} {
    dict set reported $index $length
  }
}
close $handle

# TRACING
# A chain is walked back from its scan output. Buffers and delay cells on the way
# are passed, because hold repair and port buffering may put them on scan paths.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "port $name is missing or unconnected"
  }
  return [$term getNet]
}

# Returns the chain's flops from scan input to scan output.
proc trace_flops {index} {
  set flops {}
  set seen [dict create]
  set net [port_net scan_out\[$index\]]
  while 1 {
    lassign [source_of $net] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$index\]"} {
        error "chain $index starts at [$object getName]"
      }
      break
    }
    if {$kind ne "pin"} {
      error "chain $index has an undriven net after [llength $flops] flops"
    }
    set inst [$object getInst]
    if {[$inst findITerm SCD] eq "NULL" || [[$object getMTerm] getName] ne "Q"} {
      error "chain $index meets [plain_name $inst]/[[$object getMTerm] getName], not a scan flop output"
    }
    if {[dict exists $seen $inst]} {
      error "chain $index loops at [plain_name $inst]"
    }
    dict set seen $inst 1
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SCD] getNet]
  }
  if {![llength $flops]} {
    error "chain $index has no flops"
  }
  return $flops
}

# At the top, a lane chain must run from the top's port to the lane's pin and back.
proc trace_lane {index} {
  set name [lindex $::lanes [expr {$index / 4}]]
  set pin [expr {$index % 4}]
  lassign [source_of [port_net scan_out\[$index\]]] kind object
  if {$kind ne "pin" || [[$object getInst] getName] ne $name || [[$object getMTerm] getName] ne "scan_out\[$pin\]"} {
    error "scan_out\[$index\] is not driven by $name/scan_out\[$pin\]"
  }
  set input [[$object getInst] findITerm scan_in\[$pin\]]
  lassign [source_of [$input getNet]] kind object
  if {$kind ne "port" || [$object getName] ne "scan_in\[$index\]"} {
    error "$name/scan_in\[$pin\] is not driven from scan_in\[$index\]"
  }
  return $pin
}

# CHAINS
# Every chain of this level's own flops must have the length that the flow reported.
# At the top, a lane chain takes the length found in the lane's own run.
set own_first [expr {$level eq "top" ? $scan_first_port : 0}]
set own [list]
for {set index 0} {$index < [llength $scan_clocks]} {incr index} {
  lappend own [expr {$own_first + $index}]
}
set lengths [dict create]
set expect_fail {}
if {$level eq "top"} {
  set lane_run [setting SCAN_LANE_RUN [file dirname $work]/lane/chains.txt]
  if {![file exists $lane_run]} {
    error "no lane run in $lane_run"
  }
  set lane_chains [dict create]
  set lane_fail {}
  set lane_netlist ""
  set handle [open $lane_run]
  foreach line [split [read $handle] "\n"] {
    regexp {^netlist (.*)$} $line -> lane_netlist
    regexp {^expect_fail (.*)$} $line -> lane_fail
    if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
      dict set lane_chains $index $length
    }
  }
  close $handle
  for {set index 0} {$index < $own_first} {incr index} {
    set pin [trace_lane $index]
    if {![dict exists $lane_chains $pin]} {
      error "the lane run gives no length for its chain $pin"
    }
    dict set lengths $index [dict get $lane_chains $pin]
    if {$pin in $lane_fail} {
      lappend expect_fail $index
    }
  }
}
set chains [dict create]
foreach index $own {
  if {![dict exists $reported $index]} {
    error "$report has no chain $index"
  }
  set flops [trace_flops $index]
  if {[llength $flops] != [dict get $reported $index]} {
    error "chain $index has [llength $flops] flops in $odb_file, $report gives [dict get $reported $index]"
  }
  dict set chains $index $flops
  dict set lengths $index [llength $flops]
  puts "chain $index length [llength $flops] from [plain_name [lindex $flops 0]] to [plain_name [lindex $flops end]]"
}

# SELFTEST MUTANT
# Every chain of this level gets its own fault in a copy of the netlist. The first
# two chains swap their first flops' scan inputs, so each carries the other's
# pattern. The middle flop of the third chain loses its scan input, which four-state
# simulation would show as X. In the last chain the first and third flops swap scan
# inputs, which cuts the first two flops out into a loop and shortens the chain by two.
proc scan_input {flop} {
  return [$flop findITerm SCD]
}

proc swap_inputs {first second} {
  set first_net [[scan_input $first] getNet]
  set second_net [[scan_input $second] getNet]
  [scan_input $first] disconnect
  [scan_input $second] disconnect
  [scan_input $first] connect $second_net
  [scan_input $second] connect $first_net
}

if {$mutant} {
  lassign $own crossed_first crossed_second floating looped
  swap_inputs [lindex [dict get $chains $crossed_first] 0] [lindex [dict get $chains $crossed_second] 0]
  set flops [dict get $chains $floating]
  [scan_input [lindex $flops [expr {[llength $flops] / 2}]]] disconnect
  swap_inputs [lindex [dict get $chains $looped] 0] [lindex [dict get $chains $looped] 2]
  lappend expect_fail {*}$own
}

# NETLIST
# The hand-off netlist is simulated when it is at least as new as the routed
# database. Otherwise the netlist is written from the database.
set netlist [file rootname $odb_file].v
if {[info exists ::env(SCAN_NETLIST)]} {
  set netlist $::env(SCAN_NETLIST)
} elseif {$mutant || ![file exists $netlist] || [file mtime $netlist] < [file mtime $odb_file]} {
  set netlist $work/$design.v
  write_verilog $netlist
}
if {![file exists $netlist]} {
  error "no netlist $netlist"
}

set handle [open $work/chains.txt w]
puts $handle "odb $odb_file"
puts $handle "netlist $netlist"
if {$level eq "top"} {
  puts $handle "lane_netlist $lane_netlist"
}
puts $handle "expect_fail [lsort -integer $expect_fail]"
foreach index [lsort -integer [dict keys $lengths]] {
  puts $handle "chain $index length [dict get $lengths $index]"
}
close $handle
puts "[dict size $lengths] chains of $design written to $work/chains.txt"
