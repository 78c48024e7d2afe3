source flow/common/openroad.tcl
source flow/top/config.tcl
set corner $::env(ECO_CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set slews {0.0 0.25 0.5 0.75 1.0 1.25 1.5 2.0}

read_liberty [stdcell_lib $corner_name]
read_liberty [sram_lib RM_IHPSG13_1P_1024x64_c2_bm_bist $corner_name]
read_db $::env(LANE_ODB)
read_corner_spefs $::env(LANE_SPEF) $corner

# LANE CONSTRAINTS
# The lane's functional constraints without their driving cell, which would
# otherwise set the input slew in place of set_input_transition.
set ::clock_tree_built 1
set file [open constraints/cba_lane_func.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text "" text] != 1} {
  error "expected one set_driving_cell line in the lane's constraints"
}
set file [open $::env(ECO_REPORT).sdc w]
puts $file $text
close $file
read_constraints $::env(ECO_REPORT).sdc

# SLACK AGAINST SLEW
# The worst slack of each input group, at each slew on every data input.
set inputs [all_inputs -no_clocks]
set groups [dict create]
foreach port $inputs {
  set name [get_full_name $port]
  if {$name in {rst_n ring_rst_n scan_en test_mode} || [string match scan_in* $name]} continue
  dict lappend groups [regsub {\[\d+\]$} $name {}] $port
}
set report [open $::env(ECO_REPORT) w]
puts $report "corner $corner"
foreach slew $slews {
  set_input_transition $slew $inputs
  dict for {group ports} $groups {
    set setup 1e9
    set hold 1e9
    foreach port $ports {
      set late [get_property $port slack_max]
      set early [get_property $port slack_min]
      if {[string is double -strict $late]} {
        set setup [expr {min($setup, $late)}]
      }
      if {[string is double -strict $early]} {
        set hold [expr {min($hold, $early)}]
      }
    }
    if {$setup == 1e9 && $hold == 1e9} {
      error "input group $group has no timed path"
    }
    puts $report [format "slew %.2f group %s setup %.3f hold %.3f" $slew $group $setup $hold]
  }
}
close $report
