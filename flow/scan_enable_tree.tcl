# scan_en's buffer tree, planned from the placed enable pins and kept as built

set reach [expr {round($scan_enable_reach * $dbu)}]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set port_buffer ""
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} { set port_buffer [$term getInst] }
}
if {$port_buffer eq ""} { error "scan enable tree: $scan_enable_port has no port buffer" }
set root_net [driven_net $port_buffer]

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bounds {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc span {items} {
  lassign [bounds $items] x0 y0 x1 y1
  return [expr {$x1 - $x0 + $y1 - $y0}]
}

# Groups of at most the fanout and within the reach, by cutting the items
# in two along the longer side of their box, again and again. A cut of more
# than one group's worth leaves whole groups on one side, so that the
# groups come out full.
proc enable_groups {items fanout reach} {
  set count [llength $items]
  lassign [bounds $items] x0 y0 x1 y1
  if {$count <= $fanout && $x1 - $x0 + $y1 - $y0 <= $reach} { return [list $items] }
  if {$count == 1} { return [list $items] }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  if {$count > $fanout} {
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set cut [expr {round($count * double($groups / 2) / $groups)}]
  } else {
    # Few items spread too far: cut at the widest gap
    set cut 1
    set widest -1
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  return [concat [enable_groups [lrange $sorted 0 $cut-1] $fanout $reach] \
    [enable_groups [lrange $sorted $cut end] $fanout $reach]]
}

# Hardened blocks that no buffer may stand on, with the halo around them
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A point inside a keep-out goes to its nearest edge
proc free_point {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

set tree_cells {}
set tree_nets [list $root_net]
set first_cell [[ord::get_db] findMaster [lindex $scan_enable_cells 0]]

# New buffer at a point, driving the given items; returns its own item
proc enable_buffer {items x y depth} {
  global block first_cell tree_cells tree_nets
  set index [llength $tree_cells]
  set inst [odb::dbInst_create $block $first_cell "scan_enable_tree_${depth}_$index"]
  set net [odb::dbNet_create $block "scan_enable_tree_${depth}_${index}_net"]
  [$inst findITerm X] connect $net
  foreach item $items {
    set term [lindex $item 0]
    $term disconnect
    $term connect $net
  }
  lassign [free_point $x $y] x y
  $inst setLocation [expr {$x - [$first_cell getWidth] / 2}] [expr {$y - [$first_cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend tree_cells $inst
  lappend tree_nets $net
  return [list [$inst findITerm A] $x $y]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]]] / $count)}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]]] / $count)}]
  return [list $x $y]
}

# Timing-driven global placement has already buffered the enable, as it
# does every net over the fanout limit, mostly in long chains. Those
# buffers and inverter pairs go, and their loads return to the port
# buffer's net. An odd number of inverters in front of a load would be a
# fault of that tree.
set front [list [list $root_net 0]]
set removed {}
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set kind ""
      regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind
      if {$kind eq "" || $inst eq $port_buffer} {
        if {$inverted} { error "scan enable tree: [$term getName] takes $scan_enable_port inverted" }
        if {$net ne $root_net} {
          $term disconnect
          $term connect $root_net
        }
        continue
      }
      lappend removed $inst
      set output [driven_net $inst]
      if {$output ne ""} { lappend next [list $output [expr {$inverted ^ ($kind eq "inv")}]] }
    }
  }
  set front $next
}
foreach inst $removed {
  set net [driven_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne ""} { odb::dbNet_destroy $net }
}
puts "scan enable tree: [llength $removed] buffers and inverters of global placement removed"

# Loads of the port buffer: enable pins and other cells, and the enable
# pins of hardened blocks, whose own trees start there
set items {}
set block_items {}
foreach term [$root_net getITerms] {
  if {![$term isInputSignal] || [$term getInst] eq $port_buffer} continue
  set item [list $term {*}[term_center $term]]
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend block_items $item
  } else {
    lappend items $item
  }
}
set load_count [expr {[llength $items] + [llength $block_items]}]
if {![llength $items]} { error "scan enable tree: $scan_enable_port reaches no cell" }

# Groups of the fanout limit, each with a buffer at its centre, then groups
# of those buffers, until the blocks' pins and what is left fit on one net
set depth 0
while {[llength $items] + [llength $block_items] > $scan_enable_fanout} {
  incr depth
  set next {}
  foreach group [enable_groups $items $scan_enable_fanout $reach] {
    lappend next [enable_buffer $group {*}[centroid $group] $depth]
  }
  if {[llength $next] >= [llength $items]} { error "scan enable tree: level $depth merges no loads" }
  set items $next
}

