# Metal-only edit of a routed level, by the change's own scripts

source flow/common.tcl
read_physical
read_db $::env(ECO_BASE)/final.odb

set block [ord::get_db_block]
set reroute [dict create]

# Pins of a net, sorted, to tell which nets an edit changed
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] { lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" }
  foreach term [$net getBTerms] { lappend pins [$term getName] }
  return [lsort $pins]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }

proc cell_pins {inst} {
  set pins {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    lappend pins [[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set spare_pins_before [dict create]
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]]} { dict set spare_pins_before [$inst getName] [cell_pins $inst] }
}

# Queries for the change's scripts

# Netlist names escape the brackets of RTL names, which the change's scripts
# give as written
proc plain_name {name} {
  string map [list "\\\[" "\[" "\\\]" "\]"] $name
}

proc eco_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name [$inst getName]] eq $name} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] instances named $name" }
  return [lindex $found 0]
}

# A register by its RTL name, which synthesis extends with the kind of flop.
# The tie cell of a flop without a reset takes the flop's name and a number.
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set cell [plain_name [$inst getName]]
    if {$cell eq $name || [string first "$name\$" $cell] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc eco_pin {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $term
}

proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

proc eco_output_net {inst} {
  set net [driven_net $inst]
  if {$net eq ""} { error "eco: [$inst getName] drives no net" }
  return $net
}

proc is_tie_net {net} {
  global tie_masters
  if {$net eq "NULL"} { return 0 }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $tie_masters} { return 1 }
  }
  return 0
}

# Spare gates with a pin under another net's Metal2. Such a pin can only be
# reached on Metal1 beside wires that stay, and gates of this kind did not
# route (an input under a gated clock's trunk, an output under a signal), so
# they are not taken. The cluster's own tie nets don't count, because they
# are routed again once a pin leaves them, and nor does the pin's own net (a
# spare flop's clock). Counted once for the base.
proc covered_spares {} {
  global covered spare_pattern
  if {[info exists covered]} { return $covered }
  set covered [dict create]
  set bin 20000
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $spare_pattern [$inst getName]]} continue
    foreach term [$inst getITerms] {
      if {!([$term isInputSignal] || [$term isOutputSignal])} continue
      set box [$term getBBox]
      set own ""
      if {[$term getNet] ne "NULL"} { set own [[$term getNet] getName] }
      set pin [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $own]
      dict lappend pins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $pin
    }
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal2"} continue
      } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $bin - 1}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin - 1}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $pins "$bx $by"]} continue
          foreach pin [dict get $pins "$bx $by"] {
            lassign $pin inst px1 py1 px2 py2 own
            if {$x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2} continue
            regexp $spare_pattern $inst -> cluster
            if {[string match ${cluster}_tie_* $name] || $name eq $own} continue
            dict set covered $inst $name
          }
        }
      }
    }
  }
  dict for {inst name} $covered { puts "eco: $inst has a pin under $name, and is not taken" }
  return $covered
}

# Pieces of a net's wiring, each a list of boxes {layer xmin ymin xmax ymax}:
# a wire or patch has one, a via one on each metal layer that it joins
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $pieces }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend pieces $boxes
    } else {
      lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $pieces
}

proc pieces_touch {first second} {
  foreach a $first {
    lassign $a layer1 ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b layer2 bx1 by1 bx2 by2
      if {$layer1 eq $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
    }
  }
  return 0
}

