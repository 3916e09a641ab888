# Top floorplan: the four partitions in a row along the south edge, the
# top's strip above them with the FIFO macros and the top's units where
# the data flow puts them, and an outline of about 3:1

source flow/common.tcl
source flow/pin_assignment.tcl
read_physical
read_timing slow
read_verilog $build/1_synth.v
link_design $design_top
read_sdc $sdc_func
set_wire_values

# Area goal of the level, from its sign-off limits
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {figure = "die_area_um2"[^\n]*\nmax = ([0-9.]+)} $limits -> die_area_goal]} {
  error "signoff/$level.limits.toml has no die area goal"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The revision cells and their nets are kept from here on. The scan stage
# removes tie cells that drive nothing and tie repair replaces connected
# ones, and either would take away a cell that a metal-only change needs.
set kept 0
foreach inst [$block getInsts] {
  if {![string match $revision_unit.* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 1 }
  }
  incr kept
}
if {!$kept} { error "$revision_unit has no cells" }
puts "floorplan: $kept cells of $revision_unit kept"

# Partitions in channel order, and the FIFO macros
set partitions {}
set fifo_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} { lappend partitions $inst }
  if {[is_sram_master $master]} { lappend fifo_macros $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set fifo_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_macros]
if {[llength $partitions] != 4} { error "expected four $partition_master instances" }
if {[llength $fifo_macros] != 2} { error "expected the two FIFO macros" }

