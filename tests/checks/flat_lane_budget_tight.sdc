# Lane budgets longer than the cycle on the queue and descriptor ports, which no placement can meet.
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_input_delay -clock clk -max 12.0 [get_ports {qrd_req qrd_addr[*] dsc_ready rel_valid rel_words[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {qrd_req qrd_addr[*] dsc_ready rel_valid rel_words[*]}]
set_output_delay -clock clk -max 12.0 [get_ports {qrd_valid qrd_data[*] dsc_valid dsc_counter[*] dsc_has_counter dsc_words[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {qrd_valid qrd_data[*] dsc_valid dsc_counter[*] dsc_has_counter dsc_words[*]}]
