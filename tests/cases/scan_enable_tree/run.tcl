# Builds scan_en's tree on a case netlist, its cells on a grid, with the
# partition's settings. CASE_NETLIST names the netlist, and CASE_SLEW, if
# set, takes the place of the slew target.

source flow/common.tcl
read_physical
read_timing slow
read_verilog $::env(CASE_NETLIST)
link_design scan_tree_case
read_sdc tests/cases/scan_enable_tree/case.sdc
set_wire_values
initialize_floorplan -die_area {0 0 400 400} -core_area {20 20 380 380} -site CoreSite
make_level_tracks
place_pins -hor_layers Metal3 -ver_layers Metal4
if {[info exists ::env(CASE_SLEW)]} { set scan_enable_slew $::env(CASE_SLEW) }

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  $inst setLocation [expr {round((30 + 40 * ($index % 8)) * $dbu)}] [expr {round((30 + 3.78 * 10 * ($index / 8)) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}

# Port buffer, as the placement stage puts it in
set net [[$block findBTerm $scan_enable_port] getNet]
insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${scan_enable_port}_port \
  -net_name ${scan_enable_port}_port
set_dont_touch [get_nets [$net getName]]

source flow/scan_enable_tree.tcl
puts "case: [llength $tree_cells] tree buffers, [llength [[driven_net $port_buffer] getITerms]] pins on the port buffer's net"
