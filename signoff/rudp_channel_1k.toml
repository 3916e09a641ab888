# The 1K derivative's partition: the module rudp_channel built with one
# bank of two 1024 x 32 SRAMs, in build/rudp_channel_1k
include = "signoff/rudp_channel_1k.limits.toml"
design = "designs/rudp_channel_1k.json"

# The layout to judge; -D stage=5_place judges the placed database while the
# routed one is not built yet
[vars]
stage = "final"

[files]
synth = "build/rudp_channel_1k/1_synth.v"
def = "build/rudp_channel_1k/$stage.def"
gds = "build/rudp_channel_1k/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rudp_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The intake FIFO's SRAM, which the testbench's top holds
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition port budgets, derived from the top's in doc/plan.rst
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["frag_*", "ackd_*", "credit_*", "reg_*", "channel_id*", "rst_n", "scan_in*", "scan_out*", "test_mode"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Timed in scan shift only, where the top takes half of the 40 ns shift cycle
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["mac_valid", "mac_data*", "mac_last"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["mac_ready"]
input_ns = [0.0, 6.583]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement; the scan stage also ties the test enable of the clock gates that synthesis inferred to test_mode, so the functional comparison holds test_mode at 0 as functional mode does"

# Activity for power: the workload run, over its measurement window
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
