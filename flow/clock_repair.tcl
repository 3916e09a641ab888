# Clock tree drivers resized, and repeaters on trunk wires, for the clock
# path slew limit after routing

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

# The tree builder aims its slew limit at the register pins alone, so a
# trunk net can end over the constraints' clock path limit. Its buffers and
# inverters are resized here, ahead of the clock balance, which then
# measures the tree as it stays.
proc grow_clock_trees {target} {
  global clock_repeat_slew
  set block [ord::get_db_block]
  set clock_drivers {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    if {$net ne "" && [$net getSigType] eq "CLOCK"} { lappend clock_drivers $inst }
  }
  set resized [grow_drivers $clock_drivers $target sg13g2_buf_16]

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
set ::grown_fixed {}