proc pin_piece {term} {
  set boxes {}
  foreach geometry [$term getGeometries] {
    lassign $geometry layer box
    lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether a pin lies on the way of its net's wiring between the other pins:
# without the wiring on it, they no longer meet. Lifting such a pin off a
# tie net cuts the tie net, and routed anew beside held wires a tie net was
# seen to break the spacing to the supply rail at its tie cell.
proc on_the_way {term} {
  set net [$term getNet]
  set own [pin_piece $term]
  set rest {}
  foreach piece [wire_pieces $net] {
    if {![pieces_touch $piece $own]} { lappend rest $piece }
  }
  set others {}
  foreach other [$net getITerms] {
    if {$other ne $term} { lappend others [pin_piece $other] }
  }
  if {[llength $others] < 2} { return 0 }
  set reached {}
  set queue {}
  foreach piece $rest {
    if {[pieces_touch $piece [lindex $others 0]]} { lappend queue $piece }
  }
  while {[llength $queue]} {
    set piece [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$piece in $reached} continue
    lappend reached $piece
    foreach next $rest {
      if {$next ni $reached && [pieces_touch $piece $next]} { lappend queue $next }
    }
  }
  foreach pin [lrange $others 1 end] {
    set met 0
    foreach piece $reached {
      if {[pieces_touch $piece $pin]} { set met 1; break }
    }
    if {!$met} { return 1 }
  }
  return 0
}

# A spare gate is free while every input is on a tie net and off the way of
# its wiring, no output has a load and no other net's wire covers a pin. The
# spare flop's clock pin is on the clock tree from the base on.
proc spare_is_free {inst} {
  if {[dict exists [covered_spares] [$inst getName]]} { return 0 }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
      if {$net eq "NULL" || [is_tie_net $net]} { return 0 }
      continue
    }
    if {[$term isInputSignal]} {
      if {![is_tie_net $net] || [on_the_way $term]} { return 0 }
    } elseif {[$term isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    }
  }
  return 1
}

# Free spare gates of each cluster by kind, with the cluster's centre
proc spare_clusters {} {
  global spare_pattern
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $spare_pattern [$inst getName] -> cluster kind]} continue
    set keys [list all]
    if {$kind ne "tie" && [spare_is_free $inst]} { lappend keys $kind }
    foreach key $keys {
      set cells {}
      if {[dict exists $clusters $cluster $key]} { set cells [dict get $clusters $cluster $key] }
      dict set clusters $cluster $key [linsert $cells end $inst]
    }
  }
  if {![dict size $clusters]} { error "eco: the design has no spare cells" }
  return $clusters
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The cluster nearest to a cell that still has the free gates asked for,
# as {kind count ...}
proc eco_nearest_cluster {inst needs} {
  lassign [cell_centre $inst] x y
  set best ""
  dict for {cluster gates} [spare_clusters] {
    set enough 1
    foreach {kind count} $needs {
      if {![dict exists $gates $kind] || [llength [dict get $gates $kind]] < $count} { set enough 0 }
    }
    if {!$enough} continue
    set sum_x 0
    set sum_y 0
    foreach cell [dict get $gates all] {
      lassign [cell_centre $cell] cell_x cell_y
      incr sum_x $cell_x
      incr sum_y $cell_y
    }
    set count [llength [dict get $gates all]]
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no spare cluster has $needs free" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco: cluster %s, %.1f um from %s" $best [expr {$best_distance / double($dbu)}] [$inst getName]]
  return $best
}

# Spare and tie cells are dont_touch, so each pin change lifts the mark
# for its own moment
proc with_touch {objects body} {
  set marked {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  set status [catch {uplevel 1 $body} result]
  foreach object $marked { $object setDoNotTouch 1 }
  if {$status} { error $result }
  return $result
}

# A new load may not take a net past the kit's fanout limit
proc eco_connect {inst pin net} {
  global eco_max_fanout
  set term [eco_pin $inst $pin]
  if {[$term isInputSignal]} {
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    if {$loads >= $eco_max_fanout} { error "eco: [$net getName] has $loads loads, and [$inst getName]/$pin would pass the limit" }
  }
  with_touch [list $inst [$term getNet] $net] {
    if {[$term getNet] ne "NULL"} { $term disconnect }
    $term connect $net
  }
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  return [odb::dbNet_create $block $name]
}

# The output net of a cell in the design of the given masters whose inputs
# are exactly the given nets, or nothing
proc eco_existing_gate {masters inputs} {
  foreach load [[lindex $inputs 0] getITerms] {
    set inst [$load getInst]
    if {![string match $masters [[$inst getMaster] getName]]} continue
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend nets [$term getNet] }
    }
    if {[lsort $nets] ne [lsort $inputs]} continue
    set net [driven_net $inst]
    if {$net ne ""} {
      puts "eco: [$inst getName] ([[$inst getMaster] getName]) already gives [$net getName]"
      return $net
    }
  }
  return ""
}

# Takes a free gate of a cluster, joins its inputs as {pin net ...} and
# drives a new net from its output
proc eco_gate {cluster kind inputs output} {
  set gates [dict get [spare_clusters] $cluster]
  if {![dict exists $gates $kind] || ![llength [dict get $gates $kind]]} {
    error "eco: $cluster has no free $kind left"
  }
  set inst [lindex [lsort [dict get $gates $kind]] 0]
  foreach {pin net} $inputs { eco_connect $inst $pin $net }
  set net [eco_new_net $output]
  set driver ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { set driver [[$term getMTerm] getName] }
  }
  eco_connect $inst $driver $net
  puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives $output"
  return $net
}

