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
