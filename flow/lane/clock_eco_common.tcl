# WINDOW
# The plan's skew budget through the hierarchy needs a lane tree of about
# 0.35 ns spread, so every round aims at that window around the mean arrival.
set clock_spread_goal 0.35

proc arrival_window {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set half [expr {$::clock_spread_goal / 2.0}]
  return [list $mean [expr {$mean - $half}] [expr {$mean + $half}]]
}

# The timer names cells without the database's escapes.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# SINK ARRIVALS
# Latest arrival of clk at a pin in one corner, taken from the propagated clock
# paths of that scene only.
proc late_arrival {pin corner} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
      if {$scene ne $corner || $clock ne "clk"} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Every flop and SRAM clock pin of clk, as {slow fast pin leaf_driver x y chain},
# where the chain lists the clock cells from the port down to the leaf driver.
proc clock_sinks {} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$pin instance]
    if {[string match sg13g2_*lgcp* [[$inst cell] name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set chain {}
    foreach step_pin [lreverse [$path pins]] {
      if {[$step_pin is_driver] && ![$step_pin is_top_level_port]} {
        lappend chain [get_full_name [$step_pin instance]]
      }
    }
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    lappend sinks [list [late_arrival $pin slow] [late_arrival $pin fast] [get_full_name $pin] \
      [lindex $chain end] [microns $x] [microns $y] $chain]
  }
  return $sinks
}

proc write_sinks {sinks file} {
  set out [open $file w]
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink slow fast pin driver x y chain
    puts $out [format "%.3f %.3f %s %s %.2f %.2f %s" $slow $fast $pin $driver $x $y [join $chain ,]]
  }
  close $out
}

# Sinks as {slow fast pin driver chain}. Lines are split at white space and
# not read as Tcl lists, so that escaped names stay as they are.
proc read_sinks {file} {
  set handle [open $file]
  set sinks {}
  foreach line [split [string trim [read $handle]] \n] {
    lassign [regexp -all -inline {\S+} $line] slow fast pin driver x y chain
    lappend sinks [list $slow $fast $pin $driver [split $chain ,]]
  }
  close $handle
  return $sinks
}

# Clock cells of clk with their input and output arrival and slew at the slow
# corner, fanout and routed wire length of the net that they drive.
proc clock_cell_table {file} {
  lassign [clock_network {clk}] nets insts
  set out [open $file w]
  dict for {name inst} $insts {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$input eq "" || $output eq "" || [$output getNet] eq "NULL"} continue
    set input_pin [sta::find_pin [$input getName /]]
    set output_pin [sta::find_pin [$output getName /]]
    set net [$output getNet]
    set length 0.0
    foreach shape [wire_shapes $net] {
      lassign $shape layers x1 y1 x2 y2
      if {[llength $layers] == 1} {
        set length [expr {$length + [microns [expr {max($x2 - $x1, $y2 - $y1)}]]}]
      }
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f %.3f %d %.1f %.1f %.1f %s" $name [[$inst getMaster] getName] \
      [get_property $input_pin arrival_max_rise] [get_property $output_pin arrival_max_rise] \
      [get_property $output_pin slew_max_rise] [expr {[llength [$net getITerms]] - 1}] $length \
      [microns $x] [microns $y] [[$input getNet] getName]]
  }
  close $out
}

# Input and output arrival of each clock cell, by its timer name.
proc read_cell_arrivals {file} {
  set handle [open $file]
  set cells [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    lassign [regexp -all -inline {\S+} $line] name master input output
    dict set cells [plain_name $name] [list $input $output]
  }
  close $handle
  return $cells
}

