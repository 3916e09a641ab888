# Transition on scan_en's buffer tree of one level, in scan shift at one corner

set_thread_count $::env(THREADS)
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A case without wires says none
if {$::env(SPEF) eq ""} { error "no parasitics given" }
if {$::env(SPEF) ne "none"} { read_spef $::env(SPEF) }

# The tree by its nets: every buffer or inverter that the port reaches
# through buffers and inverters alone belongs to it
set port [get_ports $::env(PORT)]
set front [get_nets -of_objects $port]
set nets {}
set buffers 0
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      # Into a hierarchical instance by the net of the same name inside it
      if {[get_property $pin is_hierarchical]} {
        lappend next {*}[get_nets -quiet [get_full_name $pin]]
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp $::env(TREE_CELLS) [get_property $cell ref_name]]} continue
      incr buffers
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend next {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  set front $next
}

# Worst transition over every load pin of the tree's nets
set pins 0
set worst ""
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == false"] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { error "no slew at [get_full_name $pin]" }
    incr pins
    if {$worst eq "" || $slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
}
if {$pins == 0} {
  puts "FAIL: $::env(PORT) reaches no pin"
  exit 1
}
puts [format "scan_en slew %s %s %s: %d buffers, %d pins, worst %.3f ns at %s, limit %.3f ns" \
  $::env(TOP) $::env(MODE) $::env(CORNER) $buffers $pins {*}$worst $::env(LIMIT)]
if {[lindex $worst 0] > $::env(LIMIT)} {
  puts [format "OVER %s slew %.3f ns, limit %.3f ns" [lindex $worst 1] [lindex $worst 0] $::env(LIMIT)]
  exit 1
}
