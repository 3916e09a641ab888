# Partition floorplan: outline from utilization, SRAM column on the west side,
# logic column to the east, and the pins as assigned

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

# Cell area as it will be after scan insertion
set std_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} { set master $twin }
  set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Banks by instance name, each with its low and high macro: two banks of
# 512 x 32 pairs in release 1.4, one of 1024 x 32 in the 1K derivative
if {[llength [sram_insts]] != [llength $macros]} { error "the partition holds macros that are not its SRAMs" }
set banks [dict create]
foreach inst $macros {
  if {![regexp {^(.*)[./]u_sram_(low|high)$} [$inst getName] -> bank half]} {
    error "macro [$inst getName] is not the low or high half of an SRAM bank"
  }
  dict set banks $bank $half $inst
}
set bank_names [lsort [dict keys $banks]]
set bank_count [llength $bank_names]
if {$bank_count < 1 || 2 * $bank_count != [llength $macros]} { error "expected whole SRAM banks, found: $bank_names" }

# Column height from the macros
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set column_height [expr {$bank_count * (2 * $macro_height + $pair_channel) + ($bank_count - 1) * $pair_gap + 2 * $macro_halo}]
set column_width [expr {$macro_width + 2 * $macro_halo}]
set halo_area [expr {2 * $bank_count * ($macro_width + 2 * $macro_halo) * ($macro_height + 2 * $macro_halo)}]
set core_area [expr {$std_area / $utilization + $halo_area}]

# Width as set, snapped to sites. The north pins must fit over the logic
# column, one every second Metal4 track.
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($edge_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($edge_margin / $row_height) * $row_height}]
set core_width [expr {round(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
set pin_pitch 0.96
set north_count [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {$bterm getName}] mac_*]]
set pin_span [expr {($north_count + 10) * $pin_pitch}]
if {$core_width < $column_width + $logic_gap + $pin_span} {
  error [format "a core of %.2f um leaves no room for %d north pins over the logic column" $core_width $north_count]
}

# Height from utilization, snapped to rows. Rows are taken off while the
# die is over its area goal, and the starting utilization then comes out
# above the target. Release 1.3's clock gates take two rows more than
# release 1.2's logic did, and the outline must stay as it was.
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {[info exists core_rows]} { set core_height [expr {$core_rows * $row_height}] }
set die_width [expr {$core_width + 2 * $margin_x}]
while {$die_width * ($core_height + 2 * $margin_y) > $die_area_goal} {
  set core_height [expr {$core_height - $row_height}]
}
if {$core_height < $column_height} { error "the core is lower than the SRAM column" }
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {$std_area / ($core_width * $core_height - $halo_area)}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cell area %.0f um2, die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, starting utilization %.4f" \
  $std_area $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $start_utilization]

make_level_tracks
set_routing_layers -signal $min_layer-$max_layer

# Macros: for each bank the low half faces up (MX) and the high half faces
# down (R0), so both pin rows open onto the channel between them
set x [expr {$margin_x + $macro_halo}]
set y [expr {$margin_y + $macro_halo}]
foreach bank $bank_names {
  set low [dict get $banks $bank low]
  set high [dict get $banks $bank high]
  place_macro -macro_name [$low getName] -location [list $x $y] -orientation MX -exact
  set y [expr {$y + $macro_height + $pair_channel}]
  place_macro -macro_name [$high getName] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y + $macro_height + $pair_gap}]
  foreach inst [list $low $high] { $inst setPlacementStatus FIRM }
}

# The kit's cells carry their own well ties, so no tap cells are placed

# Keep-outs: rows are cut a halo's width around every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins as assigned, every one over the logic column
place_assigned_pins constraints/$level.pins
set logic_left [expr {$margin_x + $column_width + $logic_gap}]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] < round($logic_left * $dbu)} {
    error [format "pin %s stands west of the logic column, which begins at x = %.2f um" [$bterm getName] $logic_left]
  }
}

save_stage 2_floorplan
