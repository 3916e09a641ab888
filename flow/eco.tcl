# Post-route repair on the extracted layout: electrical, setup and hold in
# both modes at the slow and fast corners, then routing of what changed

source flow/common.tcl
source flow/spare_access.tcl
read_physical
read_corner_libraries
read_db $build/8_route.odb
read_timing_behind_tree
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Extracted parasitics, one extraction for every scene
extract_layout $build/9_eco_before.spef
report_stage_timing 9_eco_before

# Worst paths from the inputs that keep a hold margin, hold and setup
proc report_port_paths {name} {
  global build port_hold_inputs
  if {![llength $port_hold_inputs]} return
  report_checks -path_delay min -scenes func_fast -from [get_ports $port_hold_inputs] -group_path_count 5 \
    -format full_clock_expanded > $build/reports/$name.rpt
  report_checks -path_delay max -scenes func_slow -from [get_ports $port_hold_inputs] -group_path_count 5 \
    -format full_clock_expanded >> $build/reports/$name.rpt
}
report_port_paths 9_eco_ports_before

# Registers that take the level's inputs get the SRAM inputs' hold margin,
# because the neighbour's earliest output change is only bounded at the
# mean register arrival
set port_registers {}
set block_ports {}
if {[llength $port_hold_inputs]} {
  set paths [find_timing_paths -from [get_ports $port_hold_inputs] -path_delay min -scenes func_fast \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      dict set block_ports [get_full_name [get_property $path startpoint]] 1
      continue
    }
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin]} { dict set port_registers [get_full_name $cell] $clock_pin }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $port_hold_margin}] [dict values $port_registers]
  }
  puts "eco: [dict size $port_registers] registers behind the inputs get a hold margin of $port_hold_margin ns"
}
# Inputs that go straight to a partition's pin (mac*_ready) keep the margin
# too. On the partition's clock pin it would pad every bus into the
# partition as well, so these ports take it as an earlier minimum input
# delay in this stage alone.
proc set_block_port_hold {margin} {
  global block_ports
  if {![dict size $block_ports]} return
  foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] [get_ports [dict keys $block_ports]]
  }
}
set_block_port_hold $port_hold_margin
if {[dict size $block_ports]} {
  puts "eco: [dict size $block_ports] inputs into the partitions keep a hold margin of $port_hold_margin ns"
}
# scan_en reaches every scan flop, so a margin on their clocks would pad
# every functional path into them as well. Its margin in shift is taken
# instead as an earlier minimum input delay of the port, on each clock that
# the constraints time it against.
if {$scan_enable_hold_margin > 0} {
  set_mode shift
  set add {}
  foreach clock $scan_enable_clocks {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$scan_enable_hold_margin}] {*}$add [get_ports $scan_enable_port]
    set add -add_delay
  }
  puts "eco: $scan_enable_port keeps a hold margin of $scan_enable_hold_margin ns in shift"
}
report_stage_timing 9_eco_margins

# Cells as routed, to tell inserted, resized and moved ones afterwards
proc cell_snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Changed cells into place, a report of them, and their nets routed again.
# Only new and resized cells move.
proc reroute_changes {before stubs stage} {
  global block build min_layer max_layer
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $::grown_fixed { $inst setPlacementStatus FIRM }
  set ::grown_fixed {}

  # Changed cells and the wires of their nets
  set lines {}
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend lines "inserted $name $master"
    } else {
      lassign [dict get $before $name] old_master x y
      if {$old_master ne $master} {
        lappend lines "resized $name $old_master -> $master"
      } elseif {[list $x $y] ne [$inst getLocation]} {
        lappend lines "moved $name $master"
      } else {
        continue
      }
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  # The nets that fed a removed cell lose their wire to it
  foreach stub [dict keys $stubs] {
    set net [$block findNet $stub]
    if {$net ne "NULL"} { dict set touched $stub $net }
  }
  set current [dict create]
  foreach inst [$block getInsts] { dict set current [$inst getName] 1 }
  dict for {cell data} $before {
    if {![dict exists $current $cell] && ![string match *FILLER* $cell]} {
      lappend lines "removed $cell [lindex $data 0]"
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set file [open $build/reports/${stage}_changes.rpt w]
  puts $file [join [lsort $lines] \n]
  puts $file "[llength $lines] cells changed, [dict size $touched] nets rerouted"
  close $file
  puts "eco: [llength $lines] cells changed, [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
  set_routing_layers -signal $min_layer-$max_layer
  spare_access_keep_out {}
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1
  spare_access_clear
}

set before [cell_snapshot]
set ::grown_fixed {}

remove_fillers
global_route -start_incremental

# Worst slew at the loads of a net, over every scene
proc load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [$term getName]] slew_max])}]
  }
  return $worst
}

