# rudp_sender_1k settings: the 1K derivative's top, with release 1.4's top
# settings over four rudp_channel_1k partitions

source flow/settings/rudp_sender.tcl

# Synthesis reads this list from the level's own settings
set ungated_registers {}

# The shorter partitions under the same strip give about 3.14:1
set aspect_ratio 3.14

# The first placement crowded the intake queue into the corner between the
# east end of the FIFO macros and the partitions, where global routing ran
# at up to 197% of the horizontal tracks (GRT-0116), and the intake's
# longest path missed by 0.75 ns there. The placer weighs routing too.
set place_routability 1
