yosys -import
source flow/common/platform.tcl
source flow/common/cells.tcl
source flow/lane/config.tcl

set top $design
set build $::env(LANE_BUILD)
set reports $build/reports
file mkdir $reports
file delete -force $reports/synth_summary.txt $reports/synth_stat.txt

# LIBRARIES
set liberty [stdcell_lib $slow_corner]
set macro_libs [lmap macro $macros {sram_lib $macro $slow_corner}]
read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}$macro_libs
set dont_use_args [concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# RTL
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top -G CORR_TERMS=$::env(CORR_TERMS) {*}$::env(LANE_RTL)
hierarchy -check -top $top

# UNITS KEPT
# The units under the lane keep their own module, so every cell name carries its
# unit for floorplanning and for the area report. Wrappers are flattened into them.
set units [tee -q -s result.string select -list-mod $top/t:* %M A:blackbox %d]
foreach unit [split [string trim $units] "\n"] {
  if {[regexp {^\\?cba_(sram_|clock_gate|sync|reset_sync)} $unit]} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $unit
  log "Keeping unit $unit"
}

# GENERIC SYNTHESIS
# State machines keep the RTL's encoding (-nofsm): recoded, the ring node's state
# register had no partner in the RTL and the sign-off comparison of registers
# with the RTL failed on every register behind it.
synth -top $top -flatten -noabc -nofsm
opt_clean -purge

# FLOPS
# Flops take the name of the register that they hold, so that reports, scan and
# later patches can find them. They are named before mapping, since a flop that
# resets to one is mapped as an inverted reset flop whose output net has no name.
yosys rename -wire -suffix _reg {*/t:$_*DFF*}
dfflibmap -liberty $liberty {*}$dont_use_args
opt

# GATES
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_pf"
close $constraints
abc -script flow/common/abc_delay.script -liberty $liberty {*}$dont_use_args -constr $build/abc.constr -D $synthesis_period_ps
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
splitnets
opt_clean -purge
check -assert -mapped

# SCAN READINESS
proc union {patterns} {
  set expression [lindex $patterns 0]
  foreach pattern [lrange $patterns 1 end] {
    lappend expression $pattern %u
  }
  return $expression
}
set sequential [union {*/t:sg13g2_df* */t:sg13g2_dl[hl]* */t:sg13g2_sdf*}]
set twinned [union [lmap type [dict keys $scan_twin] {string cat */t: $type}]]
select -assert-none {*}$sequential {*}$twinned %d

# NETLIST
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v.tmp
set liberty_args [concat {*}[lmap lib [list $liberty {*}$macro_libs] {list -liberty $lib}]]
tee -o $reports/synth_stat.txt stat -top $top {*}$liberty_args

# SUMMARY
# Counted on a flat copy, after the netlist is written. Buffers and ties are left
# out of the cell count because placement removes the one kind and repeats the other.
proc count {selection} {
  set listed [string trim [tee -q -s result.string select -list {*}$selection]]
  if {$listed eq ""} {
    return 0
  }
  return [llength [split $listed "\n"]]
}
setattr -mod -unset keep_hierarchy *
flatten
set total [count $top/t:sg13g2_*]
set buffers [count $top/t:sg13g2_buf_*]
set ties [count $top/t:sg13g2_tie*]
set flops [count [union [lmap type [dict keys $scan_twin] {string cat $top/t: $type}]]]
set clock_gates [count $top/t:sg13g2_slgcp_1]
set sram_count [count [union [lmap macro $macros {string cat $top/t: $macro}]]]
proc chip_area {args} {
  if {![regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} [tee -q -s result.string stat {*}$args] -> area]} {
    error "no chip area in the statistics"
  }
  return $area
}
set total_area [chip_area -top $top {*}$liberty_args]
set cell_area [chip_area -top $top -liberty $liberty]
set summary [open $reports/synth_summary.txt w]
puts $summary "corr_terms $::env(CORR_TERMS)"
puts $summary "cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "srams $sram_count"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "total_area_um2 [format %.0f $total_area]"
close $summary
file rename -force $build/1_synth.v.tmp $build/1_synth.v
