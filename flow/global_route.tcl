# Global route, antenna repair and timing repair on the routes

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/6_cts.odb
read_timing_behind_tree
set_dont_use $dont_use_cells

# Hardened blocks have abstracts with no antenna values, so a diode goes
# beside each of their inputs and beside each gate that they drive
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $diode_cell]
set row_height [expr {round(3.78 * $dbu)}]
set diodes 0

# A diode changes no logic, so it joins a net that is kept as built too
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [is_sram_master [$master getName]]} continue
  set outline [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] > ([$outline yMin] + [$outline yMax]) / 2} {
        add_diode $net $x [expr {[$outline yMax] + $row_height}]
      } else {
        add_diode $net $x [expr {[$outline yMin] - 2 * $row_height}]
      }
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
if {$diodes} {
  global_connect
  detailed_placement
  check_placement
  puts "antennas: $diodes diodes at the pins of hardened blocks"
}

set_routing_layers -signal $min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The top's signal wires stay off the partitions. TopMetal2 over a
# partition belongs to the top, but a signal there couples into the
# partition's own TopMetal1 wires, which neither level's extraction sees,
# and makes one instance's surroundings differ from the other three.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [is_sram_master [$master getName]]} continue
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  set_global_routing_region_adjustment $area -layer $partition_cover_layer -adjustment 1.0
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
