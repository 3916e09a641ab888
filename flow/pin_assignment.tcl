# Pins of a level from its fixed assignment

proc read_pin_assignment {path} {
  global level
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set rows [dict create]
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} continue
    if {[llength $words] == 2} {
      lassign $words key value
      set keys($key) $value
      continue
    }
    if {[llength $words] != 7 || [lindex $words 2] ni {north south east west}} {
      error "$path:$number: line not read: $line"
    }
    set name [lindex $words 0]
    if {[dict exists $rows $name]} { error "$path:$number: pin $name has a second row" }
    dict set rows $name [lrange $words 1 end]
  }
  if {![info exists keys(design)] || $keys(design) ne $level} { error "$path does not assign the pins of $level" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {![info exists keys(units)] || $keys(units) != $dbu} { error "$path is not in $dbu database units per um" }
  return $rows
}

# Every port gets its row, and the floorplan stops on a port without a row
# or a row without a port, before any pin is placed
proc place_assigned_pins {path} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [read_pin_assignment $path]
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  set unassigned [lmap name $ports {expr {[dict exists $rows $name] ? [continue] : $name}}]
  set unknown [lmap name [dict keys $rows] {expr {$name in $ports ? [continue] : $name}}]
  if {[llength $unassigned]} {
    error "[llength $unassigned] ports have no row in $path: [lrange $unassigned 0 9]"
  }
  if {[llength $unknown]} {
    error "[llength $unknown] rows of $path name no port of the netlist: [lrange $unknown 0 9]"
  }

  dict for {name row} $rows {
    lassign $row layer edge x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }

  # Each pin is read back, since the router may snap or stretch a pin. A
  # fixed pin is FIRM in the database and FIXED in the DEF.
  set die [$block getDieArea]
  set edges [dict create north [$die yMax] south [$die yMin] east [$die xMax] west [$die xMin]]
  foreach bterm [$block getBTerms] {
    lassign [dict get $rows [$bterm getName]] layer edge x y width height
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      error "pin [$bterm getName] was not placed as one shape"
    }
    set bpin [lindex $bpins 0]
    set shape [lindex [$bpin getBoxes] 0]
    set want [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
      [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {expr {round($value * $dbu)}}]
    set got [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$got ne $want || [[$shape getTechLayer] getName] ne $layer || [$bpin getPlacementStatus] ne "FIRM"} {
      error "pin [$bterm getName] is [[$shape getTechLayer] getName] $got ([$bpin getPlacementStatus]), assigned $layer $want"
    }
    set side [dict get {north 3 south 1 east 2 west 0} $edge]
    if {[lindex $got $side] != [dict get $edges $edge]} {
      error "pin [$bterm getName] does not touch the $edge edge of the die"
    }
  }
  puts "floorplan: [dict size $rows] pins placed from $path"
}