# Trunk buffers for items that lie together far from the port buffer
lappend items {*}$block_items
set root [inst_center $port_buffer]
while {[span [concat $items [list [list {} {*}$root]]]] > $reach} {
  incr depth
  set next {}
  set merged 0
  foreach group [enable_groups $items $scan_enable_fanout $reach] {
    if {[llength $group] == 1} {
      lappend next [lindex $group 0]
    } else {
      lappend next [enable_buffer $group {*}[centroid $group] $depth]
      set merged 1
    }
  }
  set items $next
  if {!$merged} break
}

# Repeaters on the way to items still out of reach
lassign $root root_x root_y
set repeaters 0
foreach item $items {
  lassign $item term x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set count [expr {($distance + $reach - 1) / $reach - 1}]
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set item [enable_buffer [list $item] [expr {round($root_x + ($x - $root_x) * $share)}] \
      [expr {round($root_y + ($y - $root_y) * $share)}] repeater]
    incr repeaters
  }
  [lindex $item 0] disconnect
  [lindex $item 0] connect $root_net
}

# Sizes for slew at the slow corner, with scan_en free of the case analysis
# that functional mode holds it by, so that its slews are computed. A
# driver steps up one size per pass while any of its loads sees more than
# the slew target.
unset_case_analysis [get_ports $scan_enable_port]
set drivers [concat [list $port_buffer] $tree_cells]
set sizes [lmap name $scan_enable_cells { [ord::get_db] findMaster $name }]
proc load_slew {net} {
  set worst 0.0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins [$term getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
for {set pass 1} {$pass <= 2 * [llength $sizes]} {incr pass} {
  estimate_parasitics -placement
  set grown 0
  foreach inst $drivers {
    if {[load_slew [driven_net $inst]] <= $scan_enable_slew} continue
    set size [lsearch -exact $sizes [$inst getMaster]]
    if {$size < 0 || $size == [llength $sizes] - 1} continue
    $inst swapMaster [lindex $sizes $size+1]
    incr grown
  }
  if {!$grown} break
}
estimate_parasitics -placement
set worst_slew 0.0
set worst_net ""
foreach inst $drivers {
  set net [driven_net $inst]
  set slew [load_slew $net]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_net [$net getName]
  }
}

# Figures of the tree by depth, the port buffer as depth 0
set lines [list [format "%-5s %7s %7s %7s %9s %11s" depth buffers fanout loads "reach um" "arrival ns"]]
set port_arrival [get_property [get_pins [[$port_buffer findITerm A] getName]] arrival_max]
set front [list $port_buffer]
set level 0
set widest 0
while {[llength $front]} {
  set next {}
  set fanouts {}
  set cell_loads 0
  set longest 0
  set latest 0.0
  foreach inst $front {
    set net [driven_net $inst]
    lassign [inst_center $inst] x y
    set count 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      incr count
      lassign [term_center $term] load_x load_y
      set longest [expr {max($longest, abs($load_x - $x) + abs($load_y - $y))}]
      set latest [expr {max($latest, [get_property [get_pins [$term getName]] arrival_max] - $port_arrival)}]
      set load [$term getInst]
      if {[lsearch -exact $tree_cells $load] >= 0} { lappend next $load } else { incr cell_loads }
    }
    lappend fanouts $count
  }
  set widest [expr {max($widest, [tcl::mathfunc::max {*}$fanouts])}]
  lappend lines [format "%-5d %7d %7d %7d %9.1f %11.3f" $level [llength $front] [tcl::mathfunc::max {*}$fanouts] \
    $cell_loads [expr {$longest / double($dbu)}] $latest]
  set front $next
  incr level
}
set summary [format "scan enable tree: %d loads, %d buffers (%d repeaters) in %d levels, at most %d loads a net, slew up to %.3f ns at the slow corner" \
  $load_count [llength $tree_cells] $repeaters [expr {$level - 1}] $widest $worst_slew]
set mix [dict create]
foreach inst $drivers { dict incr mix [[$inst getMaster] getName] }
lappend lines "cells with the port buffer: [join [lmap {name count} [lsort -stride 2 -index 0 $mix] {string cat "$count $name"}] {, }]"
set file [open $build/reports/5_place_scan_enable.rpt w]
puts $file $summary
puts $file [join $lines \n]
close $file
puts "$summary\n[join $lines \n]"
if {$worst_slew > $scan_enable_slew} {
  error [format "scan enable tree: %.3f ns of slew on %s over the target of %.3f ns" $worst_slew $worst_net $scan_enable_slew]
}
set_case_analysis 0 [get_ports $scan_enable_port]

# Kept as built from here on, so that no later repair rebuffers the tree or
# hangs hold buffers on it
set_dont_touch [get_cells [lmap inst $drivers { $inst getName }]]
set_dont_touch [get_nets [lmap net $tree_nets { $net getName }]]
