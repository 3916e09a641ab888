# Metal-only change of rudp_channel_1k, on top of the base level's own settings

source flow/settings/rudp_channel_1k.tcl
source flow/settings/eco.tcl
