include = "signoff/rudp_sender.limits.toml"
design = "designs/rudp_sender.json"

[files]
synth = "build/rudp_sender/1_synth.v"
def = "build/rudp_sender/final.def"
gds = "build/rudp_sender/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rudp_sender.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rudp_sender.shift.sdc"]

# Memories and the hardened channel partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "rudp_channel"
lef = "build/rudp_channel/views/rudp_channel.lef"
gds = "build/rudp_channel/final.gds"
lib = { slow = "build/rudp_channel/views/rudp_channel.slow.lib", typical = "build/rudp_channel/views/rudp_channel.typical.lib", fast = "build/rudp_channel/views/rudp_channel.fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after placement"
