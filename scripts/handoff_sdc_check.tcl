# Worst slack through every port under one SDC at one corner

set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }

# The project's SDC counts its budgets from the built tree
set ::clock_tree_built 1
set table [open $::env(TABLE) w]
if {[catch {with_output_to_variable said { read_sdc $::env(SDC) }} message]} {
  puts $table "fault reading $::env(SDC) stopped: [string map {\n { }} $message]"
  close $table
  exit 1
}
set_propagated_clock [all_clocks]
foreach line [split $said "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} { puts $table "said $line" }
}

# Worst setup and hold slack from each input and to each output
proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return none }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    puts $table "port $name clock"
    continue
  }
  set direction [get_property $port direction]
  set where [expr {$direction eq "input" ? "-from" : "-to"}]
  set held [expr {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}}]
  puts $table "port $name $direction [worst max $where $port] [worst min $where $port] [expr {$held ? {held} : {free}}]"
}
close $table
