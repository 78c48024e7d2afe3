# Compares the lane input pin slacks of the top timed with the lane views against
# the flat run's. Arguments: views table, flat table, margin in ns, report file.
lassign $argv views_file flat_file margin report_file

proc read_slacks {path} {
  if {![file readable $path]} {
    error "missing table $path"
  }
  set file [open $path]
  set rows [dict create]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      error "unparsed line in $path: $line"
    }
    lassign $fields pin setup hold
    foreach value [list $setup $hold] {
      if {$value ne "none" && ![string is double -strict $value]} {
        error "unparsed slack in $path: $line"
      }
    }
    dict set rows $pin [list $setup $hold]
  }
  close $file
  if {![dict size $rows]} {
    error "no pins in $path"
  }
  return $rows
}

set views [read_slacks $views_file]
set flat [read_slacks $flat_file]
if {[lsort [dict keys $views]] ne [lsort [dict keys $flat]]} {
  error "the two tables name different pins ([dict size $views] and [dict size $flat])"
}
set report [open $report_file w]
set bad 0
set compared 0
foreach kind {setup hold} index {0 1} {
  set worst ""
  dict for {pin pair} $views {
    set view [lindex $pair $index]
    set real [lindex [dict get $flat $pin] $index]
    if {$view eq "none" && $real eq "none"} continue
    if {$view eq "none" || $real eq "none"} {
      puts $report "$kind $pin: timed in one run only (views $view, flat $real)"
      set bad 1
      continue
    }
    incr compared
    set excess [expr {$view - $real}]
    if {$worst eq "" || $excess > [lindex $worst 0]} {
      set worst [list $excess $pin $view $real]
    }
    if {$excess > $margin} {
      puts $report [format "%s %s: views %.3f flat %.3f, %.3f ns more" $kind $pin $view $real $excess]
      set bad 1
    }
  }
  if {$worst ne ""} {
    puts $report [format "%s worst_excess_ns %.3f at %s (views %.3f, flat %.3f)" $kind {*}$worst]
  }
}
puts $report "pins [dict size $views], slacks compared $compared, margin $margin ns"
close $report
set file [open $report_file]
puts -nonewline [read $file]
close $file
if {$bad || !$compared} {
  puts "the lane views read more slack than the flat run"
  exit 1
}
puts "the lane views read no more slack than the flat run, within $margin ns"