proc worst_driven_slew {drivers} {
  set worst 0.0
  foreach inst $drivers { set worst [expr {max($worst, [load_slew [driven_net $inst]])}] }
  return $worst
}

# Each driver steps up one size of its own kind a pass, up to the largest
# given, while a load of its net is over the target; returns the count
proc grow_drivers {drivers target largest} {
  regexp {_(\d+)$} $largest -> limit
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set grown 0
    foreach inst $drivers {
      if {[load_slew [driven_net $inst]] <= $target} continue
      if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
      if {$size >= $limit} continue
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster ${kind}_[expr {$size * 2}]]
      $inst setDoNotTouch $touch
      # A fixed cell that grows would overlap its neighbour, so it may move
      # once to a legal place and is fixed again there
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend ::grown_fixed $inst
      }
      incr grown
    }
    incr resized $grown
    if {!$grown} break
  }
  return $resized
}

# Buffers and inverters that a port reaches through buffers and inverters alone
proc port_tree_drivers {port} {
  global block
  set drivers {}
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
        lappend drivers $inst
        set output [driven_net $inst]
        if {$output ne ""} { lappend next $output }
      }
    }
    set front $next
  }
  return $drivers
}

# The tree builder aims its slew limit at the register pins alone, so a
# trunk net can end over the constraints' clock path limit. Its buffers and
# inverters are resized here, ahead of the clock balance, which then
# measures the tree as it stays.
proc grow_clock_trees {} {
  global block clock_eco_slew clock_repeat_slew
  set clock_drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    if {$net ne "" && [$net getSigType] eq "CLOCK"} { lappend clock_drivers $inst }
  }
  set resized [grow_drivers $clock_drivers $clock_eco_slew sg13g2_buf_16]

  # A trunk wire can be too long for the largest driver (a 2.3 mm net at
  # 0.25 ns in a trial of release 1.4). Each load still over
  # clock_repeat_slew gets a buffer halfway along its wire.
  set repeaters 0
  foreach inst $clock_drivers {
    if {![regexp {_16$} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    lassign [$inst getLocation] x y
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set pin [get_pins [$term getName]]
      if {[get_property $pin slew_max] <= $clock_repeat_slew} continue
      set load [$term getInst]
      lassign [$load getLocation] load_x load_y
      set name clock_repeater_[incr ::clock_repeaters]
      insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name ${name}_net
      set buffer [net_driver [$term getNet]]
      [$term getNet] setSigType CLOCK
      $buffer setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
      $buffer setPlacementStatus PLACED
      incr repeaters
    }
  }
  puts [format "eco: clock trees of %d buffers and inverters, %d resizes, %d repeaters, slew up to %.3f ns at the slow corner" \
    [llength $clock_drivers] $resized $repeaters [worst_driven_slew $clock_drivers]]
  return [expr {$resized + $repeaters}]
}
set ::clock_repeaters 0
grow_clock_trees

# Clock balance between the levels and through the gates, measured again
# on the extracted layout
if {$gate_balance} { balance_gate_clocks 9_eco }
balance_block_clocks 9_eco

# Hold buffers of the earlier stages were placed on estimates, which read
# the top's registers up to 0.24 ns late at the fast corner against the
# extracted wires. Once the clocks are balanced on extraction they come
# out, and hold repair below puts back what the extracted paths need.
if {$eco_hold_rebuild} {
  set hold_buffers {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    lappend hold_buffers [$inst getName]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { dict set ::balance_touched [[$term getNet] getName] 1 }
    }
  }
  if {[llength $hold_buffers]} { remove_buffers {*}$hold_buffers }
  puts "eco: [llength $hold_buffers] hold buffers taken out"
}

