# SRAM read path, clock lead and input timing of one routed level at one corner

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set table [open $::env(TABLE) w]
puts $table "# read path of $::env(LEVEL) at the $::env(CORNER) corner, SPEF $::env(SPEF)"
puts $table [join {macro master clock_arrival capture_mean captures read_setup read_hold lead
  input_setup input_hold timed tied untimed} " "]

# Net of a pin, empty where the pin is open
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "NULL"} { return "" }
  return $net
}

# Drivers without parasitics. Tie cells and drivers of no load may lack them.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set missing 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} continue
  set driver [get_pins -quiet $name]
  if {$section eq "none" && [llength $driver]} {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    set net [pin_net $driver]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} continue
  }
  incr missing
  if {$missing <= 5} { puts "unannotated driver $name" }
}
if {$section eq ""} {
  puts "FAIL: the parasitic annotation report was not read"
  exit 1
}
if {$missing} {
  puts "FAIL: $missing drivers lack parasitics"
  exit 1
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc figure {value} {
  if {$value eq ""} { return - }
  return [format %.3f $value]
}

# Data, address and enable pins of both ports
set input_pattern {^[AB]_(ADDR|DIN|BM|MEN|WEN|REN)(\[\d+\])?$}

set macros 0
foreach master $::env(SRAMS) {
  foreach macro [get_cells -quiet -filter "ref_name == $master" *] {
    incr macros
    set name [get_full_name $macro]

    # Read port: clock to data out and the registers that capture it
    set clock_pin [get_pins -of_objects $macro -filter "name == B_CLK"]
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    set read_pins [get_pins -of_objects $macro -filter "name =~ B_DOUT*"]
    set read_setup [worst_slack [find_timing_paths -through $read_pins -path_delay max -group_path_count 1 -sort_by_slack]]
    set read_hold [worst_slack [find_timing_paths -through $read_pins -path_delay min -group_path_count 1 -sort_by_slack]]

    set arrivals {}
    foreach register [get_cells -quiet -of_objects [get_fanout -from $read_pins -endpoints_only -flat]] {
      foreach pin [get_pins -of_objects $register -filter "is_register_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF"} { lappend arrivals $arrival }
      }
    }
    set capture_mean ""
    set lead ""
    if {[llength $arrivals] && $clock_arrival ne "" && $clock_arrival ne "INF"} {
      set capture_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set lead [expr {$capture_mean - $clock_arrival}]
    }

    # Input pins: each is either tied or timed both ways
    set setup_slacks {}
    set hold_slacks {}
    set timed 0
    set tied 0
    set untimed {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      if {![regexp $input_pattern $pin_name]} continue
      set net [pin_net $pin]
      set drivers [expr {$net ne "" ? [get_pins -quiet -of_objects $net -filter "direction == output"] : {}}]
      if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        incr tied
        continue
      }
      set setup [worst_slack [find_timing_paths -to $pin -path_delay max -group_path_count 1]]
      set hold [worst_slack [find_timing_paths -to $pin -path_delay min -group_path_count 1]]
      if {$setup eq "" || $hold eq ""} {
        lappend untimed $pin_name
        continue
      }
      incr timed
      lappend setup_slacks $setup
      lappend hold_slacks $hold
    }
    if {[llength $untimed]} { puts "$name: untimed inputs [join [lrange $untimed 0 7] { }]" }
    set input_setup [expr {[llength $setup_slacks] ? [tcl::mathfunc::min {*}$setup_slacks] : ""}]
    set input_hold [expr {[llength $hold_slacks] ? [tcl::mathfunc::min {*}$hold_slacks] : ""}]

    set row [list $name $master [figure $clock_arrival] [figure $capture_mean] [llength $arrivals] \
      [figure $read_setup] [figure $read_hold] [figure $lead] [figure $input_setup] [figure $input_hold] \
      $timed $tied [llength $untimed]]
    puts $table [join $row " "]
    puts [join $row " "]
  }
}
close $table
puts "read path of $::env(LEVEL) at the $::env(CORNER) corner: $macros macros"
