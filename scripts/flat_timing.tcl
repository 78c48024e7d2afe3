source flow/common/platform.tcl

# SESSION
# One mode and one corner a session, because with several corners loaded a
# clock's latency mixes them.
set mode $::env(FLAT_MODE)
set corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(FLAT_CORNER)]
set judged [expr {$::env(FLAT_CORNER) eq "slow"}]
set out $::env(FLAT_OUT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# TARGETS
set insertion_max_ns 5.1
set skew_max_ns 0.6
set tap_spread_ns 0.1

file mkdir $out
set items [open $out/items.tsv.tmp w]
set report [open $out/report.txt.tmp w]

proc item {name verdict value limit detail} {
  puts $::items [join [list $name $verdict $value $limit $detail] \t]
  puts $::report [format "%-5s %-44s %10s  %-12s %s" $verdict $name $value $limit $detail]
}

proc at_least {value limit} {
  return [expr {$value >= $limit ? "PASS" : "FAIL"}]
}

proc at_most {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

proc ns {value} {
  return [format %.3f $value]
}

proc name {object} {
  return [get_full_name $object]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# LIBRARIES AND NETLISTS
read_liberty [stdcell_lib $corner]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner]
}
# A parasitics path may hold CORNER, which is replaced by the corner's name.
set top_spef [string map [list CORNER $corner] $::env(FLAT_TOP_SPEF)]
set lane_spef [string map [list CORNER $corner] $::env(FLAT_LANE_SPEF)]
set clock_wire [string map [list CORNER $corner] $::env(FLAT_CLOCK_WIRE)]
foreach file [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST) $top_spef $lane_spef $::env(FLAT_BUDGETS) $clock_wire] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cba_top
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "cba_lane" || ![llength [get_cells -quiet $lane/*]]} {
    error "$lane is not linked to the lane netlist"
  }
}

# PARASITICS
# The sign-off extraction may declare | as its divider, because a flat layout has
# slashes in its names. The lanes' files are still read with the netlist's divider,
# or no name under the -path instance is found.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}
read_parasitics

# CONSTRAINTS
# The session is set up as the sign-off run sets up its own: every clock propagated,
# on-chip variation, recovery, removal and clock gating checks. The parasitics are
# read again after the SDC, because the timer keeps each net's reduced model from
# the arrivals that the SDC asked for, and a later set_load would not reach it.
set ::clock_tree_built 1
read_sdc constraints/cba_top_$mode.sdc
set main_clock [get_clocks clk]
set propagated [get_property $main_clock is_propagated]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# ANNOTATION
# Outputs that drive nothing, such as the tree builder's dummy loads, have no wire
# and are left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set missing 0
set dangling 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    lappend counts $count
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  if {$section eq ""} {
    error "unparsed parasitic annotation report line: $line"
  }
  set net NULL
  if {[llength [set pin [get_pins -quiet $pin_name]]]} {
    set net [$pin net]
  } elseif {[llength [set port [get_ports -quiet $pin_name]]]} {
    set net [get_nets -quiet $pin_name]
  }
  set others 0
  if {$net ni {NULL {}}} {
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  if {$others > 0} {
    incr missing
  } else {
    incr dangling
  }
}
if {[llength $counts] != 2} {
  error "unparsed parasitic annotation report: $annotation"
}

puts $report "Flat timing of cba_top, mode $mode, corner $corner, $::env(FLAT_PARASITICS) parasitics"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "lane netlist $::env(FLAT_LANE_NETLIST)"
puts $report "top parasitics $top_spef"
puts $report "lane parasitics $lane_spef, read for each of $lanes"
puts $report ""
puts $items [join [list meta parasitics $::env(FLAT_PARASITICS)] \t]

set prefix $mode/$::env(FLAT_CORNER)
set setup_min [expr {[info exists ::env(FLAT_SETUP_MIN)] ? $::env(FLAT_SETUP_MIN) : 0.0}]
item $prefix/parasitics [expr {$missing == 0 ? "PASS" : "FAIL"}] $missing 0 \
  "driven nets without full parasitics, [join $counts { and }] reported unannotated and partly annotated, $dangling of them driving nothing"
item $prefix/clock/propagated [expr {$propagated ? "PASS" : "FAIL"}] $propagated 1 "clk is timed through its tree"

# OVERALL
set setup_wns [ns [worst_slack -max]]
set setup_tns [ns [total_negative_slack -max]]
set hold_wns [ns [worst_slack -min]]
set hold_tns [ns [total_negative_slack -min]]
proc worst_path {side} {
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    return "no path"
  }
  return "[name [get_property $end startpoint]] to [name [get_property $end endpoint]]"
}
item $prefix/setup/all [at_least $setup_wns $setup_min] $setup_wns ">=$setup_min" "TNS $setup_tns ns, worst [worst_path max]"
item $prefix/hold/all [at_least $hold_wns 0] $hold_wns ">=0" "TNS $hold_tns ns, worst [worst_path min]"

# SETS OF CELLS
# Lane cells are the children of each lane instance. Everything else, the hub and
# the channel buffers, is the top's.
set owner [dict create]
foreach lane $lanes {
  foreach cell [get_cells $lane/*] {
    dict set owner [name $cell] $lane
  }
}
proc owner_of {cell} {
  set full [name $cell]
  return [expr {[dict exists $::owner $full] ? [dict get $::owner $full] : "top"}]
}
set sequential [dict create]
foreach cell [concat [all_registers -cells -edge_triggered] [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]] {
  dict lappend sequential [owner_of $cell] $cell
}
foreach group [concat top $lanes] {
  if {![dict exists $sequential $group]} {
    error "no registers found in $group"
  }
}
set die_inputs [all_inputs -no_clocks]
set die_outputs [all_outputs]

# BOUNDARY PATHS
# Each set of paths is listed by endpoint, worst path first, for setup and hold. The
# count of setup endpoints is returned.
proc crossing {label from to required} {
  set prefix $::prefix
  set found 0
  foreach {kind side} {setup max hold min} {
    set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {$kind eq "setup"} {
      set found [llength $ends]
    }
    if {![llength $ends]} {
      if {$required} {
        item $prefix/$kind/$label FAIL none ">=0" "no paths found"
      } else {
        puts $::report [format "%-5s %-44s %10s" "" $prefix/$kind/$label "no paths"]
      }
      continue
    }
    set worst [get_property [lindex $ends 0] slack]
    set tns 0.0
    set failing 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set first [lindex $ends 0]
    item $prefix/$kind/$label [at_least $worst 0] [ns $worst] ">=0" \
      "TNS [ns $tns] ns, $failing of [llength $ends] endpoints failing, worst [name [get_property $first startpoint]] to [name [get_property $first endpoint]]"
    foreach end [lrange $ends 1 4] {
      puts $::report [format "%-5s %-44s %10s  %-12s %s to %s" "" "" [ns [get_property $end slack]] "" \
        [name [get_property $end startpoint]] [name [get_property $end endpoint]]]
    }
  }
  return $found
}

puts $report "\nBOUNDARY PATHS"
set hub [dict get $sequential top]
foreach lane $lanes {
  set cells [dict get $sequential $lane]
  crossing top_to_$lane $hub $cells 1
  crossing ${lane}_to_top $cells $hub 1
  crossing ports_to_$lane $die_inputs $cells 1
  crossing ${lane}_to_ports $cells $die_outputs 1
}

# Lane-to-lane paths are the links and the ring. Pairs that share no path are noted
# only, but every lane must receive from and send to some other lane.
set linked [dict create]
foreach source $lanes {
  foreach sink $lanes {
    if {$source eq $sink} continue
    if {[crossing ${source}_to_$sink [dict get $sequential $source] [dict get $sequential $sink] 0]} {
      dict lappend linked $source,out $sink
      dict lappend linked $sink,in $source
    }
  }
}
foreach lane $lanes {
  foreach way {in out} {
    set others [expr {[dict exists $linked $lane,$way] ? [dict get $linked $lane,$way] : {}}]
    item $prefix/links/${lane}_$way [at_least [llength $others] 1] [llength $others] ">=1" \
      "lanes with paths [expr {$way eq "in" ? "into" : "out of"}] $lane: [join $others {, }]"
  }
}

# CLOCK ARRIVALS
# Arrivals at clock pins, in ns from the clk port, late and early with 5% OCV.
proc late {pin} {
  return [get_property $pin arrival_max_rise]
}
proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

# The common part of the clock paths to a set of pins is credited once, as the
# timer's pessimism removal does on a path, so its own derate does not count as skew.
proc common_credit {pins} {
  set common {}
  set started 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [name $pin]"
    }
    set chain [lreverse [$path pins]]
    if {!$started} {
      set common $chain
      set started 1
      continue
    }
    set length 0
    foreach a $common b $chain {
      if {$a eq "" || $b eq "" || $a ne $b} break
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {![llength $common]} {
    return [list 0.0 none]
  }
  set last [lindex $common end]
  return [list [expr {[late $last] - [early $last]}] [name $last]]
}

puts $report "\nCLOCK clk"
set rising [all_registers -rise_clock clk -edge_triggered -clock_pins]
set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
set sram_pins {}
foreach group [dict keys $sequential] {
  foreach cell [dict get $sequential $group] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend sram_pins [get_pins [name $cell]/A_CLK]
    }
  }
}
if {![llength $rising]} {
  error "no flop is clocked by the rising edge of clk"
}
set fall_offset [sta::time_sta_ui [lindex [$main_clock waveform] 1]]

set latest -1e9
set earliest 1e9
set insertion -1e9
set deepest ""
foreach pin $rising {
  set late [late $pin]
  set early [early $pin]
  if {![finite $late] || ![finite $early]} {
    error "no clk arrival at [name $pin]"
  }
  if {$late > $insertion} {
    set insertion $late
    set deepest [name $pin]
  }
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
}
foreach pin $falling {
  set late [expr {[get_property $pin arrival_max_fall] - $fall_offset}]
  set early [expr {[get_property $pin arrival_min_fall] - $fall_offset}]
  if {$late > $insertion} {
    set insertion $late
    set deepest [name $pin]
  }
  set latest [expr {max($latest, $late)}]
  set earliest [expr {min($earliest, $early)}]
}
foreach pin $sram_pins {
  set latest [expr {max($latest, [late $pin])}]
  set earliest [expr {min($earliest, [early $pin])}]
}
set sinks [concat $rising $falling $sram_pins]
lassign [common_credit $sinks] credit common_pin

# Sinks of each level, so that a tree balanced to the wrong latency shows.
set ranges [dict create]
foreach pin [concat $rising $sram_pins] {
  set group [lindex [split [name $pin] /] 0]
  set group [expr {$group in $lanes ? $group : "top"}]
  set late [late $pin]
  set early [early $pin]
  if {[dict exists $ranges $group]} {
    lassign [dict get $ranges $group] low high count
    dict set ranges $group [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
  } else {
    dict set ranges $group [list $early $late 1]
  }
}
set skew_raw [expr {$latest - $earliest}]
set skew [expr {$skew_raw - $credit}]

proc clock_item {name value limit detail} {
  set verdict [expr {$::judged ? [at_most $value $limit] : "INFO"}]
  item $::prefix/clock/$name $verdict [ns $value] "<=$limit" $detail
}
clock_item insertion $insertion $insertion_max_ns \
  "latest late arrival over [expr {[llength $rising] + [llength $falling]}] flops, at $deepest"
dict for {group range} $ranges {
  lassign $range low high count
  item $prefix/clock/sinks_$group INFO [ns $high] "" "latest late, earliest early [ns $low], over $count rising flop and SRAM clock pins"
}
clock_item skew $skew $skew_max_ns \
  "[llength $sinks] flop and SRAM clock pins, latest late [ns $latest] less earliest early [ns $earliest] ([ns $skew_raw]) less [ns $credit] common to all at $common_pin"

# TAPS
# A lane's tap is its clk pin. The pin is hierarchical and has no arrival, so it is
# read at each cell on the lane's clk net less the lane's own wire to that cell,
# derated as the SDC derates nets. The hub's tap is the root of its tree.
set wire [dict create]
set handle [open $clock_wire]
foreach line [split [string trimright [read $handle] \n] \n] {
  lassign [split $line \t] pin delay
  if {![finite $delay]} {
    error "unparsed line in $clock_wire: $line"
  }
  dict set wire $pin $delay
}
close $handle

set tap_pins [dict create]
set tap_times [dict create]
foreach lane $lanes {
  set net [get_nets -quiet $lane/clk]
  set loads {}
  if {[llength $net]} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[$pin is_load]} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    error "no cell on the clk pin of $lane"
  }
  set pin_late {}
  set pin_early {}
  foreach pin $loads {
    set local [string range [name $pin] [string length $lane/] end]
    if {![dict exists $wire $local]} {
      error "no wire delay for $local of the lane's clk net in $clock_wire"
    }
    lappend pin_late [expr {[late $pin] - 1.05 * [dict get $wire $local]}]
    lappend pin_early [expr {[early $pin] - 0.95 * [dict get $wire $local]}]
  }
  dict set tap_pins $lane $loads
  dict set tap_times $lane [list [tcl::mathfunc::max {*}$pin_late] [tcl::mathfunc::min {*}$pin_early] \
    "[llength $loads] cells on the pin, lane wire [join [lmap pin $loads {ns [dict get $wire [string range [name $pin] [string length $lane/] end]]}] {, }] ns, pin late read from them within [ns [expr {[tcl::mathfunc::max {*}$pin_late] - [tcl::mathfunc::min {*}$pin_late]}]]"]
}
set hub_tap [get_pins -quiet $::env(FLAT_HUB_TAP)]
if {![llength $hub_tap]} {
  item $prefix/clock/taps FAIL none "<=$tap_spread_ns" "hub tap $::env(FLAT_HUB_TAP) not in the netlist"
} else {
  dict set tap_pins hub $hub_tap
  dict set tap_times hub [list [late $hub_tap] [early $hub_tap] "at [name $hub_tap]"]
  set latest -1e9
  set earliest 1e9
  set all_taps {}
  dict for {tap times} $tap_times {
    lassign $times tap_late tap_early detail
    set latest [expr {max($latest, $tap_late)}]
    set earliest [expr {min($earliest, $tap_early)}]
    lappend all_taps {*}[dict get $tap_pins $tap]
    item $prefix/clock/tap_$tap INFO [ns $tap_late] "" "late, early [ns $tap_early], $detail"
  }
  lassign [common_credit $all_taps] tap_credit tap_common
  set spread_raw [expr {$latest - $earliest}]
  set spread [expr {$spread_raw - $tap_credit}]
  clock_item taps $spread $tap_spread_ns \
    "latest late [ns $latest] less earliest early [ns $earliest] ([ns $spread_raw]) less [ns $tap_credit] common to all at $tap_common"
}

# LANE PORT BUDGETS
# Each lane port is held to the budget of the lane's own SDC, counted from the mean
# clock arrival at that lane's registers in this placement. An input must reach its
# first cell inside the lane by the required time that the flat run gives there, as
# if it arrived at the budget. An output must leave its driver inside the lane within
# the budget's share of the cycle.
set budgets [dict create]
set budget_clocks [dict create]
set handle [open $::env(FLAT_BUDGETS)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock {
      lassign $fields - clock period setup hold
      dict set budget_clocks $clock [list $period $setup $hold]
    }
    port {
      lassign $fields - port direction clock max min
      dict set budgets $port [list $direction $clock $max $min]
    }
    default {
      error "unparsed line in $::env(FLAT_BUDGETS): $line"
    }
  }
}
close $handle
if {![dict size $budgets]} {
  error "no lane budgets in $::env(FLAT_BUDGETS)"
}

# Mean of the early and late arrivals at the registers of each lane and clock.
set register_means [dict create]
dict for {clock -} $budget_clocks {
  set sums [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set lane [lindex [split [name $pin] /] 0]
    if {$lane ni $lanes} continue
    dict lappend sums $lane [expr {([late $pin] + [early $pin]) / 2.0}]
  }
  foreach lane $lanes {
    if {![dict exists $sums $lane]} {
      error "no $clock register in $lane"
    }
    set values [dict get $sums $lane]
    dict set register_means $lane $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

proc required_late {pin} {
  set found {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[finite $arrival] && [finite $slack]} {
      lappend found [expr {$arrival + $slack}]
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

proc required_early {pin} {
  set found {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[finite $arrival] && [finite $slack]} {
      lappend found [expr {$arrival - $slack}]
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] : ""}]
}

proc arrival {pin side} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[finite $value]} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

puts $report "\nLANE PORT BUDGETS"
foreach lane $lanes {
  set means [dict get $register_means $lane]
  set worst [dict create]
  set counts [dict create]
  set open 0
  dict for {port budget} $budgets {
    lassign $budget direction clock max min
    lassign [dict get $budget_clocks $clock] period setup_margin hold_margin
    set mean [dict get $means $clock]
    set net [get_nets -quiet "$lane/$port"]
    if {![llength $net]} {
      error "lane port $port has no net in $lane"
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
        lappend pins $pin
      }
    }
    if {![llength $pins]} {
      error "lane port $port has no cell inside $lane"
    }
    set results {}
    foreach pin $pins {
      if {$direction eq "input"} {
        set late_required [required_late $pin]
        set early_required [required_early $pin]
        if {$late_required ne ""} {
          lappend results setup [expr {$late_required - ($mean + $max)}]
        }
        if {$early_required ne ""} {
          lappend results hold [expr {($mean + $min) - $early_required}]
        }
      } else {
        set late_arrival [arrival $pin max]
        set early_arrival [arrival $pin min]
        if {$late_arrival ne "" && [finite [get_property $pin slack_max]]} {
          lappend results setup [expr {($mean + $period - $setup_margin - $max) - $late_arrival}]
        }
        if {$early_arrival ne "" && [finite [get_property $pin slack_min]]} {
          lappend results hold [expr {$early_arrival - ($mean + $hold_margin - $min)}]
        }
      }
    }
    if {![llength $results]} {
      incr open
      continue
    }
    foreach {kind slack} $results {
      set key ${direction}_$kind
      dict incr counts $key
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $port]
      }
    }
  }
  foreach key {input_setup input_hold output_setup output_hold} {
    if {![dict exists $worst $key]} {
      item $prefix/budget/$lane/$key FAIL none ">=0" "no constrained port"
      continue
    }
    lassign [dict get $worst $key] slack port
    item $prefix/budget/$lane/$key [at_least [ns $slack] 0] [ns $slack] ">=0" \
      "[dict get $counts $key] ports, worst $port, mean clk arrival [ns [dict get $means clk]], $open ports unconstrained in $mode"
  }
}

# LANE INPUT PIN SLACKS
# The worst setup and hold slack through each lane data input, taken at the loads
# of the net inside the lane, which only the input drives. The timer's own view of
# the lane is compared with these.
set pin_slacks [open $out/lane_pin_slacks.tsv.tmp w]
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_property $pin lib_pin_name]
    if {$port eq ""} {
      set port [lindex [split [name $pin] /] end]
    }
    if {$port in {clk ring_clk}} continue
    set net [get_nets -quiet $lane/$port]
    if {![llength $net]} {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $lane/$port]]
    }
    if {![llength $net]} {
      error "no net $lane/$port inside the lane"
    }
    set setup ""
    set hold ""
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[string first $lane/ [name $load]] != 0} continue
      foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property $load $property]
        if {[finite $value] && ([set $kind] eq "" || $value < [set $kind])} {
          set $kind $value
        }
      }
    }
    puts $pin_slacks [join [list $lane/$port [expr {$setup eq "" ? "none" : [ns $setup]}] [expr {$hold eq "" ? "none" : [ns $hold]}]] \t]
  }
}
close $pin_slacks
file rename -force $out/lane_pin_slacks.tsv.tmp $out/lane_pin_slacks.tsv

close $items
close $report
file rename -force $out/items.tsv.tmp $out/items.tsv
file rename -force $out/report.txt.tmp $out/report.txt
