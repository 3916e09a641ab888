# Top floorplan: the four partitions in a row along the south edge, the
# top's strip above them with the FIFO macros at its north-west corner,
# and an outline of about 3:1

source flow/common.tcl
read_physical
read_timing slow
read_verilog $build/1_synth.v
link_design $level
read_sdc $sdc_func
set_wire_values

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Partitions in channel order, and the FIFO macros
set partitions {}
set fifo_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} { lappend partitions $inst }
  if {$master eq $sram_master} { lappend fifo_macros $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set fifo_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_macros]
if {[llength $partitions] != 4} { error "expected four $partition_master instances" }
if {[llength $fifo_macros] != 2} { error "expected the two FIFO macros" }

# Width from the row of partitions, height from the aspect ratio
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
set core_height [expr {ceil(($die_width / $aspect_ratio - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

make_level_tracks
set_routing_layers -signal $min_layer-$max_layer

# Partitions R0 from west to east, a few rows above the south edge for the
# port buffers of the MAC streams
set partition_y [expr {$margin_y + $south_rows * $row_height}]
set x [expr {$margin_x + $side_margin}]
set mac_regions {}
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend mac_regions [list $x [expr {$x + $partition_width}]]
  set x [expr {$x + $partition_width + $partition_gap}]
}
set strip_bottom [expr {$partition_y + $partition_height}]
puts [format "floorplan: die %.2f x %.2f um, partitions %.2f x %.2f um, strip %.2f um high" \
  $die_width $die_height $partition_width $partition_height [expr {$die_height - $strip_bottom}]]

# FIFO macros side by side against the north edge at the west end, pins
# facing south into the strip
set master [[lindex $fifo_macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set x [expr {$margin_x + $macro_halo}]
set y [expr {$margin_y + $core_height - $macro_halo - $macro_height}]
foreach inst $fifo_macros {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width + $fifo_gap}]
}

# The kit's cells carry their own well ties, so no tap cells are placed

# Keep-outs: rows are cut around the partitions and the macros. The channels
# between partitions carry no bus and get no rows, because a row there
# would be narrower than the pitch of the grid's straps.
cut_rows -halo_width_x [expr {max($macro_halo, $partition_gap / 2)}] -halo_width_y $macro_halo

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

# Pins: intake west, acknowledgments east, each MAC stream south under its
# partition, ring, clocks, resets and test north
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match in_* $name]} {
    lappend west $name
  } elseif {[string match ack_* $name]} {
    lappend east $name
  } elseif {![string match mac* $name]} {
    lappend north $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $mac_regions $k] low high
  set_io_pin_constraint -pin_names [get_ports "mac${k}_*"] -region bottom:$low-$high
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks

# Bus stations. Each station is held in a box midway across the span of
# its bus, from the source to the farthest partition pin it serves, so
# that no segment is much longer than half the span. The placer would
# otherwise pull a station next to its source, which left segments of
# over 3 mm. Sources are not placed yet, so each stands in for where its
# logic goes: the FIFO macros' east edge for the distributor, the mean of
# the ring pins for the ring node, and the east edge for the receiver.
set anchors [dict create]
set fifo_east 0
foreach inst $fifo_macros { set fifo_east [expr {max($fifo_east, [[$inst getBBox] xMax])}] }
dict set anchors fifo $fifo_east
set ring_x {}
foreach bterm [$block getBTerms] {
  if {![string match ring_* [$bterm getName]] || [$bterm getName] in {ring_clk ring_rst_n}} continue
  lappend ring_x [[$bterm getBBox] xMin]
}
dict set anchors ring [expr {round([tcl::mathop::+ {*}$ring_x] / double([llength $ring_x]))}]
dict set anchors east [expr {round(($margin_x + $core_width) * $dbu)}]

# Boxes may not overlap, since a row belongs to one region only, so a box
# that meets one already placed moves up by a box height
set strip_floor [expr {round(($strip_bottom + $macro_halo) * $dbu)}]
set box_height [expr {round($station_box_height * $dbu)}]
set boxes {}
foreach {station anchor pin channels} $bus_stations {
  set low [dict get $anchors $anchor]
  set high $low
  foreach k $channels {
    set box [[[lindex $partitions $k] findITerm $pin] getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set middle [expr {($low + $high) / 2}]
  set half [expr {round($station_box_width * $dbu / 2)}]
  set left [expr {$middle - $half}]
  set right [expr {$middle + $half}]
  set band 0
  foreach placed $boxes {
    lassign $placed placed_band placed_left placed_right
    if {$placed_left < $right && $left < $placed_right} { set band [expr {max($band, $placed_band + 1)}] }
  }
  lappend boxes [list $band $left $right]
  set box_bottom [expr {$strip_floor + $band * $box_height}]
  set box_top [expr {$box_bottom + $box_height}]
  if {$box_top > round(($margin_y + $core_height) * $dbu)} { error "bus station $station finds no room in the strip" }
  set region [odb::dbRegion_create $block ${station}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $box_bottom $right $box_top
  set group [odb::dbGroup_create $region $station]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $station.* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "bus station $station has no cells" }
  puts [format "floorplan: %s, %d cells, at x %.1f um across %.1f to %.1f um, y %.1f to %.1f um" $station $members \
    [expr {$middle / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {$box_bottom / double($dbu)}] [expr {$box_top / double($dbu)}]]
}

save_stage 2_floorplan