# Every load of one net moves to another, which is created for a driver
# whose output is open
proc eco_move_loads {from to_inst} {
  set to [driven_net $to_inst]
  if {$to eq ""} {
    set to [eco_new_net "[$to_inst getName]_out"]
    set driver ""
    foreach term [$to_inst getITerms] {
      if {[$term isOutputSignal]} { set driver [[$term getMTerm] getName] }
    }
    eco_connect $to_inst $driver $to
  }
  set moved 0
  foreach term [$from getITerms] {
    if {![$term isInputSignal]} continue
    eco_connect [$term getInst] [[$term getMTerm] getName] $to
    incr moved
  }
  if {!$moved} { error "eco: [$from getName] has no load to move" }
  puts "eco: $moved loads of [$from getName] moved to [$to getName]"
  return $to
}

# The cell that drives a net
proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  error "eco: [$net getName] has no driving cell"
}

# Register outputs and ports that a net depends on through logic, as net
# names. A cone deeper than the given number of cells adds the name "deep".
proc eco_support {net depth} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential]} { return [list [$net getName]] }
  if {$depth == 0} { return deep }
  set sources {}
  foreach term [$driver getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach source [eco_support [$term getNet] [expr {$depth - 1}]] {
      if {$source ni $sources} { lappend sources $source }
    }
  }
  return $sources
}

# A net whose pins stay as they are but whose wires are routed again
proc eco_reroute {net} {
  global reroute
  dict set reroute [$net getName] 1
}

# The change

if {![llength $::env(ECO_EDITS)]} { error "eco: no edit script given" }
foreach script $::env(ECO_EDITS) {
  puts "eco: $script"
  source $script
}

# No cell may be added, removed, resized, moved or turned

set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
    lappend cell_changes "changed $name: [dict get $cells_before $name] -> [cell_state $inst]"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] { lappend cell_changes "removed $name" }
if {[llength $cell_changes]} {
  error "eco: a metal-only change may not touch cells:\n[join [lrange $cell_changes 0 19] \n]"
}

# Nets whose pins changed, new nets, and those asked for

set lines {}
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {![dict exists $pins_before $name]} {
    lappend lines "new $name: $pins"
  } elseif {[dict get $pins_before $name] ne $pins} {
    set before [dict get $pins_before $name]
    set gained [lmap pin $pins { if {$pin in $before} continue; set pin }]
    set lost [lmap pin $before { if {$pin in $pins} continue; set pin }]
    lappend lines "changed $name: gains {$gained}, loses {$lost}"
  } elseif {[dict exists $reroute $name]} {
    lappend lines "rerouted $name: $pins"
  } else {
    continue
  }
  dict set touched $name $net
}
if {![dict size $touched]} { error "eco: the edit changed no net" }
foreach name [dict keys $pins_before] {
  if {[$block findNet $name] eq "NULL"} { error "eco: the edit removed net $name" }
}

# A net of the base keeps its wiring less the branches to the pins that it
# lost (scripts/eco_def.py trim), and the router joins its new pins to what
# is left. Routed anew beside held wires, a spare tie net broke the spacing
# to the supply rail at its tie cell's pin, and a reset net shorted its
# driver's output to a held via on the driver's input net. New nets and
# nets with ports are routed from nothing.
set trimmed {}
foreach net [dict values $touched] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [$net getWire] ne "NULL" && ![llength [$net getBTerms]]} {
    set before [dict get $pins_before $name]
    set now [net_pins $net]
    if {[llength $now] >= 2} {
      lappend trimmed $net [lmap pin $before { if {$pin in $now} continue; set pin }]
      continue
    }
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Pin shapes, layer widths and via layers for the trim
proc pin_lines {kind term} {
  set lines {}
  foreach shape [$term getGeometries] {
    lassign $shape layer box
    lappend lines "$kind [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return $lines
}
set trim_lines {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend trim_lines "width [$layer getName] [$layer getWidth]" }
}
foreach via [[ord::get_db_tech] getVias] {
  lappend trim_lines "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
foreach via [$block getVias] {
  lappend trim_lines "via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
}
foreach {net lost} $trimmed {
  lappend trim_lines "net [$net getName]"
  foreach term [$net getITerms] { lappend trim_lines {*}[pin_lines keep $term] }
  foreach pin $lost {
    set slash [string last / $pin]
    set term [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    lappend trim_lines {*}[pin_lines lift $term]
  }
}
set file [open $build/eco_trim.txt w]
puts $file [join $trim_lines \n]
close $file

set file [open $build/reports/eco_edit.rpt w]
puts $file [join $lines \n]
close $file
# Spare cells that the change took into use, for the checks that count
# spare flops apart
set used {}
dict for {name pins} $spare_pins_before {
  if {[cell_pins [$block findInst $name]] ne $pins} { lappend used $name }
}
set file [open $build/eco_used_spares.txt w]
puts $file [join [lsort $used] \n]
close $file

set file [open $build/eco_touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco: [dict size $touched] nets to route:\n[join $lines \n]"

save_stage eco_edit