# Width from the row of partitions, height from the partitions and the
# strip over them, counted up to the die's edge. The outline must stay near
# the aspect ratio and within the area goal.
set partition [[lindex $partitions 0] getMaster]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set row_width [expr {4 * $partition_width + 3 * $partition_gap}]
set core_width [expr {ceil((2 * $side_margin + $row_width) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set partition_y [expr {$margin_y + $south_rows * $row_height}]
set core_height [expr {ceil(($partition_y + $partition_height + $strip_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ratio [expr {$die_width / $die_height}]
if {abs($ratio - $aspect_ratio) > 0.1} {
  error [format "outline %.2f x %.2f um is %.2f:1, not about %.1f:1" $die_width $die_height $ratio $aspect_ratio]
}
if {$die_width * $die_height > $die_area_goal} {
  error [format "outline %.2f x %.2f um is over the area goal of %.0f um2" $die_width $die_height $die_area_goal]
}
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_level_tracks
set_routing_layers -signal $min_layer-$max_layer

# Partitions R0 from west to east, a few rows above the south edge for the
# port buffers of the MAC streams
set x [expr {$margin_x + $side_margin}]
set mac_regions {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend mac_regions [list $x [expr {$x + $partition_width}]]
  set x [expr {$x + $partition_width + $partition_gap}]
}
set strip_bottom [expr {$partition_y + $partition_height}]
set core_top [expr {$margin_y + $core_height}]
puts [format "floorplan: die %.2f x %.2f um (%.0f um2, %.2f:1), partitions %.2f x %.2f um, strip %.2f um high" \
  $die_width $die_height [expr {$die_width * $die_height}] $ratio $partition_width $partition_height [expr {$die_height - $strip_bottom}]]

# FIFO macros against the north edge, pins facing south into the strip.
# At the corner they stand side by side at the west end. Over the columns,
# each stands over the SRAM column of one of the first two partitions,
# west of its north pins, so that the nets to those pins need not pass
# under a macro.
set master [[lindex $fifo_macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set fifo_y [expr {$core_top - $macro_halo - $macro_height}]
if {$fifo_site eq "corner"} {
  set x [expr {$margin_x + $macro_halo}]
  foreach inst $fifo_macros {
    place_macro -macro_name [$inst getName] -location [list $x $fifo_y] -orientation R0 -exact
    set x [expr {$x + $macro_width + $fifo_gap}]
  }
} elseif {$fifo_site eq "columns"} {
  foreach inst $fifo_macros partition [lrange $partitions 0 1] {
    set west [[$partition getBBox] xMin]
    set first_pin [[$partition getBBox] xMax]
    foreach term [$partition getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [string match mac_* [$mterm getName]]} continue
      set first_pin [expr {min($first_pin, [[$term getBBox] xMin])}]
    }
    set room [expr {($first_pin - $west) / double($dbu)}]
    if {$room < $macro_width + 2 * $macro_halo} { error "no room for [$inst getName] west of the pins of [$partition getName]" }
    set x [expr {floor(($west / double($dbu) + ($room - $macro_width) / 2) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $fifo_y] -orientation R0 -exact
  }
} else {
  error "fifo_site is corner or columns, not $fifo_site"
}
set fifo_west 1e9
set fifo_east 0
foreach inst $fifo_macros {
  $inst setPlacementStatus FIRM
  set fifo_west [expr {min($fifo_west, [[$inst getBBox] xMin])}]
  set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}]
}
set fifo_bottom [expr {$fifo_y - $macro_halo}]
puts [format "floorplan: FIFO macros (%s) from x %.1f to %.1f um, %.1f um of strip under them" $fifo_site \
  [expr {$fifo_west / double($dbu)}] [expr {$fifo_east / double($dbu)}] [expr {$fifo_bottom - $strip_bottom}]]

# The kit's cells carry their own well ties, so no tap cells are placed

# Keep-outs: rows are cut around the partitions and the macros. The channels
# between partitions carry no bus and get no rows, because a row there
# would be narrower than the pitch of the grid's straps.
cut_rows -halo_width_x [expr {max($macro_halo, $partition_gap / 2)}] -halo_width_y $macro_halo

# The rows left in the side margins beside the partitions are far from
# every unit, and the placer filled them with repair buffers of the
# strip's nets, so no cell may be placed there. The rows stay, because
# their rails join the supply straps of the south rows to the strip's.
foreach side [list [list $margin_x [lindex [lindex $mac_regions 0] 0]] \
    [list [lindex [lindex $mac_regions 3] 1] [expr {$margin_x + $core_width}]]] {
  lassign $side left right
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($partition_y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($strip_bottom * $dbu)}]
}

# Rows are also cut every $row_cut_pitch across the whole core. An uncut
# row of the strip is one NWell and one tie strip over the die's length,
# and the kit's flat NWell and latch-up decks took hours on such shapes.
set cuts {}
set cut_end [expr {$margin_x + $core_width - $row_cut_pitch / 2}]
for {set x [expr {$margin_x + $row_cut_pitch}]} {$x < $cut_end} {set x [expr {$x + $row_cut_pitch}]} {
  set left [expr {round(round($x / $site_width) * $site_width * $dbu)}]
  lappend cuts [list $left [expr {$left + round($row_cut_width * $dbu)}]]
}
set min_sites 10
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set pieces {}
  set start $row_left
  foreach cut $cuts {
    lassign $cut left right
    if {$right <= $start || $left >= $row_right} { continue }
    lappend pieces [list $start $left]
    set start $right
  }
  if {$pieces eq {}} { continue }
  lappend pieces [list $start $row_right]

  set name [$row getName]
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set y [$box yMin]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set sites [expr {($right - $left) / $site_dbu}]
    if {$sites < $min_sites} { continue }
    odb::dbRow_create $block ${name}_cut$index $site $left $y $orient $direction $sites $site_dbu
    incr index
  }
}

# Pins as assigned, each within its stretch of edge: intake west below the
# FIFO macros, acknowledgments east, each MAC stream under its partition,
# the ring in the middle of the north edge, and clocks, resets and test
# north, clear of the FIFO macros
place_assigned_pins constraints/$level.pins
set strip_low [expr {$strip_bottom + $macro_halo}]
set middle [expr {$die_width / 2}]
set fifo_east_um [expr {$fifo_east / double($dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match in_* $name]} {
    set inside [expr {$y >= $strip_low && $y <= $fifo_bottom}]
  } elseif {[string match ack_* $name]} {
    set inside [expr {$y >= $strip_low && $y <= $core_top}]
  } elseif {[regexp {^mac(\d)_} $name -> k]} {
    lassign [lindex $mac_regions $k] low high
    set inside [expr {$x >= $low && $x <= $high}]
  } elseif {[string match ring_* $name] && $name ni {ring_clk ring_rst_n}} {
    set inside [expr {abs($x - $middle) <= $ring_pin_span / 2}]
  } else {
    set inside [expr {$x >= $fifo_east_um + $macro_halo}]
  }
  if {!$inside} { error [format "pin %s at (%.2f, %.2f) um lies outside its stretch of edge" $name $x $y] }
}

# Units where the data flow puts them, each held by a region: intake and
# distributor beside the FIFO macros, the acknowledgment receiver at the
# east end beside its pins and the ring node at the middle of the north
# edge. A region box takes whole rows, and regions may not overlap.
proc hold_units {name box units} {
  global block dbu
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  foreach unit $units {
    set group [odb::dbGroup_create $region $unit]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
      }
    }
    if {!$members} { error "unit $unit has no cells" }
    puts [format "floorplan: %s, %d cells, in %s from x %.1f to %.1f um, y %.1f to %.1f um" \
      $unit $members $name $left $right $bottom $top]
  }
  return $region
}

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set ring_box [list [expr {$middle - $ring_box_width / 2}] [expr {$core_top - $ring_box_height}] \
  [expr {$middle + $ring_box_width / 2}] $core_top]
set fifo_box [list $core_left $strip_low [expr {min($fifo_east_um + $fifo_side_width, [lindex $ring_box 0])}] $core_top]
set ack_box [list [expr {$core_right - $ack_side_width}] $strip_low $core_right $core_top]
set unit_boxes {}
foreach {name box units} [list fifo_side $fifo_box {u_intake u_distributor} ack_side $ack_box {u_ack_receiver} \
    ring_side $ring_box [list u_ring_node $revision_unit]] {
  lappend unit_boxes [list [hold_units $name $box $units] {*}[lmap value $box {expr {round($value * $dbu)}}]]
}

# Bus stations. Each station is held in a box midway across the span of
# its bus, from the source to the farthest partition pin it serves, so
# that no segment is much longer than half the span. Sources stand where
# their regions put them: the distributor at the FIFO side's east edge,
# the ring node at the middle and the receiver at the east end.
set anchors [dict create]
dict set anchors fifo [expr {round([lindex $fifo_box 2] * $dbu)}]
dict set anchors ring [expr {round($middle * $dbu)}]
dict set anchors east [expr {round([lindex $ack_box 0] * $dbu)}]

# Boxes stand in at most two bands along the floor of the strip. A box
# that would need a third band joins the box that it overlaps most, so
# that stations of about the same span share it, and a box that falls in
# a unit's region joins that region.
set strip_floor [expr {round($strip_low * $dbu)}]
set box_height [expr {round($station_box_height * $dbu)}]
set half [expr {round($station_box_width * $dbu / 2)}]
set boxes {}
foreach {station anchor pin channels} $bus_stations {
  set low [dict get $anchors $anchor]
  set high $low
  foreach k $channels {
    set box [[[lindex $partitions $k] findITerm $pin] getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set middle_x [expr {($low + $high) / 2}]
  set left [expr {$middle_x - $half}]
  set right [expr {$middle_x + $half}]
  set taken {}
  set overlap_best 0
  set shared ""
  foreach placed $boxes {
    lassign $placed placed_band placed_left placed_right placed_region
    set overlap [expr {min($right, $placed_right) - max($left, $placed_left)}]
    if {$overlap <= 0} continue
    lappend taken $placed_band
    if {$overlap > $overlap_best} {
      set overlap_best $overlap
      set shared $placed
    }
  }
  set band [expr {0 in $taken ? (1 in $taken ? 2 : 1) : 0}]
  set unit_region ""
  foreach unit_box $unit_boxes {
    lassign $unit_box region_of_unit unit_left unit_bottom unit_right unit_top
    if {$left < $unit_right && $unit_left < $right && $strip_floor + 2 * $box_height > $unit_bottom} {
      set unit_region $region_of_unit
    }
  }
  if {$unit_region ne ""} {
    set region $unit_region
    set where "in [$region getName]"
  } elseif {$band < 2} {
    set box_bottom [expr {$strip_floor + $band * $box_height}]
    set region [odb::dbRegion_create $block ${station}_region]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $left $box_bottom $right [expr {$box_bottom + $box_height}]
    lappend boxes [list $band $left $right $region]
    set where [format "x %.1f um, band %d" [expr {$middle_x / double($dbu)}] $band]
  } else {
    lassign $shared band left right region
    set where [format "shares [$region getName], band %d" $band]
  }
  set group [odb::dbGroup_create $region $station]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $station.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "bus station $station has no cells" }
  puts [format "floorplan: %s, %d cells, across %.1f to %.1f um, %s" $station $members \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $where]
}

save_stage 2_floorplan
