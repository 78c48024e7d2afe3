# HELD WIRES
# The router writes every net back as ROUTED, so held wires are marked FIXED again
# before each run.
proc route_held {nets report} {
  dict for {name net} $nets {
    fix_wire $net
  }
  detailed_route -output_drc $report -verbose 1
}

# The antenna repair reroutes what it changes through the incremental global
# router, and on the closure top that took away the wire of a held gated leaf net
# (clknet_4_1__leaf_clk_gated_48), which was then never routed again. Held nets
# are special while the repair runs, so that the router passes them by.
proc repair_antennas_held {nets args} {
  dict for {name net} $nets {
    $net setSpecial
  }
  set repaired [repair_antennas {*}$args]
  dict for {name net} $nets {
    $net clearSpecial
  }
  return $repaired
}

# TREE KEEP-OUT
# The tree's nets have the double rule only on Metal5 and TopMetal1, so a signal
# net can take a free track beside a tap net's Metal2 to Metal4 run. On the top
# of a96f7a1 the first ECO round put dsc_counter[8] along clk_tap_u_lane0's
# Metal3 (0.5 to 73 fF) and moved its tap by 32 ps. While other nets route, the
# free tracks within two pitches of those runs are blocked, 10 um short of each
# end. Wires already there stay and split a blockage. The caller removes the
# blockages before it writes the database. They must exist before the session's
# first detailed_route: made in the session that had routed the tree, they were
# not read. The main route therefore runs in a session after the tree's.
proc tree_keepouts {held_wires} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set units [$tech getDbUnitsPerMicron]
  set end_margin [expr {10 * $units}]

  # BANDS
  set bands {}
  dict for {name shapes} $held_wires {
    if {![regexp {^clk_(trunk|leg|tap)_} $name]} continue
    foreach shape $shapes {
      lassign $shape layers x0 y0 x1 y1
      if {[llength $layers] != 1 || [lindex $layers 0] ni {Metal2 Metal3 Metal4}} continue
      set layer [$tech findLayer [lindex $layers 0]]
      set gap [expr {[$layer getSpacing] + $units / 25}]
      set depth [expr {2 * [$layer getPitch]}]
      if {($x1 - $x0) >= ($y1 - $y0)} {
        set along [list [expr {$x0 + $end_margin}] [expr {$x1 - $end_margin}]]
        set across [list [list [expr {$y0 - $gap - $depth}] [expr {$y0 - $gap}]] [list [expr {$y1 + $gap}] [expr {$y1 + $gap + $depth}]]]
        set horizontal 1
      } else {
        set along [list [expr {$y0 + $end_margin}] [expr {$y1 - $end_margin}]]
        set across [list [list [expr {$x0 - $gap - $depth}] [expr {$x0 - $gap}]] [list [expr {$x1 + $gap}] [expr {$x1 + $gap + $depth}]]]
        set horizontal 0
      }
      if {[lindex $along 1] - [lindex $along 0] < $units} continue
      foreach band $across {
        lappend bands [dict create layer $layer horizontal $horizontal gap $gap along $along across $band cuts {}]
      }
    }
  }

  # WIRES IN THE BANDS
  foreach net [$block getNets] {
    foreach shape [wire_shapes $net] {
      lassign $shape layers x0 y0 x1 y1
      set index -1
      foreach band $bands {
        incr index
        if {[[dict get $band layer] getName] ni $layers} continue
        set gap [dict get $band gap]
        lassign [dict get $band across] across0 across1
        if {[dict get $band horizontal]} {
          if {$y1 + $gap <= $across0 || $y0 - $gap >= $across1} continue
          set cut [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
        } else {
          if {$x1 + $gap <= $across0 || $x0 - $gap >= $across1} continue
          set cut [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
        }
        dict lappend band cuts $cut
        lset bands $index $band
      }
    }
  }

  # BLOCKAGES
  set obstructions {}
  foreach band $bands {
    lassign [dict get $band along] along0 along1
    lassign [dict get $band across] across0 across1
    set start $along0
    foreach cut [concat [lsort -integer -index 0 [dict get $band cuts]] [list [list $along1 $along1]]] {
      lassign $cut cut0 cut1
      set stop [expr {min($cut0, $along1)}]
      if {$stop - $start >= $units} {
        if {[dict get $band horizontal]} {
          lappend obstructions [odb::dbObstruction_create $block [dict get $band layer] $start $across0 $stop $across1]
        } else {
          lappend obstructions [odb::dbObstruction_create $block [dict get $band layer] $across0 $start $across1 $stop]
        }
      }
      set start [expr {max($start, $cut1)}]
    }
  }
  return $obstructions
}
