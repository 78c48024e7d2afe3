# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST PORTS
# Functional operation holds both test controls low, which opens every clock gate
# to its enable and routes the reset synchronizers' outputs to the flops.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# SYMBOL INPUTS
set_input_delay {*}$outside -max 4.0 [get_ports sym*]
set_input_delay {*}$outside -min 0.0 [get_ports sym*]

# DECODER LINKS
set_output_delay {*}$outside -max 3.5 [get_ports {dtx* drx*_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {dtx* drx*_ready}]
set_input_delay {*}$outside -max 3.5 [get_ports {drx*_valid drx*_data[*] drx*_last}]
set_input_delay {*}$outside -min 0.0 [get_ports {drx*_valid drx*_data[*] drx*_last}]

# TRANSPORT OUTPUT
set_output_delay {*}$outside -max 5.5 [get_ports {ts_valid ts_data[*] ts_keep[*] ts_sop ts_eop ts_stream[*] ts_err}]
set_output_delay {*}$outside -min 0.0 [get_ports {ts_valid ts_data[*] ts_keep[*] ts_sop ts_eop ts_stream[*] ts_err}]
set_input_delay {*}$outside -max 5.5 [get_ports ts_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ts_ready]

# RING
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_in*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_outside -max 20.0 [get_ports ring_out*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out*]

# SCAN CHAINS
# Chains 0 to 2 of each instance run on clk and chain 3 on ring_clk. They get the
# budgets of the symbol and ring ports, so a chain port is met in both modes.
set main_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18]}]
set main_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18]}]
set ring_chain_inputs [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[19]}]
set ring_chain_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[19]}]
set_input_delay {*}$outside -max 4.0 $main_chain_inputs
set_input_delay {*}$outside -min 0.0 $main_chain_inputs
set_output_delay {*}$outside -max 4.0 $main_chain_outputs
set_output_delay {*}$outside -min 0.0 $main_chain_outputs
set_input_delay {*}$ring_outside -max 20.0 $ring_chain_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_chain_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_chain_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_chain_outputs

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in
# each of the five instances. Each port is launched by its own clock so that no
# input goes without a delay, and the bound below sets its budget in place of that
# clock. The launch is the clock's edge at the port, not the mean arrival at the
# registers, because the bound ignores clock latency at the far end as well.
set_input_delay 0.0 -clock [get_clocks clk] [get_ports rst_n]
set_input_delay 0.0 -clock [get_clocks ring_clk] [get_ports ring_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The synchronizer's release is what counts, so no hold check is made at the port.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous and every crossing passes a cba_sync. The bound
# keeps each crossing within one main clock period, whatever the two trees do.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer's first stage may go metastable, so the crossings get no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
