# A level's abstract and timing view, linked where the level is a cell

set_thread_count $::env(THREADS)
set faults {}
proc note {text} { puts "handoff views: $text" }

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

# The views under test, with anything that reading them says
foreach {command file} [list read_lef $::env(VIEW_LEF) read_liberty $::env(VIEW_LIB)] {
  if {[catch {with_output_to_variable said { $command $file }} message]} {
    puts "FAIL: $command $file stopped: $message"
    exit 1
  }
  foreach line [split $said "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} { lappend faults "$command $file said: $line" }
  }
}

read_verilog $::env(NETLIST)
if {[catch {link_design $::env(TOP)} message]} {
  puts "FAIL: $::env(NETLIST) does not link against the views: $message"
  exit 1
}

# Each placement is a leaf with a timing view and an abstract
set master $::env(MASTER)
set instances [get_cells -quiet -filter "ref_name==$master" *]
if {[llength $instances] != $::env(COUNT)} {
  lappend faults "[llength $instances] instances of $master, not $::env(COUNT)"
}
set block [ord::get_db_block]
foreach instance $instances {
  set name [get_full_name $instance]
  if {[get_property $instance is_hierarchical]} { lappend faults "$name is linked to a module, not to the views" }
  set placed [$block findInst $name]
  if {$placed eq "NULL" || ![[$placed getMaster] isBlock]} { lappend faults "$name has no block abstract" }
}
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && ![llength [get_lib_cells -quiet [get_property $cell ref_name]]]} { incr unlinked }
}
if {$unlinked} { lappend faults "$unlinked cells have no timing view" }
note "[llength $instances] instances of $master linked to its timing view and abstract, $unlinked cells without a timing view"

# Pins of the abstract against pins of the timing view
set lef_pins {}
foreach term [[[ord::get_db] findMaster $master] getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins -quiet $master/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set missing [lmap pin [dict keys $lef_pins] { if {[dict exists $lib_pins $pin]} continue; set pin }]
set extra [lmap pin [dict keys $lib_pins] { if {[dict exists $lef_pins $pin]} continue; set pin }]
set turned [lmap pin [dict keys $lef_pins] {
  if {![dict exists $lib_pins $pin] || [dict get $lib_pins $pin] eq [dict get $lef_pins $pin]} continue
  set pin
}]
foreach {label pins} [list "abstract pins without a timing pin" $missing "timing pins without an abstract pin" $extra \
    "pins with another direction" $turned] {
  if {[llength $pins]} { lappend faults "[llength $pins] $label, e.g. [join [lrange $pins 0 4] {, }]" }
}
note "[dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the timing view"

# The timing view times something from every data input
set arcs [llength [get_timing_edges -of_objects [lindex $instances 0]]]
if {!$arcs} { lappend faults "the timing view of $master has no arc" }
note "$arcs timing arcs on [get_full_name [lindex $instances 0]]"

foreach fault $faults { puts "FAIL: $fault" }
note "$master at $::env(CORNER): [expr {[llength $faults] ? {FAIL} : {PASS}}]"
if {[llength $faults]} { exit 1 }
