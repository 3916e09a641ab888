# Last violations of the repaired layout, as an ECO on the routed database.
# The post-route repair stops after its fifth round, and what that round
# added is routed without another look: at the derivative's top one new
# net broke the antenna rule on TopMetal1 (225 against 200) and one the
# slew limit (1.012 ns against 1.0). Here a net over an antenna ratio gets
# a diode, and a load over the slew or load limit gets its driver repaired,
# each routed again, for a few rounds. A layout without violations is
# saved as it is.

source flow/common.tcl
source flow/spare_access.tcl
read_physical
read_corner_libraries
read_db $build/9_eco.odb
read_timing_behind_tree
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Rounds of repair and routing, each on a new extraction, until none is
# left or fix_rounds have passed. A net routed again through the crowded
# strip of the derivative's top can come out over the limit itself.
set fix_limit [expr {[info exists fix_rounds] ? $fix_rounds : 5}]
set fix_margin [expr {[info exists fix_repair_margin] ? $fix_repair_margin : 5}]
set lines {}
for {set round 1} {$round <= $fix_limit + 1} {incr round} {
  extract_layout $build/9_fix_before.spef
  with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -violators}
  set electrical_violations [regexp -all {VIOLATED} $electrical]
  set antenna_violations [check_antennas -report_file $build/reports/9_fix_antennas_$round.rpt]
  puts "fix: round $round finds $electrical_violations slew or load violations, $antenna_violations antenna violations"
  if {!$electrical_violations && !$antenna_violations} break
  if {$round > $fix_limit} {
    puts "fix: violations are left after $fix_limit rounds"
    break
  }

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  # A small margin, so that only nets near the limit change: with the
  # post-route repair's own margins each round changed more cells, and
  # their rerouted nets left new misses in every round
  if {$electrical_violations} {
    repair_design -slew_margin $fix_margin -cap_margin $fix_margin {*}[tool_options repair_design]
  }
  # Diodes alone: a bridge reroutes its net, and in the derivative's strip
  # the rerouted nets broke the rule elsewhere (8 nets became 16)
  if {$antenna_violations} {
    repair_antennas $diode_cell -ratio_margin 10 -diode_only
  }

  # New and resized cells into place, the others held
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Nets of the changed cells routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend lines "round $round inserted $name $master"
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      lappend lines "round $round resized $name [lindex [dict get $before $name] 0] -> $master"
    } elseif {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      lappend lines "round $round moved $name $master"
    } else {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "fix: round $round changes [llength $lines] cells in all, [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $build/reports/9_fix_congestion.rpt
  set_routing_layers -signal $min_layer-$max_layer
  spare_access_keep_out {}
  detailed_route -output_drc $build/reports/9_fix_drc.rpt -verbose 1
  spare_access_clear
  filler_placement $fill_cells
  global_connect
  check_placement
}
set file [open $build/reports/9_fix_changes.rpt w]
puts $file [join $lines \n]
puts $file "[llength $lines] cells changed"
close $file
save_stage 9_fix
