# rudp_channel_1k settings: the 1K derivative's partition, with release
# 1.4's partition settings but for its one pair of 1024 x 32 SRAMs

source flow/settings/rudp_channel.tcl

# Floorplan: the outline rule's 52% starting utilization, at the same width
set utilization 0.52

# Synthesis reads this list from the level's own settings
set ungated_registers {u_builder.slot*}

# The 1024-word read takes 7.78 ns at the slow corner with the late derate,
# and closes only on the macro clock's lead over the capture registers,
# planned at 0.6 to 0.9 ns
set sram_clock_lead 0.75
