include = ["signoff/cba_top_common.toml"]

# The repeater ECO of the released top, with the lane views that carry the input
# slew bound. Synthesis is the released top's.
[vars]
top = "build/cba_top_eco"
views = "build/cba_top_eco/lane"
lane = "build/cba_lane"

[files]
synth = "build/cba_top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The ECO takes out the repair's small repeaters on the lane inputs and moves the
# fill where its repeaters and hold buffers go, so start cells are removed and
# placement is not kept.
[frozen]
start = "build/cba_top/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]

# TARGETS OF THE ECO
# Setup at slow on every path, and the size of the change: the plan puts about
# 700 repeaters on about 500 lane inputs, and the hold round adds its buffers.
[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "cells_added"
max = 2000

[[goal]]
figure = "nets_rerouted"
max = 4000
