source flow/common/platform.tcl
source flow/common/cells.tcl
source flow/common/parasitics.tcl
set_thread_count 4

proc read_libraries {macros} {
  read_liberty [stdcell_lib $::slow_corner]
  foreach macro $macros {
    read_liberty [sram_lib $macro $::slow_corner]
  }
}

proc read_physical {macros} {
  read_lef $::tech_lef
  read_lef $::stdcell_lef
  foreach macro $macros {
    read_lef [sram_lef $macro]
  }
}

# Any query in the SDC that finds nothing stops the stage, so that a renamed port
# or register can never drop a constraint without notice.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::lenient_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::lenient_QUERY {*}$args]
      if {![llength $found]} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  try {
    read_sdc $sdc
  } finally {
    foreach query $queries {
      rename ::$query {}
      rename ::lenient_$query ::$query
    }
  }
}

proc load_checkpoint {odb macros sdc} {
  read_libraries $macros
  read_db $odb
  read_constraints $sdc
  source_scaled_rc :slow
}

proc save_checkpoint {odb} {
  write_db $odb.tmp
  file rename -force $odb.tmp $odb
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc instances_of {masters} {
  set found {}
  foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $masters {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Standard-cell area over the core less the macros, as the floorplan targets it.
proc utilization {} {
  set cells 0
  set macros 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cell_area $cells macro_area $macros core_area $core_area \
    utilization [expr {$cells / ($core_area - $macros)}]]
}
