set design cba_top
set lane_master cba_lane
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# LANE VIEW
set max_clock_fanout 8           ;# the kit's fanout limit, which binds clock nets too

# OUTLINE
set notch_width_fraction 0.35
set notch_height_fraction 0.45
set band_height 300.0            ;# horizontal channel between the two rows
set lane_channel 80.0            ;# between u_lane1 and u_lane2
set notch_channel 100.0          ;# between u_lane2 and the notch
set west_channel 40.32           ;# die edge to the west lanes, for the west pins' wiring
set output_gap 120.0             ;# between the hub SRAMs, for the ts_* pins and the clock trunk
set hub_max_utilization 0.40     ;# hub cells over the hub's free rows, before the band must grow

# SLOTS
set slots {
  u_lane0 {south west R0}
  u_lane1 {north west MX}
  u_lane2 {north east MX}
  u_lane3 {south east R0}
}
set descriptor_sram u_hub/u_desc
set output_sram u_hub/u_obuf

# PINS
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set west_pitch 1.26
set notch_pitch 1.68
set south_pitch 0.96
set shared_pins {rst_n ring_clk ring_rst_n scan_en test_mode}
set decoder_pins {dtx%d_* drx%d_*}
set output_pins {ts_valid ts_ready ts_sop ts_eop ts_err ts_stream* ts_keep* ts_data*}
set clock_pin clk

# MACROS
set lane_halo 10.0
set sram_halo 20.0
set channel_density 10.0         ;# percent of the band and channels open to cells

# POWER
set rail_width 0.44
set top1_width 2.2
set top1_spacing 2.0
set top1_pitch 75.6
set top1_offset 13.6
set top2_width 5.0
set top2_pitch 50.4
set top2_offset 10.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# SCAN
# The hub's own chains take the top ports after the lanes' sixteen.
set scan_clocks {clk clk clk ring_clk}      ;# hub chains 0 to 3
set scan_first_port 16                     ;# hub chain 0 on scan_in[16] and scan_out[16]
set scan_enable scan_en
set sync_first_stage {\.stage\[0\]$}      ;# net on Q of the first flop of cba_sync and cba_reset_sync
set scan_pass_height 30.0                  ;# one pass of a chain's snake

# PLACEMENT
set place_density 0.45
set place_overflow 0.25
set input_port_buffer sg13g2_buf_4
set lane_output_buffer sg13g2_buf_4
set legal_displacement {700 700}    ;# um, half a lane's side

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5

# CLOCK TREE
set tree_buffer sg13g2_buf_16
set tree_layers {Metal5 TopMetal1}
set tree_ndr_width {Metal5 0.40 TopMetal1 3.28}      ;# twice the minimum width
set tree_ndr_spacing {Metal5 0.42 TopMetal1 3.28}    ;# twice the minimum spacing
set trunk_start 12.0             ;# first trunk buffer above the clock pin
set tap_standoff 15.0            ;# last leg buffer before a lane's clock pin
set leg_max_ns 0.5
set tap_spread_ns 0.100
set insertion_max_ns 5.1
set skew_max_ns 0.6
set hub_delay_buffer sg13g2_buf_8
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_buffer_distance 400     ;# um between repeaters of the hub's tree; at 200 the register tree
                                 ;# was 13 buffers deep and 0.68 ns over the lanes' latency (record "Hub clock tree")

# REPAIR AFTER THE TREE
set setup_margin 0.05
set hold_margin 0.05
set hold_buffer_percent 6        ;# of instances, which keeps hold buffers under 8% of cell area
set sram_hold_uncertainty 0.25   ;# ns at the SRAM clock pins during hold repair, against 0.05 elsewhere

# ROUTING
set antenna_cell sg13g2_antennanp
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 5
set trim_buffer sg13g2_buf_2
set fanout_buffer sg13g2_buf_8
set antenna_rounds 2
set routed_setup_margin 0.2   ;# extracted timing of the second routed top read 0.29 ns worse than the route estimate on ts_ready
set routed_hold_margin 0.1    ;# the same run missed hold into the output SRAM by 24 ps after a 50 ps margin
set routed_slew_margin 20     ;# percent, for detours of the detailed routes
set routed_cap_margin 20      ;# percent
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set balance_guard 0.3         ;# ns held back at placement, where the hub tree reads short
