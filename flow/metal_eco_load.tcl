# The ECO's design as a database, from the DEF with the routed changes

source flow/common.tcl
read_physical
read_def $build/eco_spliced.def
save_stage 9_eco
