# SIGN-OFF PARASITICS
# Sign-off extracts with the kit's rules and the cut resistances stated in the
# technology LEF, and scales all capacitance by 1.12 at the slow corner and 0.88
# at the fast one through the SPEF's unit line. The platform's RC script sets the
# cuts ten times lower (2 ohms for 20), and the flow's nominal extraction read a
# u_merge path 0.28 ns faster than sign-off. Every extraction and every repair on
# extracted wires goes through these procs.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

proc lef_cut_resistances {} {
  set text [regsub -all -line {#.*$} [read [set file [open $::tech_lef]]] ""]
  close $file
  set found [dict create]
  foreach {all name body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\M} $text] {
    if {![regexp {TYPE\s+CUT} $body]} continue
    if {[regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms]} {
      dict set found $name $ohms
    }
  }
  if {![dict size $found]} {
    error "no cut resistance found in $::tech_lef"
  }
  return $found
}

proc use_lef_cut_resistances {} {
  dict for {name ohms} [lef_cut_resistances] {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance $ohms
    }
  }
}

# Writes STEM_CORNER.spef for each corner given (slow, typ, fast), with sign-off's
# capacitance scale in its unit line.
proc write_corner_spefs {stem corners} {
  use_lef_cut_resistances
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $stem.nominal.tmp
  set file [open $stem.nominal.tmp]
  set text [read $file]
  close $file
  file delete $stem.nominal.tmp
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "the extracted SPEF has no '*C_UNIT 1 PF' line to scale"
  }
  foreach corner $corners {
    set scale [dict get $::capacitance_scale $corner]
    set file [open ${stem}_$corner.spef.tmp w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    file rename -force ${stem}_$corner.spef.tmp ${stem}_$corner.spef
  }
}

# Reads the scaled SPEF of each timing corner (slow, typ or fast) that is defined.
proc read_corner_spefs {stem corners} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER ${stem}_[lindex $corners 0].spef] 1]
  if {[llength $corners] == 1} {
    read_spef ${stem}_[lindex $corners 0].spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner ${stem}_$corner.spef
    }
  }
  sta::set_path_divider /
}

# Estimates before extraction follow the same scale and cuts. The platform's RC
# script is read once for each corner given. A session with one corner of
# timing gives its role with a leading colon (:slow), and no -corner is set.
proc source_scaled_rc {corners} {
  set cuts [lef_cut_resistances]
  rename ::set_layer_rc ::platform_set_layer_rc
  rename ::set_wire_rc ::platform_set_wire_rc
  try {
    foreach corner $corners {
      set ::rc_corner [string trimleft $corner :]
      set ::rc_scale [dict get $::capacitance_scale $::rc_corner]
      if {[string match :* $corner]} {
        set ::rc_corner ""
      }
      set ::rc_cuts $cuts
      foreach command {set_layer_rc set_wire_rc} {
        proc ::$command {args} [string map [list COMMAND $command] {
          set flags {}
          set options [dict create]
          while {[llength $args]} {
            set args [lassign $args name]
            if {$name in {-signal -clock}} {
              lappend flags $name
            } else {
              set args [lassign $args value]
              dict set options $name $value
            }
          }
          if {[dict exists $options -capacitance]} {
            dict set options -capacitance [expr {[dict get $options -capacitance] * $::rc_scale}]
          }
          if {[dict exists $options -via] && [dict exists $::rc_cuts [dict get $options -via]]} {
            dict set options -resistance [expr {[dict get $::rc_cuts [dict get $options -via]] / 1000.0}]
          }
          if {$::rc_corner ne ""} {
            dict set options -corner $::rc_corner
          }
          ::platform_COMMAND {*}$flags {*}$options
        }]
      }
      source $::rc_file
    }
  } finally {
    rename ::set_layer_rc {}
    rename ::set_wire_rc {}
    rename ::platform_set_layer_rc ::set_layer_rc
    rename ::platform_set_wire_rc ::set_wire_rc
  }
}
