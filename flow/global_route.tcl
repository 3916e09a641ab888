# Global route, antenna repair and timing repair on the routes

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/6_cts.odb
read_timing_behind_tree
set_dont_use $dont_use_cells

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/7_grt_congestion.rpt -verbose

# Antennas, then the routes of the nets that gained diodes
repair_antennas $diode_cell -ratio_margin 10
check_antennas -report_file $build/reports/7_grt_antennas.rpt

# Timing on the routes
estimate_parasitics -global_routing
report_stage_timing 7_grt_routed
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/7_grt_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing 7_grt
report_clock_tree 7_grt
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded > $build/reports/7_grt_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded > $build/reports/7_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_grt_electrical.rpt
report_design_area

save_stage 7_grt
