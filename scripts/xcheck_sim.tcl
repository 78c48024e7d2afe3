#!/usr/bin/env tclsh
set top_netlist $::env(XCHECK_TOP_NETLIST)
set lane_netlist $::env(XCHECK_LANE_NETLIST)
set out $::env(XCHECK_OUT)
set overrides [expr {[info exists ::env(XCHECK_OVERRIDE)] ? $::env(XCHECK_OVERRIDE) : ""}]
set cycles [expr {[info exists ::env(XCHECK_CYCLES)] ? $::env(XCHECK_CYCLES) : 400}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set key xcheck_control_outputs

file mkdir $out
set summary [open $out/summary.txt.tmp w]
set pending [open $out/pending.txt.tmp w]

proc finish {verdict value detail} {
  puts $::summary [join [list $::key $verdict $value 0 $detail] \t]
  if {$verdict ne "PASS"} {
    set figure [expr {$value eq "none" ? "not run" : "$value unknown control output readings"}]
    puts $::pending "$::key  $figure after reset, $detail"
  }
  puts $::summary "CHECK $::key $verdict"
  close $::summary
  close $::pending
  file rename -force $::out/summary.txt.tmp $::out/summary.txt
  file rename -force $::out/pending.txt.tmp $::out/pending.txt
  puts "$verdict $::key: $detail"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach file [concat $top_netlist $lane_netlist $overrides] {
  if {![file readable $file]} {
    finish FAIL none "missing $file"
  }
}

# CELL MODELS
# The kit's flops switch in zero time, so a flop behind more clock buffers would take
# its neighbour's new value. A copy of the models in the build folder gives every
# flop output 0.1 ns. A module named in an override file is dropped from the copy.
set replaced {}
foreach file $overrides {
  set handle [open $file]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $handle]] {
    lappend replaced $name
  }
  close $handle
}
set handle [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set text [read $handle]
close $handle
set cells [open $out/cells.v w]
set delayed 0
set chunk ""
foreach line [split $text \n] {
  append chunk $line \n
  if {![regexp {^\s*`endcelldefine} $line]} continue
  if {[regexp -line {^\s*module\s+(\w+)} $chunk -> name] && $name ni $replaced} {
    if {[regexp {\mihp_dff} $chunk]} {
      set chunk [regsub -all {\mbuf \((Q|Q_N),} $chunk {buf #0.1 (\1,}]
      incr delayed
    }
    puts -nonewline $cells $chunk
  }
  set chunk ""
}
close $cells
if {!$delayed} {
  finish FAIL none "no flop model found in the kit's cell models"
}

# COMPILE AND RUN
# Icarus 13 cannot read two constructs of the RTL, so the bench runs on both levels'
# netlists with the kit's cell and SRAM models.
set sram $kit/sg13g2_sram/verilog
set sources [list scripts/xcheck_tb.sv $top_netlist $lane_netlist $out/cells.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
set sources [concat $sources $overrides]
if {[catch {exec iverilog -g2012 -s xcheck_tb -o $out/xcheck.vvp {*}$sources >& $out/compile.log}]} {
  finish FAIL none "the bench did not compile, see $out/compile.log"
}
catch {exec vvp -n $out/xcheck.vvp +cycles=$cycles >& $out/sim.log}

# RESULT
set handle [open $out/sim.log]
set log [read $handle]
close $handle
set names {}
foreach {match name} [regexp -all -inline -line {^XCHECK UNKNOWN (\S+) } $log] {
  if {$name ni $names} {
    lappend names $name
  }
}
if {![regexp -line {^XCHECK DONE (\d+) samples of (\d+) control outputs, (\d+) unknown readings$} $log -> samples outputs unknowns]} {
  finish FAIL none "the simulation did not finish, see $out/sim.log"
}
set source "$top_netlist and $lane_netlist[expr {[llength $overrides] ? " with [join $overrides {, }]" : ""}]"
if {$unknowns} {
  finish FAIL $unknowns "$unknowns unknown readings in $samples samples, on [join $names {, }], $source"
}
regexp -line {^XCHECK STATE (.*)$} $log -> state
finish PASS 0 "$outputs control outputs known in all $samples samples, $cycles cycles after reset, ending with $state, $source"
