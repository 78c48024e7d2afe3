# Clock tree paths of a timing view, taken from the latency report.
#
# The timer's timing model writer picks the earliest and the latest clock sink by
# their latency with a hardened block's own clock tree, but writes only the arrival
# at the chosen sink's pin. At the top's slow corner the earliest sinks are the
# lanes' clk pins (about 0.81 ns at the pin and 1.24 ns inside the lane), so the
# written min_clock_tree_path was 0.813 ns instead of about 2.05 ns. The view's
# clock tree paths are therefore set from report_clock_latency
# -include_internal_latency, which adds that tree.
#
# Plain Tcl, so that the parser and the edit can be run alone (tclsh) on a bad
# input.

# Parses the text of report_clock_latency -include_internal_latency into a dict
# clock -> {rise|fall} -> {min max}. Every line must be one that the report is
# known to hold; any other line is an error.
proc parse_clock_latency {text} {
  set result [dict create]
  set clock ""
  set edge ""
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$trimmed eq ""} continue
    if {[regexp {^Clock (\S+)$} $trimmed -> name]} {
      set clock $name
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $trimmed -> from to]} {
      if {$from ne $to} {
        error "clock $clock: inverted sinks ($trimmed) are not handled"
      }
      set edge $to
    } elseif {$trimmed eq "min     max" || [regexp {^min\s+max$} $trimmed]} {
    } elseif {[regexp {^-+$} $trimmed]} {
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+) source latency$} $trimmed]} {
    } elseif {[regexp {^(-?[0-9.]+\s+)?(-?[0-9.]+\s+)?network latency \S+$} $trimmed]} {
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency$} $trimmed]} {
    } elseif {[regexp {^(-?[0-9.]+) (skew|CRPR)$} $trimmed]} {
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $trimmed -> min max]} {
      if {$clock eq "" || $edge eq ""} {
        error "latency line outside a clock and edge: $line"
      }
      if {[dict exists $result $clock $edge]} {
        error "clock $clock $edge: a second latency line: $line"
      }
      dict set result $clock $edge [list $min $max]
    } else {
      error "unparsed line of the latency report: $line"
    }
  }
  dict for {clock edges} $result {
    foreach edge {rise fall} {
      if {![dict exists $edges $edge]} {
        error "clock $clock: no $edge latency in the report"
      }
    }
  }
  return $result
}

# Rewrites the min and max clock tree paths of each clock pin in a Liberty text
# with the latencies of the report. Returns {text changes}; changes lists each
# value that moved by more than the tolerance (ns). Every clock of the report
# must have its four values in the view.
proc set_clock_tree_paths {liberty latencies {tolerance 0.0005}} {
  set out {}
  set changes {}
  set pin ""
  set kind ""
  set edge ""
  set sense ""
  set seen [dict create]
  foreach line [split $liberty \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set kind ""
      set edge ""
      set sense ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set kind ""
      set edge ""
      set sense ""
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
    } elseif {[regexp {timing_sense : (\S+);} $line -> sense]} {
    } elseif {[regexp {cell_(rise|fall)\(scalar\)} $line -> edge]} {
    } elseif {$kind ne "" && $edge ne "" && [dict exists $latencies $pin]
              && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head old tail]} {
      set index [expr {$kind eq "min" ? 0 : 1}]
      set new [lindex [dict get $latencies $pin $edge] $index]
      if {$sense ne "positive_unate"} {
        error "pin $pin: a ${kind}_clock_tree_path that is $sense, not positive unate"
      }
      if {abs($new - $old) > $tolerance} {
        lappend changes "$pin ${kind}_clock_tree_path $edge: $old written, $new with the blocks' trees"
        set line "$head[format %.5f $new]$tail"
      }
      dict set seen "$pin $kind $edge" 1
      set edge ""
    }
    lappend out $line
  }
  foreach clock [dict keys $latencies] {
    foreach kind {min max} {
      foreach edge {rise fall} {
        if {![dict exists $seen "$clock $kind $edge"]} {
          error "the view has no ${kind}_clock_tree_path $edge on pin $clock"
        }
      }
    }
  }
  return [list [join $out \n] $changes]
}
