# The lanes are timed by their view at the slow corner, the hub's SRAMs by the PDK's.
proc load_top {odb} {
  read_libraries $::srams
  read_liberty $::env(TOP_BUILD)/lane/${::lane_master}_slow.lib
  read_db $odb
  read_constraints $::env(TOP_SDC)
  source_scaled_rc :slow
}

# The repair stages see the slow and the fast corner at once, each with its own
# views, so that hold is mended where it binds. Sign-off times them one by one.
proc load_top_corners {odb} {
  define_corners slow fast
  foreach {corner name} [list slow $::slow_corner fast fast_1p32V_m40C] {
    read_liberty -corner $corner [stdcell_lib $name]
    foreach macro $::srams {
      read_liberty -corner $corner [sram_lib $macro $name]
    }
    read_liberty -corner $corner $::env(TOP_BUILD)/lane/${::lane_master}_$corner.lib
  }
  read_db $odb
  read_constraints $::env(TOP_SDC)
  source_scaled_rc {slow fast}
}
