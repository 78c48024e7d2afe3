include = ["signoff/cba_top.limits.toml", "tests/coverage/exclusions_lane.toml", "tests/coverage/exclusions_hub.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/cba_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cba_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "cba_lane"
lef = "$views/cba_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$views/cba_lane_slow.lib", typical = "$views/cba_lane_typ.lib", fast = "$views/cba_lane_fast.lib" }

# PORT BUDGETS BEYOND THE LOCKED ONES
# Every input is driven by a 4x buffer and every output loads 10 fF.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains on clk take the symbol budget, those on ring_clk the ring budget.
[[timing.port]]
name = "scan_in[3]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in[19]"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[3]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[19]"
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

# Scan shift keeps the functional budgets in nanoseconds.
[[timing.port]]
name = "sym*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "dtx*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "drx*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "ts_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# CROSSINGS
# The hub's ring node is the lane's, and its crossings follow the same handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_hub.u_ring.acknowledge", "u_hub.u_ring.main_ready", "u_hub.u_ring.ready_seen", "u_hub.u_ring.request"]
reason = "handshake levels, each through a cba_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_hub.reg_addr", "u_hub.reg_wdata", "u_hub.reg_write"]
reason = "held while the request is high; the main side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_hub.u_ring.main_data", "u_hub.u_ring.main_known"]
to = ["u_hub.u_ring.response_data", "u_hub.u_ring.status"]
reason = "held while the acknowledge is high; the ring side takes them only on the synchronized acknowledge"

# Both resets are asserted asynchronously and released through a cba_reset_sync in
# the hub and in each lane.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_hub.u_rst_main.stage"]
reason = "main reset, released by the hub's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_hub.u_rst_ring.stage"]
reason = "ring reset, released by the hub's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*.rst_n", "u_lane*.ring_rst_n"]
reason = "each lane releases both resets through its own cba_reset_sync, which the lane's configuration checks"

