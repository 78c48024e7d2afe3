# TWO CORNERS
# Stages from the clock tree on time the slow and the fast corner in one session,
# so that hold repair sees both. The SDC must be read only once in a session after
# the tree, because an input delay with a reference pin cannot be replaced.
proc load_corners {odb} {
  define_corners slow fast
  foreach {corner name} [list slow $::slow_corner fast $::fast_corner] {
    read_liberty -corner $corner [stdcell_lib $name]
    foreach macro $::macros {
      read_liberty -corner $corner [sram_lib $macro $name]
    }
  }
  read_db $odb
  read_constraints $::env(LANE_SDC)
  source_scaled_rc {slow fast}
}

# SLACK SUMMARY
proc slack_line {corner kind} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $kind]]
  return [format "%s %s wns_ns %.3f tns_ns %.3f" $corner [expr {$kind eq "max" ? "setup" : "hold"}] $worst $total]
}

proc timing_summary {} {
  set lines {}
  foreach corner {slow fast} {
    foreach kind {max min} {
      lappend lines [slack_line $corner $kind]
    }
  }
  return [join $lines \n]
}
