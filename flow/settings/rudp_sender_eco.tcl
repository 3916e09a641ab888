# Metal-only change of rudp_sender, on top of the base level's own settings

source flow/settings/rudp_sender.tcl
source flow/settings/eco.tcl
