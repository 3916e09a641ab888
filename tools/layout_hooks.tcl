# Options of the router's own beyond OpenROAD's, by command, for the layout
# stages in flow/. Sourced by flow/common.tcl after the level's settings.

# The tree builder spends skew on data paths unless a limit bounds it, and
# takes the SDC's clock path limit as its slew target unless given its own
dict set tool_options clock_tree_synthesis [list -max_skew $cts_max_skew -max_slew $cts_max_slew]

# Ports under case analysis keep all their loads unless asked. test_mode is
# one of them in both modes, and scan_en in functional mode
dict set tool_options repair_design {-case_ports}