# Timing repair can leave a buffer or inverter behind that drives nothing,
# and removing one can leave its driver in the same state
set stubs [dict create]
set unloaded 1
while {$unloaded} {
  set unloaded 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    if {$net eq "" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { dict set stubs [[$term getNet] getName] 1 }
    }
    dict unset stubs [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unloaded
  }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}[tool_options repair_design]

# The tree is dont_touch from placement on, so repair leaves it alone. Its
# own cells are only resized here, and no buffer is added or removed.
set enable_drivers [port_tree_drivers $scan_enable_port]
set resized [grow_drivers $enable_drivers $scan_enable_eco_slew [lindex $scan_enable_cells end]]
puts [format "eco: scan enable tree of %d buffers, %d resizes, slew up to %.3f ns at the slow corner" \
  [llength $enable_drivers] $resized [worst_driven_slew $enable_drivers]]

# Both modes hold test_mode, so no scene computes the slew on its tree,
# while sign-off's electrical check does. Its cells are sized the same way
# with the case analysis lifted, and held again afterwards.
proc grow_test_mode_tree {} {
  global test_mode_port test_mode_eco_slew
  set held [dict create]
  foreach mode {func shift} {
    set_mode $mode
    dict set held $mode [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $test_mode_port]]]
    unset_case_analysis [get_ports $test_mode_port]
  }
  set test_drivers [port_tree_drivers $test_mode_port]
  set resized [grow_drivers $test_drivers $test_mode_eco_slew sg13g2_buf_16]
  puts [format "eco: test mode tree of %d buffers and inverters, %d resizes, slew up to %.3f ns at the slow corner" \
    [llength $test_drivers] $resized [worst_driven_slew $test_drivers]]
  dict for {mode value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports $test_mode_port]
  }
}
grow_test_mode_tree

set_gate_enable_margins 1
repair_timing -setup -setup_margin $eco_setup_margin
set_gate_enable_margins 0
repair_timing -hold -hold_margin $eco_hold_margin
if {[llength [port_tree_drivers $scan_enable_port]] != [llength $enable_drivers]} {
  error "eco: scan enable tree went from [llength $enable_drivers] to [llength [port_tree_drivers $scan_enable_port]] buffers"
}

reroute_changes $before [dict merge $stubs $::balance_touched] 9_eco
set ::balance_touched [dict create]

filler_placement $fill_cells
global_connect
check_placement

# Timing after the repair, on a new extraction
extract_layout $build/9_eco_after.spef

# A net that repair added is sized on an estimate, and its routed wire can
# end over the slew limit (seen at the top: an inverter resized down to
# drive a new buffer 330 um away, 1.18 ns). Repair runs again on the
# extracted wires, with its margins, until it changes no cell or four
# rounds have passed.
for {set round 2} {$round <= 5} {incr round} {
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin {*}[tool_options repair_design]
  # Setup repair and routing can add or move cells on test_mode's tree, and
  # a resized clock buffer's nets are routed again, which can lengthen them
  # (a gated leaf net of the top went from 0.16 to 0.30 ns in release-7)
  grow_test_mode_tree
  grow_clock_trees
  # The clocks are balanced again on each new extraction, and hold that the
  # balance leaves short is repaired, for two rounds. Later rounds only
  # repair slew, so that the last routing changes no clock.
  set changed 0
  set balance_rounds [expr {[info exists eco_balance_rounds] ? $eco_balance_rounds : 3}]
  if {$round <= $balance_rounds} {
    if {$gate_balance} { incr changed [balance_gate_clocks 9_eco_round$round] }
    incr changed [balance_block_clocks 9_eco_round$round]
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *FILLER* $name]} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { incr changed }
  }
  if {!$changed} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    puts "eco: round $round of repair on the extracted wires changes nothing"
    break
  }
  puts "eco: round $round of repair on the extracted wires changes $changed cells"
  reroute_changes $before $::balance_touched 9_eco_round$round
  set ::balance_touched [dict create]
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_layout $build/9_eco_after.spef
}
report_stage_timing 9_eco_with_margins
foreach mode {func shift} {
  set_mode $mode
  if {[dict size $port_registers]} {
    set_clock_uncertainty -hold $hold_uncertainty [dict values $port_registers]
  }
}
set_block_port_hold 0.0
report_stage_timing 9_eco
report_port_paths 9_eco_ports_after
report_clock_gates 9_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_eco_electrical.rpt
save_stage 9_eco
