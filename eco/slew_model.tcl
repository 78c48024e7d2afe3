# Timing views whose input checks are tables over the input slew.
#
# The timer's model writer gives each setup and hold check at an input pin as a
# scalar, taken at the slew set on the port in the session (an ideal edge unless
# one is set). A slow edge at the pin lengthens the path inside the block, so a
# view written at an ideal edge overstates the setup slack of a top that drives
# the pin with a slow edge, and one written at a slow edge overstates hold. The
# model is therefore written once for each sample slew, and every check becomes
# a table over constrained_pin_transition. Every input pin gets the bound as its
# max_transition, so that the table is never read beyond its last sample.
#
# Plain Tcl apart from write_slew_model, so that the merge can be run alone
# (tclsh) on a bad input.

set slew_template input_slew_constraint

# Text of a model with every check value replaced by a mark, and the values in order.
proc slew_model_checks {text} {
  set pattern {((?:rise|fall)_constraint)\(scalar\) \{\s*values\("([^"]*)"\);\s*\}}
  set values {}
  foreach {all group value} [regexp -all -inline $pattern $text] {
    if {![string is double -strict $value]} {
      error "unparsed check value \"$value\" in a timing model"
    }
    lappend values $value
  }
  regsub -all $pattern $text {\1(CHECK)} skeleton
  return [list $skeleton $values]
}

proc slew_list {slews} {
  return [join [lmap slew $slews {format %.5f $slew}] ", "]
}

# Merges models written at the sample slews (first sample first) into one.
proc merge_slew_models {texts slews bound} {
  if {[llength $texts] != [llength $slews] || [llength $slews] < 2} {
    error "[llength $texts] models for [llength $slews] sample slews"
  }
  foreach slew $slews {
    if {![string is double -strict $slew]} {
      error "sample slew \"$slew\" is not a number"
    }
  }
  if {[lsort -real $slews] ne $slews || [lsort -real -unique $slews] ne $slews} {
    error "sample slews $slews are not increasing"
  }
  if {[lindex $slews end] < $bound} {
    error "the last sample slew [lindex $slews end] is below the bound $bound"
  }
  lassign [slew_model_checks [lindex $texts 0]] skeleton first
  if {![llength $first]} {
    error "the timing model has no setup or hold check"
  }
  set columns [list $first]
  foreach text [lrange $texts 1 end] {
    lassign [slew_model_checks $text] other values
    if {$other ne $skeleton} {
      error "timing models at different slews differ in more than their check values"
    }
    lappend columns $values
  }

  # CHECK TABLES
  set index [slew_list $slews]
  set result ""
  set start 0
  set count 0
  while {[set at [string first "(CHECK)" $skeleton $start]] >= 0} {
    set row [lmap column $columns {lindex $column $count}]
    set table "($::slew_template) \{\n          index_1(\"$index\");\n          values(\"[join $row {, }]\");\n        \}"
    append result [string range $skeleton $start [expr {$at - 1}]] $table
    set start [expr {$at + 7}]
    incr count
  }
  append result [string range $skeleton $start end]

  # TEMPLATE
  set template "  lu_table_template($::slew_template) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n\n"
  set at [string first "  cell (" $result]
  if {$at < 0} {
    error "the timing model has no cell group"
  }
  set result [string range $result 0 [expr {$at - 1}]]$template[string range $result $at end]

  # SLEW LIMIT
  set limit [format %.5f $bound]
  set inputs [regsub -all {(\n(\s*)direction : input;)} $result "\\1\n\\2max_transition : $limit;" result]
  if {!$inputs} {
    error "the timing model has no input pin"
  }
  return [list $result $count $inputs]
}

# Worst difference of a merged table from a model written between its samples,
# as {optimistic pessimistic} in ns. A check value below the written one is
# optimistic, for setup and hold alike.
proc slew_table_error {merged slews text slew} {
  set pattern [string map [list TEMPLATE $::slew_template] {(?:rise|fall)_constraint\(TEMPLATE\) \{\s*index_1\("[^"]*"\);\s*values\("([^"]*)"\);}]
  set tables [lmap {all row} [regexp -all -inline $pattern $merged] {set row}]
  lassign [slew_model_checks $text] skeleton values
  if {[llength $tables] != [llength $values]} {
    error "[llength $tables] check tables against [llength $values] written checks"
  }
  set upper 1
  while {$upper < [llength $slews] - 1 && [lindex $slews $upper] < $slew} {
    incr upper
  }
  set x0 [lindex $slews [expr {$upper - 1}]]
  set x1 [lindex $slews $upper]
  set optimistic 0.0
  set pessimistic 0.0
  foreach table $tables value $values {
    set row [split [string map {" " ""} $table] ,]
    set y0 [lindex $row [expr {$upper - 1}]]
    set y1 [lindex $row $upper]
    set read [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    set optimistic [expr {max($optimistic, $value - $read)}]
    set pessimistic [expr {max($pessimistic, $read - $value)}]
  }
  return [list $optimistic $pessimistic]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Writes the model of the loaded block at each sample slew on its data inputs,
# merges them into path, and checks the tables at the midpoints between samples.
# Returns the worst {optimistic pessimistic} error found there.
proc write_slew_model {library path slews bound} {
  set inputs [all_inputs -no_clocks]
  set texts {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    write_timing_model -library_name $library $path.sample
    lappend texts [read_text $path.sample]
  }
  lassign [merge_slew_models $texts $slews $bound] merged checks pins
  puts "slew model $library: $checks check tables over [llength $slews] slews, $pins input pins limited to $bound ns"

  # MIDPOINTS
  set worst {0.0 0.0}
  foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] {
    set slew [expr {($low + $high) / 2.0}]
    set_input_transition $slew $inputs
    write_timing_model -library_name $library $path.sample
    lassign [slew_table_error $merged $slews [read_text $path.sample] $slew] optimistic pessimistic
    puts [format "slew model $library: at %.3f ns the tables read up to %.4f ns optimistic and %.4f ns pessimistic" $slew $optimistic $pessimistic]
    set worst [list [expr {max([lindex $worst 0], $optimistic)}] [expr {max([lindex $worst 1], $pessimistic)}]]
  }
  set_input_transition 0.0 $inputs
  file delete $path.sample

  set file [open $path.tmp w]
  puts -nonewline $file $merged
  close $file
  file rename -force $path.tmp $path
  return $worst
}
