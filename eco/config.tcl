# INPUT SLEW BOUND
# Derived in the repeater ECO notes (section "Lane input slew bound") from the
# lane's input paths against their budgets.
set input_slew_bound 0.75
set input_slew_samples {0.0 0.05 0.1 0.2 0.3 0.45 0.6 0.75}
set slew_table_tolerance 0.010   ;# ns a table may read optimistic between its samples

# REPEATERS
# From the repeater ECO notes (section "Channel repeaters"), for a channel wire
# on Metal3 or Metal4 at the slow corner.
set repeater_cell sg13g2_buf_16
set repeater_spacing 1200.0      ;# um along the route
set repeater_slew 0.5            ;# ns, the plan's slew target; a lane input over it gets planned repeaters
set repeater_stagger 40.0        ;# um between the repeaters of neighbouring runs
# How far each driver reaches within the plan's slew target, in um.
set driver_reach {sg13g2_buf_1 400 sg13g2_buf_2 800 sg13g2_buf_4 1500 sg13g2_buf_8 1200 sg13g2_buf_16 1200}
set other_reach 200.0
set repeater_route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : ""}]
# A planned repeater goes no nearer than this to an H-tree wire, so that the
# runs between repeaters keep off the tree's tracks. A run on the released top
# with repeaters on the old routes put two repeater nets on the Metal3 track
# beside clk_tap_u_lane1 for 375 um, +0.051 pF, and moved its tap by 27 ps.
set tree_keepout 12.0
# The repeater round's routers run on a fixed number of threads, so that the
# round repeats exactly.
set repeater_threads 8
set removable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
