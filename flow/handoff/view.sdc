# CLOCKS
# A hand-off view carries the level's own arcs only. Uncertainty, derates, drivers
# and budgets come from the constraints of the level above, so none is set here.
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
