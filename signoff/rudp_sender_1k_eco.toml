# Release 1.6: the derivative's top after its metal-only change, over the
# derivative's changed partitions, with its limits. Feed points come from
# scripts/power_sources.py (make power-sources)
include = ["signoff/rudp_sender_1k.limits.toml", "signoff/rudp_sender_1k.sources.toml"]
design = "designs/rudp_sender_1k_eco.json"

# The top's DRC decks take over an hour on this die
patience = 4

[files]
synth = "build/rudp_sender_1k_eco/1_synth.v"
def = "build/rudp_sender_1k_eco/final.def"
gds = "build/rudp_sender_1k_eco/final.gds"

# The base level's routed layout. Only wiring below TopMetal1 may change,
# since the changed nets are routed on Metal1 to Metal5.
[frozen]
start = "build/rudp_sender_1k/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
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

# The edit's touched list: the nets of REVISION bits 0 and 1, each on the
# tie cell that it leaves and on the one that it moves to: 4 in all. make
# eco-rudp_sender_1k fails while this bound and the list differ.
[[goal]]
figure = "nets_rerouted"
max = 4

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_sender.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rudp_sender.shift.sdc"]

# Memories: the intake FIFO's 512 x 32 pair and the partitions' 1024 x 32
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The partition macro keeps the module's name; its views and sign-off
# report are the derivative partition's
[[macro]]
name = "rudp_channel"
lef = "build/rudp_channel_1k_eco/views/rudp_channel.lef"
gds = "build/rudp_channel_1k_eco/final.gds"
lib = { slow = "build/rudp_channel_1k_eco/views/rudp_channel.slow.lib", typical = "build/rudp_channel_1k_eco/views/rudp_channel.typical.lib", fast = "build/rudp_channel_1k_eco/views/rudp_channel.fast.lib" }
report = "build/signoff/rudp_channel_1k_eco/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement; the scan stage also ties the test enable of the clock gates that synthesis inferred to test_mode, so the functional comparison holds test_mode at 0 as functional mode does"

# Port budgets in scan shift and of the test ports. Scan has no budget in
# the requirements; the test ports get the plan's 4 ns on clk (the tester
# sits beside the intake) and the ring's 16 ns on ring_clk for chain 4.
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["mac*"]
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["ack_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["test_mode", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_en is timed in scan shift only, on both clocks, and the tester
# changes it with the scan inputs
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in[4]", "scan_out[4]"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Ring-to-core crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_q", "u_ring_node.core_ack", "core_running"]
reason = "request and acknowledge flags of the four-phase handshake, and the core's out-of-reset state for the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address", "u_ring_node.command", "u_ring_node.data_high", "u_ring_node.data_low"]
reason = "access bundle held in ring_clk registers while the request is up, taken by the core only on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_read_data"]
reason = "read data held in clk registers while the acknowledge is up, taken by the ring side only on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "ring reset, asserted asynchronously and released through its synchronizer"

# Activity for power: the workload run, over its measurement window
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
