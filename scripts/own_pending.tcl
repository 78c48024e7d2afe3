#!/usr/bin/env tclsh
lassign $argv pending pattern rows

# ONE LIST
# signoff refuses to run with both tb/pending and signoff/pending, so the rows go to
# whichever of the two the project keeps.
foreach place {tb/pending signoff/pending} {
  if {$place eq $pending || ![file exists $place]} continue
  if {[file exists $pending]} {
    puts stderr "warning: $place exists beside $pending, and signoff accepts only one list"
  } else {
    set pending $place
  }
}

# OTHER ROWS
set kept {}
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [string trimright [read $handle] \n] \n] {
    if {$line ne "" && [string match $pattern [lindex [split $line] 0]]} continue
    lappend kept $line
  }
  close $handle
}

# LATEST MISSES
set handle [open $rows]
set added [split [string trimright [read $handle] \n] \n]
close $handle
foreach line $added {
  if {$line eq ""} continue
  set key [lindex [split $line] 0]
  if {[string first : $key] >= 0 || ![string match $pattern $key]} {
    error "row key $key does not belong to $pattern or holds a colon"
  }
  lappend kept $line
}

while {[llength $kept] && [lindex $kept end] eq ""} {
  set kept [lrange $kept 0 end-1]
}
if {![llength $kept] && ![file exists $pending]} {
  exit 0
}
set handle [open $pending.tmp w]
foreach line $kept {
  puts $handle $line
}
close $handle
file rename -force $pending.tmp $pending
