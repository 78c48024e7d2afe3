# Merges two timing models into slew tables and writes the outcome to a summary.
# Arguments: first model, second model, their slews, bound, summary file.
source eco/slew_model.tcl
lassign $argv first second slews bound summary
set file [open $summary w]
if {[catch {merge_slew_models [list [read_text $first] [read_text $second]] $slews $bound} result]} {
  puts $file "slew_merge\tFAIL\t$result"
  close $file
  exit 1
}
puts $file "slew_merge\tPASS\t[lindex $result 1] check tables"
close $file
