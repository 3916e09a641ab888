# Release 1.6: release 1.4's partition after its metal-only change, with the
# partition's limits
include = "signoff/rudp_channel.limits.toml"
design = "designs/rudp_channel_eco.json"

[files]
synth = "build/rudp_channel_eco/1_synth.v"
def = "build/rudp_channel_eco/final.def"
gds = "build/rudp_channel_eco/final.gds"

# The base level's routed layout. Only wiring below TopMetal1 may change,
# since the changed nets are routed on Metal1 to Metal5.
[frozen]
start = "build/rudp_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only change: every cell, fill cell and pin stays where the base has it, and the supply grid on the top metals is not touched"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The edit's touched list: the 5 new nets of the flag, its next state, its
# buffered copy, the flag or test_mode and the gated valid, the 4 nets that
# gain a load (ack_valid_q, which also loses the join gate, SESSION's gate
# enable, a reset net and a net of test_mode's tree) and the 3 tie nets of
# the two clusters that lose the flop's D and RESET_B and the gates'
# inputs: 12 in all. make eco-rudp_channel fails while this bound and the list
# differ.
[[goal]]
figure = "nets_rerouted"
max = 12

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rudp_channel.shift.sdc"]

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
