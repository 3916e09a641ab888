# Routing again where a repair's incremental route leaves violations.
#
# Under the top's FIFO macros the routed wires already fill more than the
# global router's capacity, so nets that a repair stage changes there may
# find no room among the wires that stay. Every net with wire within
# 10 um of a violation is then routed again together with them, as the
# detailed route stage routes the whole layout, for up to three passes.
# Spare and revision nets keep their wires. The global route of these nets
# ends over capacity in that strip, as the first one does, and the
# detailed router then finds their way.

# Violation boxes of a detailed route's report, in database units
proc drc_boxes {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set boxes {}
  foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
    error "reroute: $report has violations without a box"
  }
  return $boxes
}

proc reroute_violations {report} {

  set block [ord::get_db_block]
  set margin [expr {round(10.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set spare_nets [dict create]
  foreach pin [spare_access_pins] {
    lassign $pin term net boxes
    if {$net ne ""} { dict set spare_nets [$net getName] 1 }
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set boxes [drc_boxes $report]
    if {![llength $boxes]} return

    set ripped 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $spare_nets [$net getName]]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set box [$wire getBBox]
      foreach violation $boxes {
        lassign $violation x1 y1 x2 y2
        if {[$box xMin] < $x2 + $margin && [$box xMax] > $x1 - $margin
            && [$box yMin] < $y2 + $margin && [$box yMax] > $y1 - $margin} {
          odb::dbWire_destroy $wire
          incr ripped
          break
        }
      }
    }
    puts "reroute: [llength $boxes] violations, $ripped nets near them routed again (pass $pass)"

    set report [file rootname $report]_pass$pass.rpt
    global_route -allow_congestion -congestion_report_file [file rootname $report]_congestion.rpt
    spare_access_keep_out {}
    detailed_route -output_drc $report -verbose 1
    spare_access_clear
  }
  puts "reroute: [llength [drc_boxes $report]] violations are left after three passes"
}
