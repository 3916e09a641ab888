# Spare cell clusters for metal-only changes. Sourced by the placement
# stage after global placement, while the top's unit regions still stand.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]
set cluster_width [expr {round(24.0 * $dbu)}]

proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} { return 0 }
  return [expr {![regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [$master getName]]}]
}

proc group_cells {groups} {
  set cells {}
  foreach group $groups {
    foreach inst [$group getInsts] {
      if {[logic_cell $inst]} { lappend cells [$inst getLocation] }
    }
  }
  return $cells
}

# Areas and their logic cells. The top's come from its unit regions and
# from the bands of bus station regions, the partition's from its SRAM
# column: the band over the column and the logic column beside it. The
# cells in the channels between the SRAMs serve their pins, and no cluster
# goes there.
set areas [dict create]
set wanted [dict create]
if {[info exists spare_region_clusters]} {
  set bands [dict create]
  foreach region [$block getRegions] {
    set name [$region getName]
    set groups [$region getGroups]
    if {[dict exists $spare_region_clusters $name]} {
      dict set areas $name [group_cells $groups]
      dict set wanted $name [dict get $spare_region_clusters $name]
    } else {
      dict lappend bands [[lindex [$region getBoundaries] 0] yMin] {*}$groups
    }
  }
  foreach name [dict keys $spare_region_clusters] {
    if {![dict exists $areas $name]} { error "spares: no region $name" }
  }
  set index 0
  foreach bottom [lsort -integer [dict keys $bands]] {
    dict set areas band$index [group_cells [dict get $bands $bottom]]
    dict set wanted band$index $spare_band_clusters
    incr index
  }
} else {
  set column_east 0
  set column_north 0
  foreach inst [sram_insts] {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    set column_north [expr {max($column_north, [[$inst getBBox] yMax])}]
  }
  if {!$column_east} { error "spares: no SRAM column found" }
  dict set areas logic_band {}
  dict set areas logic_column {}
  foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    lassign [$inst getLocation] x y
    if {$x >= $column_east} {
      dict lappend areas logic_column [list $x $y]
    } elseif {$y >= $column_north} {
      dict lappend areas logic_band [list $x $y]
    }
  }

  # Clusters in proportion to the logic, by largest remainder
  set total 0
  dict for {name cells} $areas { incr total [llength $cells] }
  set given 0
  set remainders {}
  dict for {name cells} $areas {
    set share [expr {$spare_clusters * [llength $cells] / double($total)}]
    dict set wanted $name [expr {int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $name [expr {$share - int($share)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_clusters - $given - 1}]] {
    dict incr wanted [lindex $entry 0]
  }
}

# An area's cells are cut in two across the longer side of their box, in
# proportion to the clusters that each side gets, until each part has one
proc split_cells {cells count} {
  if {$count <= 1} { return [list $cells] }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $cells]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * $first / double($count))}]
  return [concat [split_cells [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_cells [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# A cluster stands at the logic cell nearest the median of its part, so
# that it starts on rows that the logic uses
proc anchor_of {cells} {
  set middle [expr {[llength $cells] / 2}]
  set x [lindex [lsort -integer [lmap cell $cells {lindex $cell 0}]] $middle]
  set y [lindex [lsort -integer [lmap cell $cells {lindex $cell 1}]] $middle]
  set best ""
  foreach cell $cells {
    lassign $cell cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cell_x $cell_y] }
  }
  return [lrange $best 1 2]
}

proc input_terms {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

dict for {area count} $wanted {
  puts "spares: $area holds [llength [dict get $areas $area]] logic cells and gets $count clusters"
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set tie_master [[ord::get_db] findMaster $spare_tie]
set cluster 0
dict for {area count} $wanted {
  set cells [dict get $areas $area]
  if {$count > 0 && [llength $cells] < $count} { error "spares: $area has too few logic cells for $count clusters" }
  if {$count <= 0} continue
  foreach part [split_cells $cells $count] {
    set prefix [format spare_c%02d $cluster]
    set order {}
    set tie_nets {}
    set tie_net ""
    set tie_loads 0
    set ties 0
    foreach {kind master_name number} $spare_mix {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no cell $master_name" }
      for {set i 0} {$i < $number} {incr i} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$i]
        foreach term [input_terms $inst] {
          if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
            $term connect $clock_net
            continue
          }
          # A tie net is named after its cell with _net, since a Verilog module
          # holds wires and instances in one name space
          if {$tie_net eq "" || $tie_loads >= $spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
            set tie_net [odb::dbNet_create $block ${prefix}_tie_${ties}_net]
            foreach tie_term [$tie getITerms] {
              if {[$tie_term isOutputSignal]} { $tie_term connect $tie_net }
            }
            $tie setDoNotTouch 1
            lappend tie_nets $tie_net
            lappend order $tie
            set tie_loads 0
            incr ties
          }
          $term connect $tie_net
          incr tie_loads
        }

        # The flop stays free until the clock tree is built
        if {[$master findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
        lappend order $inst
      }
    }
    # Untouchable only once every load is on, since odb refuses a new load then
    foreach net $tie_nets { $net setDoNotTouch 1 }

    # Cells in rows about 24 um long, centred on the anchor, for the
    # legalizer to settle among the logic
    lassign [anchor_of $part] anchor_x anchor_y
    set rows {{}}
    set length 0
    foreach inst $order {
      set width [[$inst getMaster] getWidth]
      if {$length > 0 && $length + $width > $cluster_width} {
        lappend rows {}
        set length 0
      }
      lset rows end [concat [lindex $rows end] $inst]
      incr length $width
    }
    set y [expr {$anchor_y - ([llength $rows] / 2) * $row_height}]
    foreach row $rows {
      set x [expr {$anchor_x - $cluster_width / 2}]
      foreach inst $row {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
      incr y $row_height
    }
    puts [format "spares: cluster %s in %s at x %.1f y %.1f um, %d cells and %d tie cells" $prefix $area \
      [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}] [expr {[llength $order] - $ties}] $ties]
    incr cluster
  }
}
global_connect
puts "spares: $cluster clusters"

# Spare gates, tie cells and the kept cells are fixed once legalized. odb
# calls FIXED in DEF FIRM.
proc fix_kept_cells {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed kept cells fixed"
}
