# Flat netlist of the hand-off: links alone, and both levels' SPEF annotate it

set_thread_count $::env(THREADS)
set faults {}
proc note {text} { puts "handoff netlist: $text" }

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
  puts "FAIL: $::env(NETLIST) does not link: $message"
  exit 1
}

# Every leaf is a library cell, and each partition is a module of the file
set leaves 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {![llength [get_lib_cells -quiet [get_property $cell ref_name]]]} { lappend unlinked [get_full_name $cell] }
}
if {[llength $unlinked]} {
  lappend faults "[llength $unlinked] cells have no library cell, e.g. [join [lrange $unlinked 0 4] {, }]"
}
note "$leaves leaf cells, [llength $unlinked] without a library cell"

lassign [split $::env(BLOCK) =] block_master block_count
set blocks [get_cells -quiet -filter "ref_name==$block_master" *]
foreach block $blocks {
  if {![get_property $block is_hierarchical]} { lappend faults "[get_full_name $block] is a library cell, not a module" }
}
if {[llength $blocks] != $block_count} {
  lappend faults "[llength $blocks] instances of $block_master, not $block_count"
}
note "[llength $blocks] instances of module $block_master: [join [lmap block $blocks {get_full_name $block}] {, }]"

# The top's SPEF, then the partition's on every instance
read_spef $::env(SPEF)
foreach block $blocks { read_spef -path [get_full_name $block] $::env(BLOCK_SPEF) }
note "parasitics $::env(SPEF), and $::env(BLOCK_SPEF) on each instance of $block_master"

# A driver counts as unannotated only where its net has a load. Unused
# macro outputs have no net and buffers left without a load have no wire,
# so a SPEF leaves both out.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set counted {none "" partial ""}
set missing {}
set unloaded {}
set unconnected {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    dict set counted $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} {
    lappend faults "unexpected line in the annotation report: $name"
    continue
  }
  if {$section eq "partial"} {
    lappend missing "$name (partly)"
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} {
    lappend faults "the annotation report names $name, which is neither pin nor port"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    lappend unconnected $name
    continue
  }
  if {![llength [get_pins -quiet -of_objects $net -filter "direction==input"]] &&
      ![llength [get_ports -quiet -of_objects $net -filter "direction==output"]]} {
    lappend unloaded $name
    continue
  }
  lappend missing $name
}
foreach section {none partial} {
  if {[dict get $counted $section] eq ""} { lappend faults "the annotation report has no count of [expr {$section eq {none} ? {unannotated} : {partially unannotated}}] drivers" }
}
if {[llength $missing]} {
  lappend faults "[llength $missing] nets with a load lack parasitics, e.g. [join [lrange $missing 0 4] {, }]"
}
note "[llength [get_nets -hierarchical *]] nets, [llength $missing] with a load unannotated"
proc examples {names} {
  set masters {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    dict incr masters [expr {[llength $pin] ? [get_property [get_cells -of_objects $pin] ref_name] : "port"}]
  }
  if {![dict size $masters]} { return "" }
  return " ([join [lmap {master count} $masters {list $count on $master}] {, }])"
}
note "left out of the SPEF: [llength $unconnected] outputs without a net[examples $unconnected]"
note "left out of the SPEF: [llength $unloaded] drivers of a net without a load[examples $unloaded]"

foreach fault $faults { puts "FAIL: $fault" }
note [expr {[llength $faults] ? "FAIL" : "PASS"}]
if {[llength $faults]} { exit 1 }
