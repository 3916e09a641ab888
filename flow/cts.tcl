# Clock tree, early SRAM clocks, then setup and hold repair in both modes at
# the slow and fast corners

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/5_place.odb
read_modes
define_scenes
set_wire_values
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The SRAM clock pins leave the clock net until the register tree stands,
# because they are clocked from a tap of their own further up the tree
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach name {A_CLK B_CLK} {
    set pin [$inst findITerm $name]
    dict set sram_clock_pins [$inst getName] $name [[$pin getNet] getName]
    $pin disconnect
  }
}

# Register tree
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[tool_options clock_tree_synthesis]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_latency [mean_clock_arrival clk func_slow]
puts [format "clock tree: mean register latency %.3f ns at the slow corner" $register_latency]

# Port that a net of the tree comes from, back through its buffers and
# the clock pins of its gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set source ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      foreach input [[$term getInst] getITerms] {
        if {[lsearch {A CLK} [[$input getMTerm] getName]] >= 0 && [$input getNet] ne "NULL"} {
          set source [$input getNet]
        }
      }
    }
    if {$source eq ""} { return "" }
    set net $source
  }
  return ""
}

# Each SRAM gets one buffer beside its clock pins, fed from a net of the
# tree. A weak tap slows down under the new load, so only strong buffers
# serve, and only those with a load to spare under the fanout limit. Taps
# are tried in turn until the lead comes within tolerance. A tap must come
# from the SRAM's own clock port, because a ring_clk net can otherwise
# arrive closest to the target and win.
set taps {}
foreach inst [$block getInsts] {
  set net [driven_net $inst]
  if {$net eq "" || [$net getSigType] ne "CLOCK"} continue
  if {![regexp {^sg13g2_buf_(4|8|16)$} [[$inst getMaster] getName]]} continue
  set arrival [pin_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  if {$arrival eq ""} continue
  lappend taps [list $net $arrival {*}[$inst getLocation] [clock_root $net]]
}

set target [expr {$register_latency - $sram_clock_lead}]
foreach name [lsort [dict keys $sram_clock_pins]] {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set buffer_name "sram_clkbuf_[string map {. _ / _ [ _ ] _ \\ {}} $name]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] $buffer_name]
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] connect $net }

  # Into the channel in front of the pins
  set macro_box [$inst getBBox]
  set outward [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth] / 2}] [expr {$pin_y + $outward * 2 * $dbu}]
  $buffer setPlacementStatus PLACED

  # Taps by how near their arrival, with the buffer and the wire, comes to the target
  set sram_clock [clock_root [$block findNet [dict get $sram_clock_pins $name A_CLK]]]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net arrival x y root
    if {$root ne $sram_clock} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + $sram_buffer_delay + $distance * $clock_wire_delay - $target)}] $tap_net]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_tries - 1}]] {
    set tap_net [lindex $candidate 1]
    if {[llength [$tap_net getITerms]] > $cts_cluster_size} continue
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [get_pins $name/A_CLK]] - $target)}]
    # A tap whose net the new load slows past the clock limit is kept only if no other serves
    set slow [expr {[get_property [get_pins $buffer_name/A] slew_max] > $sram_tap_slew}]
    if {$best eq "" || $slow < [lindex $best 2] || ($slow == [lindex $best 2] && $error < [lindex $best 0])} {
      set best [list $error $tap_net $slow]
    }
    if {!$slow && $error <= $sram_lead_tolerance} break
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} { error "clock tree: no tap with a load to spare for $name" }
  lassign $best error tap_net
  [$buffer findITerm A] connect $tap_net
  puts [format "clock tree: %s fed from %s, %.3f ns off the lead" $name [$tap_net getName] $error]
}
global_connect
estimate_parasitics -placement

# Hardened blocks' registers to the level's own, on the placement estimate.
# The post-route repair stage trims what routing changes.
balance_block_clocks 6_cts
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree
read_modes
set_propagated_clock [all_clocks]
set_sram_hold_margin
estimate_parasitics -placement
report_stage_timing 6_cts_tree

# Slew, load and fanout, the scan enable's buffer tree among them
repair_design {*}[tool_options repair_design]

# Setup, then hold
estimate_parasitics -placement
set_gate_enable_margins 1
repair_timing -setup -setup_margin $setup_margin
set_gate_enable_margins 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The spare flops are sinks of the tree now, and stay as they are from here on
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_c*_flop_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  $inst setPlacementStatus FIRM
  incr spare_flops
}
puts "clock tree: $spare_flops spare flops kept and fixed"

# Clock tree and timing at both corners
estimate_parasitics -placement
report_stage_timing 6_cts
report_clock_tree 6_cts
report_clock_gates 6_cts
report_checks -path_delay max -scenes func_slow -group_path_count 10 -format full_clock_expanded > $build/reports/6_cts_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -format full_clock_expanded > $build/reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_cts_electrical.rpt
report_design_area

save_stage 6_cts
