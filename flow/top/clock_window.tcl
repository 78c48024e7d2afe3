source flow/common/platform.tcl

# CLOCK WINDOW
# The hub's clock sinks against the lanes' through the hierarchy, as the flat run
# times them: the routed top's netlist and parasitics with the final lane's netlist
# and parasitics in each slot, at the slow corner in the func mode, with 5% OCV.
# The session writes every sink's late and early arrival and, when asked for a
# plan, the clock edits that bring the hub's sinks into the window that the skew
# target leaves around the lanes':
#   move PIN NETS      a clock gate's CLK pin goes to one of these earlier nets of
#                      the hub's tree;
#   bypass INST        a buffer that drives only the gate is taken out;
#   trim COUNT PINS    COUNT trim buffers in series go in front of a gate's or
#                      an SRAM's clock pin, or of a leaf net's register clock
#                      pins (the net's other loads stay where they are);
#   place INST         a late ungated leaf's buffer moves from its registers'
#                      centre toward the buffer that drives it (the clock ECO
#                      sets the place).
# The plan is applied on the routed database by the clock ECO stage.
set build $::env(TOP_BUILD)
set netlist $::env(TOP_CLOCK_NETLIST)
set top_spef $::env(TOP_CLOCK_SPEF)
set lane_stem [file rootname $::env(LANE_ODB)]
set out $::env(TOP_CLOCK_WINDOW)
set plan_file [expr {[info exists ::env(TOP_CLOCK_PLAN)] ? $::env(TOP_CLOCK_PLAN) : ""}]
set corner slow_1p08V_125C
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set srams {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set skew_max_ns 0.6
set skew_margin_ns 0.03           ;# held back from the target for the sign-off extraction
set max_clock_fanout 8
set trim_master sg13g2_buf_2

foreach file [list $netlist $top_spef $lane_stem.v ${lane_stem}_slow.spef] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_liberty [stdcell_lib $corner]
foreach macro $srams {
  read_liberty [sram_lib $macro $corner]
}
read_verilog $lane_stem.v
read_verilog $netlist
link_design cba_top
foreach lane $lanes {
  if {![llength [get_cells -quiet $lane/*]]} {
    error "$lane is not linked to the lane netlist"
  }
}

proc divider {file} {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      close $handle
      return $divider
    }
  }
  close $handle
  error "no *DIVIDER line in $file"
}
proc read_parasitics {} {
  sta::set_path_divider [divider $::top_spef]
  read_spef $::top_spef
  sta::set_path_divider /
  foreach lane $::lanes {
    read_spef -path $lane ${::lane_stem}_slow.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/cba_top_func.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}
proc early {pin} {
  return [get_property $pin arrival_min_rise]
}
proc name {object} {
  return [get_full_name $object]
}
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc ns {value} {
  return [format %.3f $value]
}

# SINKS
set lane_sinks {}
set hub_sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[lindex [split [name $pin] /] 0] in $lanes} {
    lappend lane_sinks $pin
  } else {
    lappend hub_sinks $pin
  }
}
foreach cell [get_cells *] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    lappend hub_sinks [get_pins [name $cell]/A_CLK]
  }
}
foreach lane $lanes {
  foreach cell [get_cells $lane/*] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      lappend lane_sinks [get_pins [name $cell]/A_CLK]
    }
  }
}
# An SRAM's clock pin can come both ways: each pin is counted once.
set seen [dict create]
set hub_sinks [lmap pin $hub_sinks {
  if {[dict exists $seen [name $pin]]} continue
  dict set seen [name $pin] 1
  set pin
}]
if {[llength $lane_sinks] < 4 || [llength $hub_sinks] < 1} {
  error "clock sinks not found: [llength $lane_sinks] in the lanes, [llength $hub_sinks] in the hub"
}
set lane_late -1e9
set lane_early 1e9
foreach pin $lane_sinks {
  set l [late $pin]
  set e [early $pin]
  if {![finite $l] || ![finite $e]} {
    error "no clk arrival at [name $pin]"
  }
  set lane_late [expr {max($lane_late, $l)}]
  set lane_early [expr {min($lane_early, $e)}]
}

# The branch point's buffer is common to every sink: its own derate is credited.
set branch [get_pins clk_trunk_buffer_2/X]
set credit [expr {[late $branch] - [early $branch]}]

# Drivers on the clock path to a pin, nearest first, as {pin late early}.
proc drivers_above {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock path to [name $pin]"
  }
  set found {}
  foreach p [$path pins] {
    if {[$p is_driver] && ![$p is_top_level_port]} {
      lappend found $p
    }
  }
  return $found
}

# Each hub sink joins a group: the clock gate nearest above it, or else its leaf
# net, or itself for an SRAM.
set groups [dict create]
set sink_group [dict create]
set hub_late -1e9
set hub_early 1e9
set rows {}
foreach pin $hub_sinks {
  set l [late $pin]
  set e [early $pin]
  if {![finite $l] || ![finite $e]} {
    error "no clk arrival at [name $pin]"
  }
  set hub_late [expr {max($hub_late, $l)}]
  set hub_early [expr {min($hub_early, $e)}]
  set drivers [drivers_above $pin]
  set key ""
  foreach driver $drivers {
    if {[get_property [$driver instance] ref_name] eq "sg13g2_slgcp_1"} {
      set key gate:[name [$driver instance]]
      break
    }
  }
  if {$key eq ""} {
    set key [expr {[string match RM_IHPSG13_* [get_property [$pin instance] ref_name]] ? "sram:[name $pin]" : "leaf:[name [lindex $drivers 0]]"}]
  }
  dict lappend groups $key [list [name $pin] $l $e]
  dict set sink_group [name $pin] $key
  lappend rows [format "sink %s %.4f %.4f %s" [name $pin] $l $e $key]
}

set skew_now [expr {max($lane_late, $hub_late) - min($lane_early, $hub_early) - $credit}]
set handle [open $out.tmp w]
puts $handle "lanes [llength $lane_sinks] sinks, latest late [ns $lane_late], earliest early [ns $lane_early]"
puts $handle "hub [llength $hub_sinks] sinks, latest late [ns $hub_late], earliest early [ns $hub_early]"
puts $handle "credit [ns $credit] at clk_trunk_buffer_2/X"
puts $handle "skew [ns $skew_now] against $skew_max_ns"

# WINDOW
# The lanes fix most of the skew. What the target less a margin leaves over them
# lies above the lanes' latest late: the window starts at their earliest early.
# A hub sink is made later by a trim, and earlier only by a shorter path, so the
# room goes where the hub's late sinks are (with the room split equally below
# and above the lanes, the west registers of the hub stayed 0.12 ns after it).
set room [expr {$skew_max_ns - $skew_margin_ns + $credit - ($lane_late - $lane_early)}]
set high [expr {$lane_late + $room}]
set low $lane_early
puts $handle "window room [ns $room], hub late at most [ns $high], hub early at least [ns $low]"

# PLAN
proc group_range {members} {
  set l -1e9
  set e 1e9
  foreach member $members {
    set l [expr {max($l, [lindex $member 1])}]
    set e [expr {min($e, [lindex $member 2])}]
  }
  return [list $l $e]
}
proc input_loads {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  return $count
}

# One trim stage's delay, from the trim buffers that the tree stages placed, late
# and early.
set stage_late {}
set stage_early {}
foreach cell [get_cells -quiet clk_trim_*] {
  set a [get_pins [name $cell]/A]
  set x [get_pins [name $cell]/X]
  lappend stage_late [expr {[late $x] - [late $a]}]
  lappend stage_early [expr {[early $x] - [early $a]}]
}
if {[llength $stage_late]} {
  set stage_late [lindex [lsort -real $stage_late] [expr {[llength $stage_late] / 2}]]
  set stage_early [lindex [lsort -real $stage_early] [expr {[llength $stage_early] / 2}]]
} else {
  set stage_late 0.10
  set stage_early 0.09
}
puts $handle "trim stage [ns $stage_late] late, [ns $stage_early] early"

set plan {}
set unmet {}

# Buffers of the hub's ungated tree, below its root and above every gate, with
# their output's arrivals: the nets that a gate may move to. The trunk and legs
# stay as built.
set tree_drivers [dict create]
set ratios {}
foreach pin $hub_sinks {
  set gated [string match gate:* [lindex [dict get $sink_group [name $pin]] 0]]
  set above 0
  foreach driver [drivers_above $pin] {
    set cell [$driver instance]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      set above 1
      continue
    }
    if {$gated && !$above} continue
    if {![string match sg13g2_buf_* $master] || [string match clk_trunk_* [name $cell]] || [string match clk_leg_* [name $cell]]} continue
    if {[input_loads [get_nets -of_objects $driver]] >= $max_clock_fanout} continue
    dict set tree_drivers [name $driver] [list [late $driver] [early $driver] [name [get_nets -of_objects $driver]]]
  }
  lappend ratios [expr {[early $pin] / [late $pin]}]
}
set early_ratio [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]

# Nets above the hub's latest sinks. The window starts at the lanes' earliest
# sink, so a gate moved onto one of these nets, or a clone of a driver put on
# one, makes the latest sinks later against a fixed earliest: such nets are no
# target of a move while another net serves (the first clock round's clones
# beside the hub's register root made the register sinks up to 0.05 ns later).
# The late gated groups leave their nets by their own edits and guard none.
set guard_ns 0.03
set guarded [dict create]
foreach pin $hub_sinks {
  if {[late $pin] <= $high - $guard_ns} continue
  set key [dict get $sink_group [name $pin]]
  if {[string match gate:* $key] && [lindex [group_range [dict get $groups $key]] 0] > $high} continue
  foreach driver [drivers_above $pin] {
    dict set guarded [name [get_nets -of_objects $driver]] 1
  }
}
proc guarded_target {driver_name net_name} {
  if {[dict exists $::guarded $net_name]} {
    return 1
  }
  # The clock ECO may clone the net's driver onto the driver's input net.
  set input [get_pins -quiet [name [[get_pins $driver_name] instance]]/A]
  return [expr {[llength $input] && [dict exists $::guarded [name [get_nets -of_objects $input]]]}]
}
puts $handle "nets above the latest sinks, kept free of moves: [dict size $guarded]"
if {$room <= 0} {
  puts $handle "the lanes alone leave no room: no plan"
  lappend unmet "lanes alone over the target"
} else {
  dict for {key members} $groups {
    lassign [group_range $members] group_late group_early
    lassign [split $key :] kind object
    set shift_late 0.0
    set shift_early 0.0
    # A late gated group. Buffers that drive only its gate (trims of the tree
    # stages) are bypassed first. If the group is still late, its gate's CLK pin
    # goes to another net of the hub's ungated tree whose arrival puts the group
    # inside the window; the plan lists such nets, nearest to the window's middle
    # first, and the clock ECO takes the nearest one with room.
    if {$kind eq "gate" && $group_late > $high} {
      set clk [get_pins $object/CLK]
      foreach driver [drivers_above $clk] {
        set cell [$driver instance]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
        if {[input_loads [get_nets -of_objects $driver]] != 1} break
        set input [get_pins [name $cell]/A]
        lappend plan "bypass [name $cell]"
        set shift_late [expr {[late $input] - [late $clk]}]
        set shift_early [expr {[early $input] - [early $clk]}]
        if {$group_late + $shift_late <= $high} break
      }
      if {$group_late + $shift_late > $high} {
        set middle [expr {($high + $low / $early_ratio) / 2}]
        # Nets above the latest sinks only where no other net serves.
        set candidates {}
        set guarded_candidates {}
        dict for {driver_name arrival} $tree_drivers {
          lassign $arrival driver_late driver_early net_name
          if {$net_name eq [name [get_nets -of_objects $clk]]} continue
          set to_late [expr {$driver_late - [late $clk]}]
          set to_early [expr {$driver_early - [early $clk]}]
          if {$group_late + $to_late > $high - 0.005 || $group_early + $to_early < $low + 0.005} continue
          set candidate [list [expr {abs($group_late + $to_late - $middle)}] $net_name $to_late $to_early]
          if {[guarded_target $driver_name $net_name]} {
            lappend guarded_candidates $candidate
          } else {
            lappend candidates $candidate
          }
        }
        if {![llength $candidates]} {
          set candidates $guarded_candidates
        }
        set candidates [lrange [lsort -real -index 0 $candidates] 0 59]
        if {[llength $candidates]} {
          lappend plan "move $object/CLK [join [lmap candidate $candidates {lindex $candidate 1}]]"
          lassign [lindex $candidates 0] - - shift_late shift_early
        }
      }
    }
    # A late ungated leaf. The tree stage put its buffer at its registers' centre,
    # so the long wire runs from the buffer above it, slows the leaf's input and
    # the leaf (clkbuf_leaf_18_clk_hub_regs stood 790 um from the buffer above it,
    # with 0.24 ns slew at its input). The buffer moves part of the way back; the
    # gain is known only after the route, so the group stays listed as outside
    # and the next round's plan sees the result.
    if {$kind eq "leaf" && $group_late > $high} {
      lappend plan "place [name [[get_pins $object] instance]]"
    }
    # An early group: trim stages in front of it, as many as keep it inside.
    set new_late [expr {$group_late + $shift_late}]
    set new_early [expr {$group_early + $shift_early}]
    if {$new_early < $low} {
      set count [expr {int(ceil(($low - $new_early) / $stage_early))}]
      while {$count > 0 && $new_late + $count * $stage_late > $high} {
        incr count -1
      }
      if {$count > 0} {
        set pins [expr {$kind eq "gate" ? "$object/CLK" : [lmap member $members {lindex $member 0}]}]
        lappend plan "trim $count [join $pins]"
        set new_late [expr {$new_late + $count * $stage_late}]
        set new_early [expr {$new_early + $count * $stage_early}]
      }
    }
    if {$new_late > $high || $new_early < $low} {
      lappend unmet [format "%s late %.3f early %.3f, planned %.3f %.3f" $key $group_late $group_early $new_late $new_early]
    }
  }
}
puts $handle "plan [llength $plan] edits, [llength $unmet] groups left outside"
foreach line $plan {
  puts $handle "  $line"
}
foreach line $unmet {
  puts $handle "  outside $line"
}
puts $handle [join $rows \n]
close $handle
file rename -force $out.tmp $out
if {$plan_file ne ""} {
  set handle [open $plan_file.tmp w]
  puts $handle [join $plan \n]
  close $handle
  file rename -force $plan_file.tmp $plan_file
}
puts "skew [ns $skew_now], plan [llength $plan] edits, [llength $unmet] groups left outside"
