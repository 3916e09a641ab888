# rudp_sender_1k settings: the 1K derivative's top, with release 1.4's top
# settings over four rudp_channel_1k partitions

source flow/settings/rudp_sender.tcl

# Synthesis reads this list from the level's own settings
set ungated_registers {}

# The shorter partitions under the same strip give about 3.14:1
set aspect_ratio 3.14
