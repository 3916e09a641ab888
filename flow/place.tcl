# Global placement, scan stitching, port buffers, repair and detailed
# placement, with the placed timing at the slow corner

source flow/common.tcl
read_physical
read_timing slow
read_db $build/4_pdn.odb
read_sdc $sdc_func
set_wire_values
set_dont_use $dont_use_cells

# Each tie cell drives one pin, next to it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# The scan stage replaces flip-flops, which leaves them out of the groups
# that the floorplan gave them, so each group takes its cells again by name
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set prefix [$group getName].
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]] && [$inst getGroup] eq "NULL"} { $group addInst $inst }
  }
  puts "placement: group [$group getName] holds [llength [$group getInsts]] cells"
}

# First placement, then chains by location. A level whose settings ask for
# it is placed for routability too.
set routability [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $place_density
source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# The revision cells have one load or none, so global placement can leave
# them on their region's edge, from where legalization takes some out.
# Each is drawn 5 um inside the region first.
if {[info exists revision_unit]} {
  set margin [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![string match $revision_unit.* [$inst getName]]} continue
    set region [[$inst getGroup] getRegion]
    set box [lindex [$region getBoundaries] 0]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin - $width)}]
    set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin - $height)}]
    $inst setLocation $x $y
  }
}

# Global placement leaves a few of the top's cells over the partitions,
# and the legalizer would take each to the nearest free row, which can be
# in the MAC port rows a millimetre from its loads. Such cells are moved up
# to the strip's floor at the same x first. The MAC ports have no logic of
# the top before their buffers go in below.
set strip_floor 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![is_sram_master [$master getName]]} {
    set strip_floor [expr {max($strip_floor, [[$inst getBBox] yMax])}]
  }
}
if {$strip_floor > 0} {
  set lifted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$y < $strip_floor} {
      $inst setLocation $x $strip_floor
      incr lifted
    }
  }
  puts "placement: $lifted cells lifted from over the partitions to the strip"
}

# The regions guide global placement only. The legalizer keeps a region's
# rows for its own group, so it would move the logic and buffers that
# belong to no group out of the region, up to 2 mm from their loads. With
# the regions gone every cell stays near where global placement put it.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Buffers at the ports, then slew, capacitance and fanout
buffer_ports

# buffer_ports leaves out the inputs that functional mode holds by case
# analysis. scan_en is timed in shift, and test_mode is held in both modes,
# and each gets its port buffer here. The port's own net is then kept as it
# is, so that no later repair hangs a load on it ahead of the buffer.
foreach port [list $scan_enable_port $test_mode_port] {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name ${port}_port -net_name ${port}_port
  set_dont_touch [get_nets [$net getName]]
}
source flow/scan_enable_tree.tcl

estimate_parasitics -placement
repair_design

# Gates are cloned on repaired nets, since the slack of an enable before
# repair can be off by several ns at the top. The clones' loads on enable
# and test_mode nets then need a second repair.
source flow/clone_gates.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Placed timing, slow corner, scan off
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -max > $build/reports/5_place_slack.rpt
report_tns >> $build/reports/5_place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt
report_design_area

fix_kept_cells
write_verilog $build/5_place.v
save_stage 5_place
