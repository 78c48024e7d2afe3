include = ["signoff/cba_top_common.toml"]

# A run of the flow may be judged from a folder of its own, with its own lane views.
[vars]
top = "build/cba_top"
views = "build/cba_top/lane"
lane = "build/cba_lane"

[files]
synth = "$top/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"
