source flow/common/openroad.tcl
source flow/top/config.tcl
source eco/slew_model.tcl
source eco/config.tcl
set view $::env(ECO_VIEW)
set corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $view]
set views $::env(ECO_VIEWS)

# One corner a session, as for the flow's own views.
read_liberty [stdcell_lib $corner]
read_liberty [sram_lib RM_IHPSG13_1P_1024x64_c2_bm_bist $corner]
read_db $::env(LANE_ODB)
read_constraints flow/top/lane_view.sdc

# The parasitics that the flow's own views were written from.
read_corner_spefs $::env(LANE_SPEF) $view
set_propagated_clock [all_clocks]
report_clock_latency

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
lassign [write_slew_model ${lane_master}_$view $views/${lane_master}_$view.lib $input_slew_samples $input_slew_bound] optimistic pessimistic
puts [format "check tables within %.4f ns optimistic and %.4f ns pessimistic between samples" $optimistic $pessimistic]
if {$optimistic > $slew_table_tolerance} {
  file delete $views/${lane_master}_$view.lib
  error "check tables read up to $optimistic ns optimistic between samples, over $slew_table_tolerance ns"
}
