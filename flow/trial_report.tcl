# Slack of the paths that decide a floorplan, on a globally routed stage
# (STAGE), at the slow corner in func mode

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/$::env(STAGE).odb
read_timing_behind_tree
estimate_parasitics -global_routing

proc worst_setup {args} {
  with_output_to_variable text {report_checks -path_delay max -scenes func_slow -format end -digits 3 {*}$args}
  set worst ""
  foreach {- slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no path for report_checks $args" }
  return $worst
}

proc registers {pattern} {
  get_cells -quiet -filter "is_sequential == true" $pattern
}

set classes [list all {}]
set sram_cells [sram_cells]
if {$design_top eq "rudp_channel"} {
  lappend classes "window loop" [list -from [registers u_window.*] -to [registers u_window.*]]
  lappend classes "SRAM read capture" [list -from $sram_cells]
  lappend classes "mac_ready" [list -from [get_ports mac_ready]]
  lappend classes "MAC outputs" [list -to [get_ports {mac_valid mac_data[*] mac_last}]]
} else {
  lappend classes "intake" [list -to [registers u_intake.*]]
  lappend classes "intake SRAM read capture" [list -from $sram_cells]
  lappend classes "distributor" [list -to [registers u_distributor.*]]
  lappend classes "acknowledgment receiver" [list -to [registers u_ack_receiver.*]]
  lappend classes "stations" [list -to [registers u_*_station*]]
  lappend classes "ring node" [list -to [registers u_ring_node.*]]
}

set lines [list [format "%-26s %9s" paths "setup ns"]]
foreach {name options} $classes {
  lappend lines [format "%-26s %9.3f" $name [worst_setup {*}$options]]
}
set file [open $build/reports/$::env(STAGE)_trial.rpt w]
puts $file [join $lines \n]
close $file
puts "trial slack at $::env(STAGE), func, slow:\n[join $lines \n]"
