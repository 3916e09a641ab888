# Clock arrival from the top's clk port to each partition's registers and to
# the top's gated register groups, on the flat netlists at one corner

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
foreach {master spef} $::env(BLOCK_SPEFS) {
  foreach instance [get_cells -filter "ref_name==$master" *] {
    read_spef -path [get_full_name $instance] $spef
  }
}

set report [open $::env(REPORT) w]
proc note {text} {
  global report
  puts $report $text
  puts $text
}

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late eq "INF"} { error "no clock arrival at [get_full_name $pin]" }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc leaf_driver {net} {
  lindex [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"] 0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Register clock pins of clk by owner: the top itself or a partition
set owners {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set name [get_full_name $pin]
  set owner top
  if {[regexp {^(u_channel\d)/} $name -> instance]} { set owner $instance }
  dict lappend owners $owner [lindex [arrival $pin] 2]
}
set top_mean [mean [dict get $owners top]]
set all {}
dict for {owner times} $owners { lappend all {*}$times }
note "design $::env(TOP), corner $::env(CORNER), parasitics $::env(SPEF)"
note [format "top's own registers: %d, mean %.3f ns, %.3f to %.3f ns" [llength [dict get $owners top]] $top_mean \
  [tcl::mathfunc::min {*}[dict get $owners top]] [tcl::mathfunc::max {*}[dict get $owners top]]]
note [format "all clk registers: %d, %.3f to %.3f ns, spread %.3f ns" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# Each partition: the chain of buffers in front of its clk pin, the arrival
# at its first leaf pins inside, and its registers' mean against the top's
note ""
note [format "%-11s %8s %8s %8s %9s %9s %9s" instance "pin ns" early late "internal" "regs ns" "offset"]
set chains {}
foreach instance [lsort [lsearch -all -inline [dict keys $owners] u_channel*]] {
  set driver [leaf_driver [get_nets -of_objects [get_pins $instance/clk]]]
  set loads [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"]
  if {![llength $loads] || $driver eq ""} { error "$instance/clk: no driver or no leaf load inside" }
  set times [lmap pin $loads { arrival $pin }]
  set early [mean [lmap time $times { lindex $time 0 }]]
  set late [mean [lmap time $times { lindex $time 1 }]]
  set middle [expr {($early + $late) / 2.0}]
  set registers [mean [dict get $owners $instance]]
  note [format "%-11s %8.3f %8.3f %8.3f %9.3f %9.3f %+9.3f" $instance $middle $early $late \
    [expr {$registers - $middle}] $registers [expr {$registers - $top_mean}]]

  # Back up the tree from the pin to the port
  set chain {}
  set pin $driver
  for {set depth 0} {$depth < 40} {incr depth} {
    set cell [get_cells -of_objects $pin]
    lassign [arrival $pin] early late middle
    lappend chain [format "%s (%s) %.3f" [get_full_name $cell] [get_property $cell ref_name] $middle]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set input [lsearch -all -inline -not -regexp [lmap in $input {get_full_name $in}] {/(GATE|SCE)$}]
    if {![llength $input]} break
    set pin [leaf_driver [get_nets -of_objects [get_pins [lindex $input 0]]]]
    if {$pin eq ""} break
  }
  dict set chains $instance $chain
}
note ""
dict for {instance chain} $chains {
  note "$instance/clk from:"
  foreach step $chain { note "  $step" }
}

# The top's registers by the clock gate in front of them, against the top's mean
note ""
note [format "%-58s %6s %9s %9s %9s %9s %9s" "top register group (gate)" regs "gate ns" "min ns" "mean ns" "max ns" "offset"]
set groups {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^u_channel\d/} $name] || [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -of_objects $pin]
  set gate ungated
  foreach depth {1 2 3 4 5 6 7 8} {
    set driver [leaf_driver $net]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {[string match *lgcp* [get_property $cell ref_name]]} {
      set gate [get_full_name $cell]
      break
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    if {$input eq ""} break
    set net [get_nets -of_objects $input]
  }
  dict lappend groups $gate [lindex [arrival $pin] 2]
}
set rows {}
dict for {gate times} $groups {
  set gate_time ""
  if {$gate ne "ungated"} {
    set gate_time [format "%.3f" [lindex [arrival [get_pins $gate/CLK]] 2]]
  }
  lappend rows [list $gate [llength $times] $gate_time [mean $times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row gate count gate_time group_mean group_max group_min
  note [format "%-58s %6d %9s %9.3f %9.3f %9.3f %+9.3f" $gate $count $gate_time $group_min $group_mean $group_max [expr {$group_mean - $top_mean}]]
}
close $report
