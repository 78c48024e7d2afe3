#!/usr/bin/env tclsh
lassign $argv out sessions
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# EXPECTED ITEMS
set expected {parasitics clock/propagated setup/all hold/all clock/insertion clock/skew clock/taps}
foreach lane $lanes {
  foreach kind {setup hold} {
    foreach label [list top_to_$lane ${lane}_to_top ports_to_$lane ${lane}_to_ports] {
      lappend expected $kind/$label
    }
  }
  foreach way {in out} {
    lappend expected links/${lane}_$way
  }
  foreach key {input_setup input_hold output_setup output_hold} {
    lappend expected budget/$lane/$key
  }
}

# SESSIONS
# A missing session or item and a line that does not read fail the run.
set items {}
set problems {}
set parasitics {}
set reports {}
foreach session $sessions {
  set file $out/[string map {/ _} $session]/items.tsv
  if {![file readable $file]} {
    lappend problems "$session: no items, the session did not finish"
    continue
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set seen {}
  foreach line $lines {
    if {[string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[lindex $fields 0] eq "meta" && [llength $fields] == 3 && [lindex $fields 1] eq "parasitics"} {
      lappend parasitics [lindex $fields 2]
      continue
    }
    lassign $fields name verdict value limit detail
    if {[llength $fields] != 5 || $verdict ni {PASS FAIL INFO} || ![string match $session/* $name] ||
        !([string is double -strict $value] || $value eq "none")} {
      lappend problems "$session: unparsed line '$line'"
      continue
    }
    lappend items [list $name $verdict $value $limit $detail]
    lappend seen [string range $name [string length $session/] end]
  }
  foreach name $expected {
    if {$name ni $seen} {
      lappend problems "$session: no result for $name"
    }
  }
  set report $out/[string map {/ _} $session]/report.txt
  if {[file readable $report]} {
    lappend reports $report
  } else {
    lappend problems "$session: no report"
  }
}

# VERDICT
# Parasitics estimated from placement serve development only and never pass.
set development [expr {"estimated" in $parasitics}]
if {[llength $parasitics] != [llength $sessions] && !$development} {
  lappend problems "the kind of parasitics is not stated in every session"
}
set failed [llength [lsearch -all -index 1 $items FAIL]]
if {[llength $problems] || $failed} {
  set verdict FAIL
} elseif {$development} {
  set verdict DEVELOPMENT
} else {
  set verdict PASS
}

# SUMMARY
set summary [open $out/summary.txt.tmp w]
foreach entry $items {
  lassign $entry name verdict_item value limit detail
  if {$development && $verdict_item eq "PASS"} {
    set verdict_item ESTIMATE
  }
  puts $summary [join [list $name $verdict_item $value $limit $detail] \t]
}
foreach problem $problems {
  puts $summary "PROBLEM\t$problem"
}
puts $summary "FLAT TIMING $verdict[expr {$development ? ", estimated parasitics, not a sign-off result" : ""}]"
close $summary
file rename -force $out/summary.txt.tmp $out/summary.txt

set report [open $out/report.txt.tmp w]
foreach file $reports {
  set handle [open $file]
  puts $report [read $handle]
  close $handle
}
foreach problem $problems {
  puts $report "PROBLEM $problem"
}
puts $report "FLAT TIMING $verdict"
close $report
file rename -force $out/report.txt.tmp $out/report.txt

# PENDING ROWS
# One row for each kind of miss, with its worst figure.
set rows [dict create]
set counts [dict create]
foreach entry $items {
  lassign $entry name verdict_item value limit detail
  if {$verdict_item ne "FAIL"} continue
  set parts [split $name /]
  set kind [lindex $parts 2]
  if {$kind eq "clock"} {
    set kind clock_[lindex $parts 3]
  }
  set key flat_timing_$kind
  set figure [expr {$value eq "none" ? "not measured" : "$value ns"}]
  if {![dict exists $rows $key] || ($value ne "none" && [lindex [dict get $rows $key] 0] ne "none" && $value < [lindex [dict get $rows $key] 0])} {
    dict set rows $key [list $value "$figure at $name against $limit, $detail"]
  }
  dict incr counts $key
}
set pending [open $out/pending.txt w]
if {$development} {
  puts $pending "flat_timing  not run on extracted parasitics, only a development run on placement estimates"
}
if {[llength $problems]} {
  puts $pending "flat_timing_incomplete  [llength $problems] problems, first: [lindex $problems 0]"
}
dict for {key row} $rows {
  puts $pending "$key  [lindex $row 1] ([dict get $counts $key] items missed)"
}
close $pending

puts "FLAT TIMING $verdict: $failed items failed, [llength $problems] problems, see $out/summary.txt"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
