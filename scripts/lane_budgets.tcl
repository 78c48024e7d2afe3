source flow/common/platform.tcl
set netlist $::env(BUDGET_NETLIST)
set sdc $::env(BUDGET_SDC)
set table $::env(BUDGET_TABLE)

# LANE
read_liberty [stdcell_lib $slow_corner]
read_liberty [sram_lib RM_IHPSG13_1P_1024x64_c2_bm_bist $slow_corner]
read_verilog $netlist
link_design cba_lane

# The tree is left ideal here, so every port delay counts from the clock edge and
# carries no reference pin.
read_sdc $sdc
set written [file rootname $table].sdc
write_sdc -no_timestamp $written

# WRITTEN CONSTRAINTS
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

set clocks {}
set delays {}
set bounded {}
set unparsed {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  regexp {^(\S+)} $line -> command
  switch -- $command {
    create_clock {
      if {![regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} {
        lappend unparsed $line
        continue
      }
      dict set clocks $clock period $period
    }
    set_clock_uncertainty {
      if {![regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
        lappend unparsed $line
        continue
      }
      dict set clocks $clock $side $value
    }
    set_input_delay -
    set_output_delay {
      if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]((?: -(?:min|max|rise|fall))*) -add_delay \[get_ports \{(\S+)\}\]$} \
          $line -> direction value clock flags port]} {
        lappend unparsed $line
        continue
      }
      set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
      if {![llength $sides]} {
        set sides {-min -max}
      }
      foreach side $sides {
        dict set delays $port direction $direction
        dict set delays $port clock $clock
        dict set delays $port [string range $side 1 end] $value
      }
    }
    set_max_delay {
      # A port under a delay bound, such as a reset, has no budget of its own.
      foreach {match port} [regexp -all -inline {get_ports \{(\S+)\}} $line] {
        dict set bounded $port 1
      }
    }
  }
}
if {[llength $unparsed]} {
  error "unparsed line in $written: [lindex $unparsed 0]"
}
if {![dict size $delays]} {
  error "no port delays in $written"
}

# TABLE
set handle [open $table.tmp w]
dict for {clock values} $clocks {
  foreach key {period setup hold} {
    if {![dict exists $values $key]} {
      error "clock $clock has no $key in $written"
    }
  }
  puts $handle [join [list clock $clock [dict get $values period] [dict get $values setup] [dict get $values hold]] \t]
}
foreach port [lsort -dictionary [dict keys $delays]] {
  if {[dict exists $bounded $port]} continue
  set entry [dict get $delays $port]
  foreach key {min max} {
    if {![dict exists $entry $key]} {
      error "port $port has no -$key delay in $written"
    }
  }
  puts $handle [join [list port $port [dict get $entry direction] [dict get $entry clock] [dict get $entry max] [dict get $entry min]] \t]
}
close $handle
file rename -force $table.tmp $table
