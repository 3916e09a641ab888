# rudp_channel_1k settings: the 1K derivative's partition, with release
# 1.4's partition settings but for its one pair of 1024 x 32 SRAMs

source flow/settings/rudp_channel.tcl

# Floorplan: the plan's outline, from the 52% rule with release 1.3's cell
# area (220,108 um2) and the macros' halos, at release 1.4's width. The
# derivative's own cells (215,000 um2 after scan) would give 256 rows; the
# plan's 259 keep the derived pins and leave 11 um more for routing.
set utilization 0.52
set core_rows 259

# Synthesis reads this list from the level's own settings
set ungated_registers {u_builder.slot*}

# The 1024-word read takes 7.78 ns at the slow corner with the late derate,
# and closes only on the macro clock's lead over the capture registers,
# planned at 0.6 to 0.9 ns. The lead counts from the registers that capture
# each SRAM's read data.
set sram_clock_lead 0.72
set sram_lead_from_capture 1
# The buffered levels of the tree arrive too late for that lead, so the
# inverted upper levels serve as taps too, each through an inverter
set sram_tap_inverted 1
# Those taps stand up to 0.9 mm from the pins, so the SRAM's clock driver
# sits beside its tap and drives the long wire, and a buffer beside the
# pins drives them
set sram_driver_at_tap 1
set sram_clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set sram_pin_buffer sg13g2_buf_8
# A driver too weak for its wire is sized up after routing, which moved the
# lead by up to 0.3 ns in the first trials, so the long wire and the pins
# keep to the repair's own clock slew already at the tree
set sram_pin_slew 0.19
