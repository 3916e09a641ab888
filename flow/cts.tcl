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
foreach inst [sram_insts] {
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
#
# The tree builder makes its upper levels of inverters, so where the lead
# is larger than the last buffered levels can give, the level's settings
# let inverted nets serve too (sram_tap_inverted). Such a tap feeds the
# SRAM through an inverter in place of the buffer.
proc clock_inversions {net} {
  set count 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return $count }
    set source ""
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      if {[string match sg13g2_inv* [[[$term getInst] getMaster] getName]]} { incr count }
      foreach input [[$term getInst] getITerms] {
        if {[lsearch {A CLK} [[$input getMTerm] getName]] >= 0 && [$input getNet] ne "NULL"} {
          set source [$input getNet]
        }
      }
    }
    if {$source eq ""} { return $count }
    set net $source
  }
  return $count
}

set tap_pattern {^sg13g2_buf_(4|8|16)$}
if {[info exists sram_tap_inverted] && $sram_tap_inverted} { set tap_pattern {^sg13g2_(buf|inv)_(4|8|16)$} }
set taps {}
foreach inst [$block getInsts] {
  set net [driven_net $inst]
  if {$net eq "" || [$net getSigType] ne "CLOCK"} continue
  if {![regexp $tap_pattern [[$inst getMaster] getName]]} continue
  set arrival [pin_arrival [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
  if {$arrival eq ""} continue
  set inverted [expr {$tap_pattern ne {^sg13g2_buf_(4|8|16)$} ? [clock_inversions $net] % 2 : 0}]
  lappend taps [list $net $arrival {*}[$inst getLocation] [clock_root $net] $inverted]
}

# The SRAM's clock drivers. Beside its pins: one buffer, or an inverter on
# an inverted tap. Beside the tap: that driver on the long wire, and a
# buffer beside the pins (sram_pin_buffer) for their slew.
proc sram_drivers {name master net place pin_x pin_y} {
  global at_tap sram_pin_buffer
  if {!$at_tap} { return [sram_clock_driver $name $master $net {*}$place] }
  set block [ord::get_db_block]
  set long_net [$block findNet ${name}_long]
  if {$long_net eq "NULL"} {
    set long_net [odb::dbNet_create $block ${name}_long]
    $long_net setSigType CLOCK
  }
  set repeater [sram_clock_driver ${name}_pin $sram_pin_buffer $net $pin_x $pin_y]
  [$repeater findITerm A] connect $long_net
  return [sram_clock_driver $name $master $long_net {*}$place]
}

# The SRAM's clock driver: a buffer, or an inverter on an inverted tap
proc sram_clock_driver {name master net x y} {
  set block [ord::get_db_block]
  set old [$block findInst $name]
  if {$old ne "NULL"} { odb::dbInst_destroy $old }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { $term connect $net }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

set target [expr {$register_latency - $sram_clock_lead}]
# A driver beside the SRAM pins leaves the long wire to the tap, whose
# slew limits how far away a tap may be. Beside the tap, a strong driver
# takes the long wire instead (sram_driver_at_tap).
set at_tap [expr {[info exists sram_driver_at_tap] && $sram_driver_at_tap}]
set lead_from_capture [expr {[info exists sram_lead_from_capture] && $sram_lead_from_capture}]
# Drivers tried on each tap, buffers named; an inverted tap takes the
# inverter of the same strength
set driver_masters [expr {[info exists sram_clock_buffers] ? $sram_clock_buffers : [list $sram_clock_buffer]}]
foreach name [lsort [dict keys $sram_clock_pins]] {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set buffer_name "sram_clkbuf_[string map {. _ / _ [ _ ] _ \\ {}} $name]"
  set net [odb::dbNet_create $block ${buffer_name}_net]
  $net setSigType CLOCK
  foreach pin {A_CLK B_CLK} { [$inst findITerm $pin] connect $net }

  # Into the channel in front of the pins
  set macro_box [$inst getBBox]
  set outward [expr {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2 ? 1 : -1}]
  set driver_y [expr {$pin_y + $outward * 2 * $dbu}]

  # The lead counts from the mean of all registers, or from the registers
  # that capture this SRAM's read data (sram_lead_from_capture)
  set target [expr {$register_latency - $sram_clock_lead}]
  if {$lead_from_capture} {
    set capture_clocks {}
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/B_DOUT*]] -filter "direction == input"] {
      lappend capture_clocks {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "name == CLK"]
    }
    set arrivals [lmap pin $capture_clocks {pin_arrival $pin}]
    if {![llength $arrivals] || [lsearch $arrivals ""] >= 0} { error "clock tree: the read data of $name reaches no clocked register" }
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_lead}]
    puts [format "clock tree: %s read by %d registers at %.3f ns, aimed at %.3f ns" $name [llength $arrivals] \
      [expr {$target + $sram_clock_lead}] $target]
  }

  # Taps by how near their arrival, with the buffer and the wire, comes to the target
  set sram_clock [clock_root [$block findNet [dict get $sram_clock_pins $name A_CLK]]]
  set ranked {}
  foreach tap $taps {
    lassign $tap tap_net arrival x y root inverted
    if {$root ne $sram_clock} continue
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend ranked [list [expr {abs($arrival + $sram_buffer_delay + $distance * $clock_wire_delay - $target)}] $tap_net $inverted $x $y]
  }
  set best ""
  set trials {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_tries - 1}]] {
    foreach driver $driver_masters { lappend trials [list {*}$candidate $driver] }
  }
  foreach trial $trials {
    lassign $trial estimate tap_net inverted tap_x tap_y driver
    if {[llength [$tap_net getITerms]] > $cts_cluster_size} continue
    set master [expr {$inverted ? [string map {_buf_ _inv_} $driver] : $driver}]
    set place [expr {$at_tap ? [list $tap_x $tap_y] : [list $pin_x $driver_y]}]
    set buffer [sram_drivers $buffer_name $master $net $place $pin_x $driver_y]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [get_pins $name/A_CLK]] - $target)}]
    # A tap whose net the new load slows past the clock limit is kept only if no other serves
    set slow [expr {[get_property [get_pins $buffer_name/A] slew_max] > $sram_tap_slew}]
    # A driver that the repair after routing would have to size up, for
    # the slew at the SRAM's pins, would move the lead there
    if {[info exists sram_pin_slew]} {
      foreach pin [concat [get_pins $name/A_CLK] [get_pins -quiet ${buffer_name}_pin/A]] {
        if {[get_property $pin slew_max] > $sram_pin_slew} { set slow 1 }
      }
    }
    puts [format "clock tree: %s tried on %s through %s, %.3f ns off the lead%s" $name [$tap_net getName] $master $error \
      [expr {$slow ? ", slew over the tap limit" : ""}]]
    if {$best eq "" || $slow < [lindex $best 2] || ($slow == [lindex $best 2] && $error < [lindex $best 0])} {
      set best [list $error $tap_net $slow $master $place]
    }
    if {!$slow && $error <= $sram_lead_tolerance} break
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} { error "clock tree: no tap with a load to spare for $name" }
  lassign $best error tap_net slow master place
  set buffer [sram_drivers $buffer_name $master $net $place $pin_x $driver_y]
  [$buffer findITerm A] connect $tap_net
  puts [format "clock tree: %s fed from %s through %s, %.3f ns off the lead" $name [$tap_net getName] $master $error]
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
