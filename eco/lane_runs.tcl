source flow/common/openroad.tcl
source flow/top/config.tcl
read_libraries $srams
read_liberty $::env(TOP_BUILD)/lane/${lane_master}_slow.lib
read_db $::env(RUNS_ODB)

# LONGEST RUNS INTO THE LANES
# Each lane data input is traced back through buffers to what starts its run: a
# die pin, a lane output or a hub cell. The run is the Manhattan distance from
# there to the lane pin, and the longest of each kind is kept.
proc center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set longest [dict create]
foreach lane $lanes {
  set inst [[block] findInst $lane]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk ring_clk}} continue
    set net [$iterm getNet]
    set start ""
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set bpin [lindex [[lindex [$net getBTerms] 0] getBPins] 0]
        set box [$bpin getBBox]
        set start [list die [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [[lindex [$net getBTerms] 0] getName]]
        break
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[[$cell getMaster] isBlock]} {
        set kind [expr {[string match u_lane* [$cell getName]] ? "lane" : "sram"}]
        set start [list $kind {*}[center $driver] [$cell getName]/[[$driver getMTerm] getName]]
        break
      }
      if {![string match sg13g2_buf_* [[$cell getMaster] getName]] && ![string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        set start [list hub {*}[center $driver] [$cell getName]]
        break
      }
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
    if {$start eq ""} {
      error "no start found for $lane/$pin"
    }
    lassign $start kind x y name
    lassign [center $iterm] px py
    set dx [expr {abs($px - $x)}]
    set dy [expr {abs($py - $y)}]
    set length [expr {$dx + $dy}]
    set key $kind
    if {$kind eq "die"} {
      if {[string match sym* $name] || [string match ring* $name]} {
        set key die_west
      } elseif {[string match drx* $name]} {
        set key die_notch
      } else {
        set key die_other
      }
    }
    if {![dict exists $longest $key] || $length > [lindex [dict get $longest $key] 0]} {
      dict set longest $key [list $length $name $lane/$pin [expr {$dx >= $dy ? "Metal3" : "Metal4"}]]
    }
  }
}
# The longer leg of a run gives its layer: Metal3 runs east and west.
set report [open $::env(RUNS_REPORT) w]
dict for {key entry} $longest {
  lassign $entry length from to layer
  puts $report [format "# %s from %s to %s" $key $from $to]
  puts $report [format "%s %.0f %s" $key $length $layer]
}
close $report
