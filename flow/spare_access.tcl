# Spare and revision pins kept free of other nets' Metal2 during routing

set spare_access_layer Metal2
set spare_access_obstructions {}

proc spare_access_cell {inst} {
  global revision_unit
  set name [$inst getName]
  if {[regexp {^spare_c\d\d_} $name]} { return 1 }
  return [expr {[info exists revision_unit] && [string first "$revision_unit." $name] == 0}]
}

# Metal1 shapes of a cell's pin where the cell stands
proc spare_access_pin_boxes {term} {
  set inst [$term getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] origin_x origin_y
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$term getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0 { lappend corners $x $y }
          R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
          MY { lappend corners [expr {$width - $x}] $y }
          MX { lappend corners $x [expr {$height - $y}] }
          R90 { lappend corners [expr {$height - $y}] $x }
          R270 { lappend corners $y [expr {$width - $x}] }
          MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
          MXR90 { lappend corners $y $x }
        }
      }
      lassign $corners x1 y1 x2 y2
      lappend boxes [list [expr {$origin_x + min($x1, $x2)}] [expr {$origin_y + min($y1, $y2)}] \
        [expr {$origin_x + max($x1, $x2)}] [expr {$origin_y + max($y1, $y2)}]]
    }
  }
  return $boxes
}

# Signal pins of the spare and revision cells, as {term net boxes}, the net
# empty where the pin is open
proc spare_access_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![spare_access_cell $inst]} continue
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      lappend pins [list $term [expr {$net eq "NULL" ? "" : $net}] [spare_access_pin_boxes $term]]
    }
  }
  return $pins
}

# Metal2 shapes of a net's routed wire, vias' pads included
proc spare_access_net_shapes {net} {
  global spare_access_layer
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $spare_access_layer} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq $spare_access_layer} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

# Parts of the boxes outside one cut
proc spare_access_subtract {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set left {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} {
      lappend left $box
      continue
    }
    if {$cy1 > $y1} { lappend left [list $x1 $y1 $x2 $cy1] }
    if {$cy2 < $y2} { lappend left [list $x1 $cy2 $x2 $y2] }
    set low [expr {max($y1, $cy1)}]
    set high [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} { lappend left [list $x1 $low $cx1 $high] }
    if {$cx2 < $x2} { lappend left [list $cx2 $low $x2 $high] }
  }
  return $left
}

# Obstructions on Metal2 over every spare and revision pin whose net is not
# among the nets given. A pin keeps a gap of the wide-metal spacing around
# the wiring that its own net already has there, so that wiring stays legal
# and the router can still use it.
proc spare_access_keep_out {free_nets} {
  global spare_access_layer spare_access_obstructions
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $spare_access_layer]
  set gap [expr {round(0.24 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set free [dict create]
  foreach net $free_nets { dict set free [$net getName] 1 }
  set own [dict create]
  set pins 0
  foreach pin [spare_access_pins] {
    lassign $pin term net boxes
    if {$net ne "" && [dict exists $free [$net getName]]} continue
    set cuts {}
    if {$net ne ""} {
      if {![dict exists $own [$net getName]]} { dict set own [$net getName] [spare_access_net_shapes $net] }
      set cuts [dict get $own [$net getName]]
    }
    foreach cut $cuts {
      lassign $cut x1 y1 x2 y2
      set boxes [spare_access_subtract $boxes [list [expr {$x1 - $gap}] [expr {$y1 - $gap}] \
        [expr {$x2 + $gap}] [expr {$y2 + $gap}]]]
    }
    foreach box $boxes {
      lappend spare_access_obstructions [odb::dbObstruction_create $block $layer {*}$box]
    }
    incr pins
  }
  puts "spare access: [llength $spare_access_obstructions] obstructions on $spare_access_layer over $pins pins"
}

proc spare_access_clear {} {
  global spare_access_obstructions
  foreach obstruction $spare_access_obstructions { odb::dbObstruction_destroy $obstruction }
  puts "spare access: [llength $spare_access_obstructions] obstructions removed"
  set spare_access_obstructions {}
}

# Nets on the spare and revision pins, in rounds. Two nets share a round only
# if the box of neither net's pins, widened by 5 um, reaches a spare or
# revision pin of the other, so that a round's wires seldom pass over the
# pins of another net routed beside them.
proc spare_access_rounds {} {
  set margin [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set nets [dict create]
  set spots [dict create]
  foreach pin [spare_access_pins] {
    lassign $pin term net boxes
    if {$net eq ""} continue
    dict set nets [$net getName] $net
    foreach box $boxes { dict lappend spots [$net getName] $box }
  }
  set reach [dict create]
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    dict set reach $name [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set rounds {}
  foreach name [lsort [dict keys $nets]] {
    set placed 0
    for {set index 0} {$index < [llength $rounds]} {incr index} {
      set clash 0
      foreach other [lindex $rounds $index] {
        if {[spare_access_reaches [dict get $reach $name] [dict get $spots $other]]
            || [spare_access_reaches [dict get $reach $other] [dict get $spots $name]]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lset rounds $index [concat [lindex $rounds $index] [list $name]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend rounds [list $name] }
  }
  return [lmap round $rounds {lmap name $round {dict get $nets $name}}]
}

proc spare_access_reaches {area boxes} {
  lassign $area ax1 ay1 ax2 ay2
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} { return 1 }
  }
  return 0
}

# Routing of the spare and revision nets alone, round by round. Every other
# net without wiring is special meanwhile, which the detailed router leaves
# alone, and gets its type back after each round. Nets routed in an earlier
# round stay regular, so that the router sees their wires.
proc spare_access_route_first {drc_report} {
  set rounds [spare_access_rounds]
  puts "spare access: [llength [concat {*}$rounds]] nets in [llength $rounds] rounds"
  set index 0
  foreach round $rounds {
    set routing [dict create]
    foreach net $round { dict set routing [$net getName] 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [dict exists $routing [$net getName]] || [$net getWire] ne "NULL"} continue
      $net setSpecial
      lappend held $net
    }
    spare_access_keep_out $round
    detailed_route -output_drc [file rootname $drc_report]_$index.rpt -verbose 0
    spare_access_clear
    foreach net $held { $net clearSpecial }
    incr index
  }
}
