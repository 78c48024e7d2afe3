proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

proc fail {message} {
  puts "FAILED scan shift simulation: $message"
  exit 1
}

set level [setting SCAN_LEVEL lane]
set work [setting SCAN_SIM_DIR build/scan_sim]/$level
set threads [setting SCAN_THREADS 3]
source flow/common/platform.tcl
source flow/lane/config.tcl
set lane_macros $macros
source flow/top/config.tcl
set top_macros $srams

# CHAINS
# The chain lengths and netlists come from the database run of scan_shift_chains.tcl.
if {![file exists $work/chains.txt]} {
  fail "no chain list $work/chains.txt"
}
set lengths [dict create]
set expect_fail {}
set handle [open $work/chains.txt]
foreach line [split [read $handle] "\n"] {
  regexp {^netlist (.*)$} $line -> netlist
  regexp {^lane_netlist (.*)$} $line -> lane_netlist
  regexp {^expect_fail ?(.*)$} $line -> expect_fail
  if {[regexp {^chain (\d+) length (\d+)} $line -> index length]} {
    dict set lengths $index $length
  }
}
close $handle
set chains [expr {$level eq "top" ? 20 : 4}]
for {set index 0} {$index < $chains} {incr index} {
  if {![dict exists $lengths $index] || [dict get $lengths $index] < 1} {
    fail "no length for chain $index"
  }
}

if {$level eq "top"} {
  set bench scan_shift_top
  set netlists [list $lane_netlist $netlist]
  set macro_names [concat $lane_macros $top_macros]
} else {
  set bench scan_shift_sim
  set netlists [list $netlist]
  set macro_names $lane_macros
}
foreach file $netlists {
  if {![file exists $file]} {
    fail "no netlist $file"
  }
}

# CELL MODELS
# read_liberty skips the clock gates, whose model is kept beside this script. The
# SRAMs stay empty, since shifting never reads them.
set models $work/cells.v
set macro_models $work/macros.v
set macro_libs [lmap macro $macro_names {sram_lib $macro $slow_corner}]
exec yosys -q -p "read_liberty -ignore_miss_func [stdcell_lib $slow_corner]; write_verilog -noattr $models" >@ stdout 2>@ stderr
exec yosys -q -p "read_liberty -lib $macro_libs; write_verilog -noattr -blackboxes $macro_models" >@ stdout 2>@ stderr

# BUILD
# Verilator is two-state. Flops start at random values and an open input reads as a
# fixed value, so a bit that does not come from the pattern shows as a mismatch where
# four states would show X. The DFG optimizer is switched off because it took 200 s of
# the top's 370 s build. Icarus shows X as it is, at several times the run time.
set simulator [setting SCAN_SIMULATOR verilator]
set start [clock seconds]
set sources [list scripts/$bench.sv scripts/scan_shift_check.sv scripts/sg13g2_slgcp_1.sv $models $macro_models {*}$netlists]
set plusargs [lmap index [lsort -integer [dict keys $lengths]] {string cat +length $index = [dict get $lengths $index]}]
file delete -force $work/obj
file mkdir $work/obj
if {$simulator eq "verilator"} {
  set build [list verilator --binary -j $threads --top-module $bench --Mdir $work/obj -o $bench \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -fno-dfg --x-assign unique --x-initial unique {*}$sources]
  set run [list $work/obj/$bench {*}$plusargs +verilator+seed+7 +verilator+rand+reset+2]
} elseif {$simulator eq "icarus"} {
  set build [list iverilog -g2012 -s $bench -o $work/obj/$bench.vvp {*}$sources]
  set run [list vvp -n $work/obj/$bench.vvp {*}$plusargs]
} else {
  fail "SCAN_SIMULATOR must be verilator or icarus, not $simulator"
}
if {[catch {exec {*}$build >& $work/build.log}]} {
  puts [exec tail -n 30 $work/build.log]
  fail "$simulator build of $bench, see $work/build.log"
}
set built [clock seconds]

# SHIFT
set status [catch {exec {*}$run 2>@1} output]
set finished [clock seconds]
set handle [open $work/sim.log w]
puts $handle $output
close $handle
puts $output

# VERDICT
# Every chain must report once. The set of failing chains must be exactly the one that
# the chain list expects, which is empty except for the selftest's mutant.
set failing {}
set reported 0
foreach line [split $output "\n"] {
  if {[regexp {^(PASS|FAIL) chain (\d+) } $line -> verdict index]} {
    incr reported
    if {$verdict eq "FAIL"} {
      lappend failing $index
    }
  }
}
set failing [lsort -integer $failing]
set expect_fail [lsort -integer $expect_fail]
puts "build [expr {$built - $start}] s, shift [expr {$finished - $built}] s"
if {$reported != $chains} {
  fail "$reported of $chains chains reported"
}
if {$failing ne $expect_fail} {
  fail "failing chains {$failing}, expected {$expect_fail}"
}
if {[llength $expect_fail]} {
  if {!$status} {
    fail "the simulation passed a netlist with broken chains"
  }
  puts "PASSED selftest: chains $failing failed on the mutant netlist and no others"
} else {
  if {$status} {
    fail "simulation exited with an error"
  }
  puts "PASSED scan shift simulation of $chains chains in [join $netlists { and }]"
}
