# Clock network slew of one level, one mode at one corner

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)

if {$::env(TREE) eq "1"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} { read_spef $::env(SPEF) }

# Limits by clock name, * for every clock
set limits [dict create {*}$::env(LIMITS)]
proc limit_of {clocks} {
  global limits
  set found ""
  foreach clock $clocks {
    foreach key [list $clock *] {
      if {[dict exists $limits $key]} {
        set value [dict get $limits $key]
        if {$found eq "" || $value < $found} { set found $value }
      }
    }
  }
  return $found
}

# Every pin that a clock reaches as a clock: ports, buffers, inverters,
# gates, muxes, and the clock pins of registers and macros
set pins 0
set over 0
set worst ""
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set limit [limit_of [lmap clock $clocks { get_name $clock }]]
  if {$limit eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
  incr pins
  if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin] $limit] }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} { puts [format "OVER %s slew %.3f ns, limit %.3f ns" [get_full_name $pin] $slew $limit] }
  }
}
if {$pins == 0} {
  puts "FAIL: no clock network pin has a limit"
  exit 1
}
puts [format "clock slew %s %s %s: %d pins, %d over the limit, worst %.3f ns at %s (limit %.3f ns)" \
  $::env(TOP) $::env(MODE) $::env(CORNER) $pins $over {*}$worst]
if {$over} { exit 1 }
