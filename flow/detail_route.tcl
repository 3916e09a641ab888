# Detailed route and fill

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/7_grt.odb
read_timing_behind_tree

source flow/spare_access.tcl
set_routing_layers -signal $min_layer-$max_layer

# Spare and revision nets first, then every other net with the spare and
# revision pins kept clear of its Metal2 for a later metal-only change
spare_access_route_first $build/reports/8_route_spares_drc.rpt
spare_access_keep_out {}
detailed_route -output_drc $build/reports/8_route_drc.rpt -verbose 1
spare_access_clear

# Fill cells only, since decap cells break the kit's Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing 8_route
save_stage 8_route