# POWER
# The die is bumped. VDD bumps sit on every eighth VDD strap of TopMetal2 from the
# south edge and VSS bumps on every eighth VSS strap, both at a 400 um pitch along
# the strap and offset by 200 um from each other, clear of the notch.
[power]
sources.VDD = [
  ["TopMetal2", 200.0, 42.76], ["TopMetal2", 600.0, 42.76], ["TopMetal2", 1000.0, 42.76], ["TopMetal2", 1400.0, 42.76], ["TopMetal2", 1800.0, 42.76], ["TopMetal2", 2200.0, 42.76], ["TopMetal2", 2600.0, 42.76], ["TopMetal2", 3000.0, 42.76], ["TopMetal2", 3400.0, 42.76], ["TopMetal2", 3800.0, 42.76], ["TopMetal2", 4200.0, 42.76],
  ["TopMetal2", 200.0, 445.96], ["TopMetal2", 600.0, 445.96], ["TopMetal2", 1000.0, 445.96], ["TopMetal2", 1400.0, 445.96], ["TopMetal2", 1800.0, 445.96], ["TopMetal2", 2200.0, 445.96], ["TopMetal2", 2600.0, 445.96], ["TopMetal2", 3000.0, 445.96], ["TopMetal2", 3400.0, 445.96], ["TopMetal2", 3800.0, 445.96], ["TopMetal2", 4200.0, 445.96],
  ["TopMetal2", 200.0, 849.16], ["TopMetal2", 600.0, 849.16], ["TopMetal2", 1000.0, 849.16], ["TopMetal2", 1400.0, 849.16], ["TopMetal2", 1800.0, 849.16], ["TopMetal2", 2200.0, 849.16], ["TopMetal2", 2600.0, 849.16], ["TopMetal2", 3000.0, 849.16], ["TopMetal2", 3400.0, 849.16], ["TopMetal2", 3800.0, 849.16], ["TopMetal2", 4200.0, 849.16],
  ["TopMetal2", 200.0, 1252.36], ["TopMetal2", 600.0, 1252.36], ["TopMetal2", 1000.0, 1252.36], ["TopMetal2", 1400.0, 1252.36], ["TopMetal2", 1800.0, 1252.36], ["TopMetal2", 2200.0, 1252.36], ["TopMetal2", 2600.0, 1252.36], ["TopMetal2", 3000.0, 1252.36], ["TopMetal2", 3400.0, 1252.36], ["TopMetal2", 3800.0, 1252.36], ["TopMetal2", 4200.0, 1252.36],
  ["TopMetal2", 200.0, 1655.56], ["TopMetal2", 600.0, 1655.56], ["TopMetal2", 1000.0, 1655.56], ["TopMetal2", 1400.0, 1655.56], ["TopMetal2", 1800.0, 1655.56], ["TopMetal2", 2200.0, 1655.56], ["TopMetal2", 2600.0, 1655.56],
  ["TopMetal2", 200.0, 2058.76], ["TopMetal2", 600.0, 2058.76], ["TopMetal2", 1000.0, 2058.76], ["TopMetal2", 1400.0, 2058.76], ["TopMetal2", 1800.0, 2058.76], ["TopMetal2", 2200.0, 2058.76], ["TopMetal2", 2600.0, 2058.76],
  ["TopMetal2", 200.0, 2461.96], ["TopMetal2", 600.0, 2461.96], ["TopMetal2", 1000.0, 2461.96], ["TopMetal2", 1400.0, 2461.96], ["TopMetal2", 1800.0, 2461.96], ["TopMetal2", 2200.0, 2461.96], ["TopMetal2", 2600.0, 2461.96],
  ["TopMetal2", 200.0, 2865.16], ["TopMetal2", 600.0, 2865.16], ["TopMetal2", 1000.0, 2865.16], ["TopMetal2", 1400.0, 2865.16], ["TopMetal2", 1800.0, 2865.16], ["TopMetal2", 2200.0, 2865.16], ["TopMetal2", 2600.0, 2865.16],
]
sources.VSS = [
  ["TopMetal2", 400.0, 219.16], ["TopMetal2", 800.0, 219.16], ["TopMetal2", 1200.0, 219.16], ["TopMetal2", 1600.0, 219.16], ["TopMetal2", 2000.0, 219.16], ["TopMetal2", 2400.0, 219.16], ["TopMetal2", 2800.0, 219.16], ["TopMetal2", 3200.0, 219.16], ["TopMetal2", 3600.0, 219.16], ["TopMetal2", 4000.0, 219.16],
  ["TopMetal2", 400.0, 622.36], ["TopMetal2", 800.0, 622.36], ["TopMetal2", 1200.0, 622.36], ["TopMetal2", 1600.0, 622.36], ["TopMetal2", 2000.0, 622.36], ["TopMetal2", 2400.0, 622.36], ["TopMetal2", 2800.0, 622.36], ["TopMetal2", 3200.0, 622.36], ["TopMetal2", 3600.0, 622.36], ["TopMetal2", 4000.0, 622.36],
  ["TopMetal2", 400.0, 1025.56], ["TopMetal2", 800.0, 1025.56], ["TopMetal2", 1200.0, 1025.56], ["TopMetal2", 1600.0, 1025.56], ["TopMetal2", 2000.0, 1025.56], ["TopMetal2", 2400.0, 1025.56], ["TopMetal2", 2800.0, 1025.56], ["TopMetal2", 3200.0, 1025.56], ["TopMetal2", 3600.0, 1025.56], ["TopMetal2", 4000.0, 1025.56],
  ["TopMetal2", 400.0, 1428.76], ["TopMetal2", 800.0, 1428.76], ["TopMetal2", 1200.0, 1428.76], ["TopMetal2", 1600.0, 1428.76], ["TopMetal2", 2000.0, 1428.76], ["TopMetal2", 2400.0, 1428.76], ["TopMetal2", 2800.0, 1428.76], ["TopMetal2", 3200.0, 1428.76], ["TopMetal2", 3600.0, 1428.76], ["TopMetal2", 4000.0, 1428.76],
  ["TopMetal2", 400.0, 1831.96], ["TopMetal2", 800.0, 1831.96], ["TopMetal2", 1200.0, 1831.96], ["TopMetal2", 1600.0, 1831.96], ["TopMetal2", 2000.0, 1831.96], ["TopMetal2", 2400.0, 1831.96],
  ["TopMetal2", 400.0, 2235.16], ["TopMetal2", 800.0, 2235.16], ["TopMetal2", 1200.0, 2235.16], ["TopMetal2", 1600.0, 2235.16], ["TopMetal2", 2000.0, 2235.16], ["TopMetal2", 2400.0, 2235.16],
  ["TopMetal2", 400.0, 2638.36], ["TopMetal2", 800.0, 2638.36], ["TopMetal2", 1200.0, 2638.36], ["TopMetal2", 1600.0, 2638.36], ["TopMetal2", 2000.0, 2638.36], ["TopMetal2", 2400.0, 2638.36],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the flow, after synthesis"

# COVERAGE
# Every line and branch is reached or excluded with its reason in the included
# exclusion lists, so any new gap fails.
[limits]
lines_percent = 100
branches_percent = 100
