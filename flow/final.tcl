# Final database, netlist and parasitics of a routed and repaired level, with its
# extracted timing and the router's own rule check

source flow/common.tcl
read_physical
read_corner_libraries
# The metal-only stage's final reads its own 9_eco, since a metal-only
# change takes no repair
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "9_fix"}]
read_db $build/$final_input.odb
read_timing_behind_tree

# Extracted timing at both corners in both modes
extract_layout $build/final.spef
report_stage_timing 9_final
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format full_clock_expanded > $build/reports/9_final_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 20 -format full_clock_expanded > $build/reports/9_final_hold.rpt
report_checks -path_delay min -scenes shift_fast -group_path_count 5 -format full_clock_expanded > $build/reports/9_final_hold_shift.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_final_electrical.rpt
report_clock_tree 9_final
report_design_area

# Rule check of the routed wires
drt::check_drc -output_file $build/reports/9_final_drc.rpt
check_antennas -report_file $build/reports/9_final_antennas.rpt

# Hand-off netlist and constraints beside the level's abstract and timing
# views, without the hold margin that repair kept into the SRAMs
write_verilog $build/final.v
file mkdir $build/views
file copy -force $build/final.v $build/views/$design_top.v
set sram_clock_inputs [get_pins -quiet -of_objects [sram_cells] -filter "name =~ *_CLK"]
foreach mode {func shift} {
  set_mode $mode
  if {[llength $sram_clock_inputs]} { unset_clock_uncertainty -hold $sram_clock_inputs }
  write_sdc $build/views/$design_top.$mode.sdc
}
write_db $build/final.odb
write_def $build/final.def
