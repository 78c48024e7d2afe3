set design cba_lane
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist}

# SYNTHESIS
set synthesis_period_ps 10000    ;# main clock, the delay target of the gate mapping

# FLOORPLAN
set target_utilization 0.52
set core_aspect 1.0              ;# core height over width
set core_margin_x 6.72           ;# die edge to core, on the site and track grids
set core_margin_y 7.56           ;# two rows
set queue_channel_rows 21        ;# between the facing SRAMs
set min_logic_width 300.0        ;# core west of the SRAM stack

# PINS
set west_layer Metal3
set north_layer Metal4
set west_pitch 2.52
set north_pitch 0.96
set west_pins {
  ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*
  rst_n scan_en test_mode scan_in* scan_out*
  sym_valid sym_i* sym_q*
}
set north_pins {
  link_prev_in* link_out* link_next_in* lane_locked
  dtx_valid dtx_sof dtx_pls* dtx_i* dtx_q* drx_valid drx_last drx_ready drx_data*
}
set queue_pins {
  dsc_valid dsc_ready dsc_has_counter dsc_counter* dsc_words* rel_valid rel_words*
  qrd_req qrd_addr* qrd_valid qrd_data*
}
set clock_pin clk
set queue_pin_gap 5.0            ;# queue pins end this far west of the stack
set group_gap 10.0

# MACROS
set macro_halo 10.0
set mouth_depth 40.0             ;# soft blockage west of the channel mouth

# POWER
set rail_width 0.44
set top_width 2.2
set top_pitch 75.6
set top_offset 13.6
set core_strap_width 1.0         ;# Metal5, one VDD and one VSS strap in each group
set core_strap_rows 8            ;# Metal5 group pitch in rows
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# SCAN
set scan_clocks {clk clk clk ring_clk}      ;# chains 0 to 3 on scan_in and scan_out
set scan_enable scan_en
set sync_first_stage {\.stage\[0\]_reg$}  ;# first flop of cba_sync and cba_reset_sync
set scan_pass_height 30.0                  ;# one pass of a chain's snake

# PLACEMENT
set place_density 0.62

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
