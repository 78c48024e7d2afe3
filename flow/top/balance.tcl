# LANE CLOCK PATHS
# The shortest and longest clock path inside a lane, from the clk pin of its view.
proc lane_clock_paths {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} {
    error "no clk pin in $lib"
  }
  set clock_pin_text [string range $text $start [expr {$start + 1500}]]
  set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  set paths {}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $pattern] $clock_pin_text -> value]} {
      error "no ${kind}_clock_tree_path on clk in $lib"
    }
    dict set paths $kind $value
  }
  return $paths
}

# ARRIVALS
proc late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc hub_sinks {} {
  set found {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_hub/* $name]} {
      lappend found $name
    }
  }
  return $found
}

# Register and SRAM clock pins below a net, through the tree's buffers.
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found {*}[sinks_below [$output getNet]]
    } else {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# HUB LATENCY
# Buffers go in after the hub's root until the mean latency from the root to the
# hub's sinks is within half a stage of the target. Nothing is taken out.
proc pad_hub {estimate target} {
  set sinks [hub_sinks]
  set box [[[block] findInst clk_hub_root] getBBox]
  set x [microns [$box xMin]]
  set y [microns [$box yMin]]
  set padding [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] clk_hub_delay_*]]
  estimate_parasitics -$estimate
  set latency [expr {[mean_arrival $sinks] - [late clk_hub_root/A]}]
  puts "hub tree latency [format %.3f $latency] ns against [format %.3f $target] before padding"
  set added 0
  while {$latency < $target} {
    set before $latency
    insert_buffer -net clk_hub -buffer_cell $::hub_delay_buffer -location [list $x [expr {$y - 5.0 * ($added + 1)}]] \
      -buffer_name clk_hub_delay_$padding -net_name clk_hub_delay_net_$padding
    incr padding
    incr added
    estimate_parasitics -$estimate
    set latency [expr {[mean_arrival $sinks] - [late clk_hub_root/A]}]
    if {$latency - $before < 0.005 || $added > 40} {
      error "hub padding does not converge at $added buffers"
    }
    if {$target - $latency < ($latency - $before) / 2} break
  }
  puts "hub tree latency [format %.3f $latency] ns after $added padding buffers"
  return $added
}

# SKEW TRIMS
# The tree builder clocks the SRAMs and the gated branches earlier than its register
# tree. Buffers in front of each SRAM clock pin bring it to the lanes' earliest flop,
# and buffers in front of each clock gate bring its branch to the lanes' mean, with
# no sink after the lanes' latest flop. The SRAMs stay at the early edge because
# their read path is the longest. A group's first buffer measures the delay of a
# stage there, and later rounds add whole stages below the remaining deficit.
proc trim_skew {estimate earliest mean latest} {
  set groups {}
  foreach sram [instances_of $::srams] {
    set pin [$sram getName]/A_CLK
    lappend groups [list $pin [list $pin] $earliest]
  }
  foreach gate [instances_of sg13g2_slgcp_1] {
    lappend groups [list [$gate getName]/CLK [sinks_below [[$gate findITerm GCLK] getNet]] $mean]
  }
  set trims [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] clk_trim_*]]
  set added_total 0
  set stage_delay [dict create]
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -$estimate
    set added 0
    foreach group $groups {
      lassign $group load measured target
      set last [tcl::mathfunc::max {*}[lmap pin $measured {late $pin}]]
      set before [mean_arrival $measured]
      set deficit [expr {min($target - $before, $latest - $last)}]
      if {![dict exists $stage_delay $load]} {
        set count [expr {$deficit > 0.05 ? 1 : 0}]
      } else {
        set count [expr {int(floor($deficit / [dict get $stage_delay $load] + 0.2))}]
      }
      if {$count <= 0} continue
      set box [[[block] findInst [file dirname $load]] getBBox]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $::trim_buffer -load_pins [get_pins $load] \
          -location [list [microns [$box xMin]] [microns [$box yMin]]] \
          -buffer_name clk_trim_$trims -net_name clk_trim_net_$trims
        incr trims
      }
      dict set stage_delay $load [list $before $count]
      incr added $count
    }
    if {!$added} break
    estimate_parasitics -$estimate
    foreach group $groups {
      lassign $group load measured
      if {![dict exists $stage_delay $load] || [llength [dict get $stage_delay $load]] != 2} continue
      lassign [dict get $stage_delay $load] before count
      dict set stage_delay $load [expr {max(0.02, ([mean_arrival $measured] - $before) / $count)}]
    }
    puts "skew trim round $round: $added buffers"
    incr added_total $added
  }
  return $added_total
}

# Both steps against the lanes, whose taps are timed here and whose inner paths
# come from the view. A guard holds every target back by that much.
proc balance_hub {estimate lib guard} {
  set paths [lane_clock_paths $lib]
  set target [expr {([dict get $paths min] + [dict get $paths max]) / 2 - $guard}]
  set padding [pad_hub $estimate $target]
  estimate_parasitics -$estimate
  set tap [mean_arrival [lmap name $::lanes {string cat $name /clk}]]
  set trims [trim_skew $estimate [expr {$tap + [dict get $paths min] - $guard}] \
    [expr {$tap + ([dict get $paths min] + [dict get $paths max]) / 2 - $guard}] [expr {$tap + [dict get $paths max] - $guard}]]
  return [list $padding $trims]
}
