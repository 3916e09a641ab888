# Metal-only change of rudp_sender_1k, on top of the base level's own settings

source flow/settings/rudp_sender_1k.tcl
source flow/settings/eco.tcl
