# Metal-only change of rudp_channel, on top of the base level's own settings

source flow/settings/rudp_channel.tcl
source flow/settings/eco.tcl
