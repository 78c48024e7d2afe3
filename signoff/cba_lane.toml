include = ["signoff/cba_lane.limits.toml", "tests/coverage/exclusions_lane.toml"]
design = "designs/cba_lane.json"

[files]
synth = "build/cba_lane/1_synth.v"
odb = "build/cba_lane/6_final.odb"
gds = "build/cba_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cba_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cba_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The hub's memories, which the lane's bench simulates around it.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets of the lane, as the lane SDCs state them. Both modes keep the
# functional numbers.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "sym_*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dtx_*"
output_ns = [0.0, 3.5]

[[timing.port]]
name = "drx_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.2]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.2]

[[timing.port]]
name = "qrd_*"
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "dsc_*"
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

[[timing.port]]
name = "rel_*"
input_ns = [0.0, 6.2]

[[timing.port]]
name = "lane_locked"
output_ns = [0.0, 6.2]

[[timing.port]]
name = "link_*"
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# Scan flops are swapped in after the floorplan and the chains stitched after
# global placement. The RTL ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the flow, after synthesis"

# The register ring's four-phase handshake between ring_clk and clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_reg", "u_ring_node.acknowledge_reg", "u_ring_node.main_ready_reg", "u_ring_node.ready_seen_reg"]
reason = "handshake levels, each through a cba_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr[*]_reg", "u_ring_node.reg_wdata[*]_reg", "u_ring_node.reg_write_reg"]
reason = "held while the request is high; the main side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.main_data[*]_reg", "u_ring_node.main_known_reg"]
to = ["u_ring_node.response_data[*]_reg", "u_ring_node.status[*]_reg"]
reason = "held while the acknowledge is high; the ring side takes them only on the synchronized acknowledge"

# Both resets are asserted asynchronously and released through a cba_reset_sync.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage[*]_reg"]
reason = "main reset, released by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage[*]_reg"]
reason = "ring reset, released by its own synchronizer"

# COVERAGE
# Every line and branch is reached or excluded with its reason in the included
# exclusion lists, so any new gap fails.
[limits]
lines_percent = 100
branches_percent = 100
