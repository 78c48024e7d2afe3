source flow/common/openroad.tcl
source flow/lane/config.tcl
source flow/lane/config_finish.tcl
source flow/lane/eco_common.tcl
set dir $::env(CECO_DIR)
set step $::env(CECO_STEP)
set stem $::env(CECO_DB)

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

# Edit lines are split at white space and not read as Tcl lists, so that the
# database's escaped names stay as they are.
proc edit_words {line} {
  return [regexp -all -inline {\S+} $line]
}

proc arrival_range {sinks index} {
  set times [lmap sink $sinks {lindex $sink $index}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "min %.3f max %.3f spread %.3f" $low $high [expr {$high - $low}]]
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

# MEASURE
# Extracted arrivals at every sink, the timing summary and the electrical misses
# of one mode, read from STEM_CORNER.spef.
if {$step eq "measure"} {
  set mode $::env(CECO_MODE)
  set ::clock_tree_built 1
  load_lane_eco $dir/$stem.odb constraints/cba_lane_$mode.sdc
  read_corner_spefs $dir/$stem [dict keys $eco_corners]
  report_parasitic_annotation

  set report [open $dir/${stem}_${mode}_summary.txt w]
  puts $report "$stem, mode $mode, extracted parasitics"
  if {$mode eq "func"} {
    set sinks [clock_sinks]
    set out [open $dir/${stem}_sinks.txt w]
    foreach sink [lsort -real -index 0 $sinks] {
      puts $out [format "%.3f %.3f %s" [lindex $sink 0] [lindex $sink 1] [join [lrange $sink 2 5]]\ [join [lindex $sink 6] ,]]
    }
    close $out
    puts $report "clk sinks [llength $sinks]"
    puts $report "slow late arrival [arrival_range $sinks 0]"
    puts $report "fast late arrival [arrival_range $sinks 1]"
    clock_cell_table $dir/${stem}_clock_cells.txt
  }
  puts $report [eco_summary]
  puts $report [eco_electrical $dir/${stem}_${mode}_electrical]
  close $report
  report_checks -path_delay max -group_path_count 5 -digits 3 > $dir/${stem}_${mode}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $dir/${stem}_${mode}_hold_paths.txt
  exit
}

# EXTRACTION
# A session of its own, because the extractor alters the wires that it reads.
if {$step eq "extract"} {
  read_physical $macros
  read_db $dir/$stem.odb
  write_corner_spefs $dir/$stem {slow typ fast}
  exit
}

# PLAN
# Reads the arrivals of a measured stem and the hand-written edits in
# CECO_LATE_EDITS, projects each sink's arrival after their moves and bypasses
# (other edits pass through unprojected), and adds one delay buffer for every
# group of sinks that still falls below CECO_EARLY_NS on a net that also feeds
# clock cells. The full edit list goes to CECO_EDITS.
if {$step eq "plan"} {
  set early_ns $::env(CECO_EARLY_NS)
  set plain {name {string map {\\ {}} $name}}

  set handle [open $dir/${stem}_clock_cells.txt]
  set cells [dict create]
  set on_net [dict create]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name master input_arrival output_arrival slew fanout length x y input_net
    dict set cells [apply $plain $name] [list $input_arrival $output_arrival]
    dict lappend on_net [apply $plain $input_net] $input_arrival
  }
  close $handle

  set handle [open $::env(CECO_LATE_EDITS)]
  set late [lsearch -all -inline -not -regexp [split [string trim [read $handle]] \n] {^\s*(#|$)}]
  close $handle
  set shifts {}
  foreach edit $late {
    set edit [edit_words $edit]
    switch -- [lindex $edit 0] {
      bypass {
        set cell [apply $plain [lindex $edit 1]]
        lassign [dict get $cells $cell] input output
        lappend shifts [list $cell [expr {$input - $output}]]
      }
      move {
        set cell [apply $plain [lindex $edit 1]]
        set net [apply $plain [lindex $edit 3]]
        set arrival [tcl::mathfunc::min {*}[dict get $on_net $net]]
        lappend shifts [list $cell [expr {$arrival - [lindex [dict get $cells $cell] 0]}]]
      }
    }
  }

  set handle [open $dir/${stem}_sinks.txt]
  set sinks [split [string trim [read $handle]] \n]
  close $handle
  set branch_drivers [dict create]
  foreach sink $sinks {
    foreach cell [lrange [split [lindex $sink 6] ,] 0 end-1] {
      dict set branch_drivers $cell 1
    }
  }
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink slow fast pin driver
    set chain [split [lindex $sink 6] ,]
    foreach shift $shifts {
      if {[lindex $shift 0] in $chain} {
        set slow [expr {$slow + [lindex $shift 1]}]
      }
    }
    if {$slow < $early_ns && [dict exists $branch_drivers $driver]} {
      dict lappend groups $driver [list $pin $slow]
    }
  }

  # Each round names its buffers apart from those of the rounds before it.
  set tag $::env(CECO_TAG)
  set out [open $::env(CECO_EDITS) w]
  puts $out [join $late \n]
  set count 0
  foreach driver [lsort [dict keys $groups]] {
    set group [dict get $groups $driver]
    incr count
    puts $out "# on $driver, projected [join [lmap entry $group {format %.3f [lindex $entry 1]}] {, }]"
    puts $out "buffer ${tag}_delay_$count $clock_leaf_buffer [join [lmap entry $group {lindex $entry 0}]]"
  }
  close $out
  puts "late edits [llength $late], delay buffers $count"
  exit
}

if {$step ne "eco"} {
  error "CECO_STEP must be measure, plan, extract or eco, not $step"
}

# CLOCK ECO
# Edits come one to a line from CECO_EDITS:
#   buffer NAME MASTER PIN...      new buffer on the net of the given sink pins, which it drives
#   move INST PIN NET              reconnect one input pin to another clock net
#   bypass INST                    the buffer's loads go to its input net, and it goes
set ::clock_tree_built 1
load_lane_eco $dir/$stem.odb constraints/cba_lane_func.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set out_stem $::env(CECO_OUT)
set reports $dir/reports
file mkdir $reports

set placed [dict create]
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# Sink pins are named as the timer names them, clock cells and nets as the
# database does (with its escapes).
proc find_sink {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  return [sta::sta_to_db_pin $pin]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

# The lane's ECO stage leaves every clock net and clock cell dont_touch. The
# marks are lifted for the edits and set again on the new tree before saving.
lassign [clock_network {clk ring_clk}] clock_nets clock_insts
foreach object [concat [dict values $clock_nets] [dict values $clock_insts]] {
  $object setDoNotTouch 0
}

remove_fillers
global_route -start_incremental

set touched [dict create]
set added 0
set removed 0
set handle [open $::env(CECO_EDITS)]
set edits [split [read $handle] \n]
close $handle
foreach edit $edits {
  set edit [string trim $edit]
  if {$edit eq "" || [string index $edit 0] eq "#"} continue
  set words [lassign [edit_words $edit] kind]
  switch -- $kind {
    buffer {
      set pins [lassign $words name master_name]
      set net [[find_sink [lindex $pins 0]] getNet]
      set master [[ord::get_db] findMaster $master_name]
      set buffer [odb::dbInst_create [block] $master $name]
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
      set iterm [[find_inst $inst_name] findITerm $pin]
      set net [find_net $net_name]
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
      dict set touched [$net getName] $net
      $iterm disconnect
      $iterm connect $net
    }
    bypass {
      set inst [find_inst [lindex $words 0]]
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
      odb::dbNet_destroy $lower
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "unknown edit: $edit"
    }
  }
}
puts "clock edits: added $added bypassed $removed nets touched [dict size $touched]"

# FANOUT
dict for {name net} $touched {
  set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads > $clock_cluster_size} {
    error "clock net $name drives $loads loads, over $clock_cluster_size"
  }
}

# LEGALIZATION
# Unchanged cells are locked, so that only the new buffers move.
foreach inst [[block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    $inst setPlacementStatus [lindex [dict get $placed $name] 2]
  }
}
check_placement -verbose

# CHANGED NETS
# Every touched net loses its wires, so that the router joins it again from its
# new pins.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/${out_stem}_congestion.rpt

# DETAILED ROUTE
set drc_report $reports/${out_stem}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# ANTENNAS
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 20
  global_connect
  set drc_report $reports/${out_stem}_drc_$round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set antenna_nets [check_antennas -report_file $reports/${out_stem}_antenna.txt]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTE CHECK
# The router leaves its remaining markers in the last DRC report, which is
# empty on a clean route.
set open_nets {}
foreach name [lsort [dict keys $touched]] {
  set open [open_terminals [dict get $touched $name]]
  if {[llength $open]} {
    lappend open_nets "$name: $open"
  }
}
set report [open $reports/${out_stem}_eco.txt w]
puts $report "$stem to $out_stem: clock buffers added $added, bypassed $removed, nets rerouted [dict size $touched]"
puts $report "router markers left [expr {[file size $drc_report] > 0}], antenna nets $antenna_nets, open nets [llength $open_nets]"
foreach line $open_nets {
  puts $report "  open $line"
}
close $report
if {[file size $drc_report] > 0 || $antenna_nets || [llength $open_nets]} {
  error "clock ECO route not clean, see $reports/${out_stem}_eco.txt"
}
lassign [clock_network {clk ring_clk}] clock_nets clock_insts
foreach object [concat [dict values $clock_nets] [dict values $clock_insts]] {
  $object setDoNotTouch 1
}
save_checkpoint $dir/$out_stem.odb