proc net_loads {net} {
  return [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

# PLAN
# A round edits only when some sink lies outside the window. Late rule: one
# delay stage is skipped above a subtree whose every leaf sink is later than
# the mean by more than half that stage, so that no sink ends further from the
# mean than it was. The stage is bypassed when the whole subtree lies below it,
# otherwise the subtree's root moves to the stage's input net. The projected
# arrivals must stay inside the window, and the net above must stay within
# the fanout limit. Early rule: sinks that a branch net (one that also feeds
# clock cells) brings in below the earliest projected leaf sink, or below the
# window, get a leaf buffer for each such group.
# Returns {edits report}, each edit a list of words.
proc plan_clock_edits {sinks cells tag} {
  set arrivals [lmap sink $sinks {lindex $sink 0}]
  lassign [arrival_window $arrivals] mean low high
  set outside [llength [lmap time $arrivals {expr {$time < $low || $time > $high ? 1 : [continue]}}]]
  set report [list [format "mean %.3f window %.3f to %.3f, sinks outside %d of %d" \
    $mean $low $high $outside [llength $sinks]]]
  if {!$outside} {
    return [list {} $report]
  }

  set branch [dict create]
  foreach sink $sinks {
    foreach cell [lrange [lindex $sink 4] 0 end-1] {
      dict set branch $cell 1
    }
  }
  set below [dict create]
  for {set index 0} {$index < [llength $sinks]} {incr index} {
    set sink [lindex $sinks $index]
    if {[dict exists $branch [lindex $sink 3]]} continue
    foreach cell [lindex $sink 4] {
      dict lappend below $cell $index
    }
  }

  # The tree builder names its latency buffers delaybuf_N. Only those are
  # padding, since every other buffer of the tree carries fanout or wire.
  lassign [clock_network {clk}] nets insts
  set candidates {}
  dict for {name inst} $insts {
    set key [plain_name $name]
    if {![string match *delaybuf_* [lindex [split $key /] end]]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {![dict exists $cells $key]} continue
    lassign [dict get $cells $key] input output
    set delay [expr {$output - $input}]
    set upper [[$inst findITerm A] getNet]
    set lower [[output_iterm $inst] getNet]
    if {[dict exists $below $key]} {
      lappend candidates [list [llength [dict get $below $key]] $delay $key [list bypass $name] \
        [$upper getName] [expr {[net_loads $lower] - 1}]]
    }
    foreach iterm [$lower getITerms] {
      if {![$iterm isInputSignal]} continue
      set child [$iterm getInst]
      set child_key [plain_name [$child getName]]
      if {![dict exists $insts [$child getName]] || ![dict exists $below $child_key]} continue
      lappend candidates [list [llength [dict get $below $child_key]] $delay $child_key \
        [list move [$child getName] [[$iterm getMTerm] getName] [$upper getName]] [$upper getName] 1]
    }
  }

  set edits {}
  set taken [dict create]
  set loads [dict create]
  set shifts [dict create]
  foreach candidate [lsort -decreasing -real -index 1 [lsort -decreasing -integer -index 0 $candidates]] {
    lassign $candidate count delay root edit upper change
    set members [dict get $below $root]
    set times [lmap index $members {lindex $sinks $index 0}]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    if {[llength [lmap index $members {expr {[dict exists $taken $index] ? 1 : [continue]}}]]} continue
    if {$first <= $mean + $delay / 2.0} continue
    if {$first - $delay < $low || $last - $delay > $high} continue
    if {![dict exists $loads $upper]} {
      dict set loads $upper [net_loads [[block] findNet $upper]]
    }
    if {[dict get $loads $upper] + $change > $::clock_cluster_size} {
      lappend report "no room on $upper for [join $edit]"
      continue
    }
    dict incr loads $upper $change
    foreach index $members {
      dict set taken $index 1
    }
    dict set shifts $root $delay
    lappend edits $edit
    lappend report [format "%s: %d sinks %.3f to %.3f, projected %+.3f" [join $edit] $count $first $last [expr {-$delay}]]
  }

  # Projection, then the early rule on it.
  set projected {}
  foreach sink $sinks {
    set time [lindex $sink 0]
    foreach cell [lindex $sink 4] {
      if {[dict exists $shifts $cell]} {
        set time [expr {$time - [dict get $shifts $cell]}]
        break
      }
    }
    lappend projected $time
  }
  set leaf_times {}
  for {set index 0} {$index < [llength $sinks]} {incr index} {
    if {![dict exists $branch [lindex $sinks $index 3]]} {
      lappend leaf_times [lindex $projected $index]
    }
  }
  set early [expr {max($low, [tcl::mathfunc::min {*}$leaf_times])}]
  set groups [dict create]
  for {set index 0} {$index < [llength $sinks]} {incr index} {
    lassign [lindex $sinks $index] slow fast pin driver
    if {[dict exists $branch $driver] && [lindex $projected $index] < $early} {
      dict lappend groups $driver $pin
    }
  }
  set count 0
  foreach driver [lsort [dict keys $groups]] {
    incr count
    lappend edits [list buffer ${tag}_delay_$count $::clock_leaf_buffer {*}[dict get $groups $driver]]
  }
  lappend report [format "early limit %.3f, leaf buffers %d for %d sinks" $early $count \
    [llength [concat {*}[dict values $groups]]]]
  lappend report [format "projected without leaf buffers: min %.3f max %.3f" \
    [tcl::mathfunc::min {*}$projected] [tcl::mathfunc::max {*}$projected]]
  return [list $edits $report]
}

# EDITS
# Sink pins are named as the timer names them, clock cells and nets as the
# database does. Returns {touched removed added bypassed}: the nets to reroute
# by name, and the names of the nets that went.
proc find_sink {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  return [sta::sta_to_db_pin $pin]
}

proc apply_clock_edits {edits} {
  set touched [dict create]
  set removed {}
  set added 0
  set bypassed 0
  foreach edit $edits {
    set words [lassign $edit kind]
    switch -- $kind {
      buffer {
        set pins [lassign $words name master_name]
        set net [[find_sink [lindex $pins 0]] getNet]
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
        set branch [odb::dbNet_create [block] ${name}_net]
        $branch setSigType CLOCK
        dict set touched [$net getName] $net
        dict set touched [$branch getName] $branch
        set x 0
        set y 0
        foreach pin_name $pins {
          set iterm [find_sink $pin_name]
          if {[$iterm getNet] ne $net} {
            error "$pin_name is not on [$net getName]"
          }
          lassign [[$iterm getInst] getLocation] px py
          incr x $px
          incr y $py
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [output_iterm $buffer] connect $branch
        $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        incr added
      }
      move {
        lassign $words inst_name pin net_name
        set iterm [[[block] findInst $inst_name] findITerm $pin]
        set net [[block] findNet $net_name]
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        dict set touched $net_name $net
        $iterm disconnect
        $iterm connect $net
      }
      bypass {
        set inst [[block] findInst [lindex $words 0]]
        set input [$inst findITerm A]
        set upper [$input getNet]
        set output [output_iterm $inst]
        set lower [$output getNet]
        dict set touched [$upper getName] $upper
        foreach iterm [$lower getITerms] {
          if {$iterm eq $output} continue
          $iterm disconnect
          $iterm connect $upper
        }
        $input disconnect
        $output disconnect
        dict unset touched [$lower getName]
        lappend removed [$lower getName]
        odb::dbNet_destroy $lower
        odb::dbInst_destroy $inst
        incr bypassed
      }
      default {
        error "unknown clock edit: $edit"
      }
    }
  }
  return [list $touched $removed $added $bypassed]
}

# CHECKS
# Touched clock nets over the fanout limit.
proc fanout_misses {touched} {
  set misses {}
  dict for {name net} $touched {
    set loads [net_loads $net]
    if {$loads > $::clock_cluster_size} {
      lappend misses "$name drives $loads loads, over $::clock_cluster_size"
    }
  }
  return $misses
}

# What the route left: router markers in its last DRC report, antenna nets and
# touched nets that are not joined. A missing report counts as a failure.
proc route_problems {drc_report antenna_nets touched} {
  set problems {}
  if {![file exists $drc_report]} {
    lappend problems "no router report $drc_report"
  } elseif {[file size $drc_report] > 0} {
    lappend problems "router markers left in $drc_report"
  }
  if {$antenna_nets} {
    lappend problems "antenna nets $antenna_nets"
  }
  foreach name [lsort [dict keys $touched]] {
    set open [open_terminals [dict get $touched $name]]
    if {[llength $open]} {
      lappend problems "open $name: $open"
    }
  }
  return $problems
}

# SHORTS AGAINST HELD WIRES
# The router can reach a new pin through a held wire and report nothing (seen
# on the top after its ECO), so the touched nets' wires and the new cells' pins
# are compared with every held wire on each layer, through a 10 um grid.
proc held_shorts {held_nets touched new_insts} {
  set step [dbu 10.0]
  foreach {name net} $held_nets {
    foreach shape [wire_shapes $net] {
      lassign $shape layers x1 y1 x2 y2
      foreach layer $layers {
        for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
          for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
            lappend grid($layer,$gx,$gy) [list $name $x1 $y1 $x2 $y2]
          }
        }
      }
    }
  }

  set probes {}
  dict for {name net} $touched {
    foreach shape [wire_shapes $net] {
      lappend probes [list $name {*}$shape]
    }
  }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set box [$iterm getBBox]
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
          }
        }
      }
      set net [$iterm getNet]
      set owner [expr {$net eq "NULL" ? "" : [$net getName]}]
      lappend probes [list $owner $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set shorts {}
  foreach probe $probes {
    lassign $probe owner layers x1 y1 x2 y2
    foreach layer $layers {
      for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
        for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
          if {![info exists grid($layer,$gx,$gy)]} continue
          foreach held $grid($layer,$gx,$gy) {
            lassign $held name hx1 hy1 hx2 hy2
            if {$name eq $owner || $x1 >= $hx2 || $hx1 >= $x2 || $y1 >= $hy2 || $hy1 >= $y2} continue
            set short [format "%s to %s on %s at %.3f %.3f um" $owner $name $layer [microns $x1] [microns $y1]]
            if {$short ni $shorts} {
              lappend shorts $short
            }
          }
        }
      }
    }
  }
  return $shorts
}
