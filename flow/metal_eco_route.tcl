# Routing of the nets that a metal-only edit changed, every other net held

source flow/common.tcl
read_physical
read_def $build/eco_trimmed.def

# Every changed net is open to the router. Those that the trim left whole
# or cut keep what is left of their wiring, which the router joins and may
# move aside for the new wires at the lifted pins.
set block [ord::get_db_block]
set touched [dict create]
set file [open $build/eco_touched_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name of the touched list is not in the design" }
  dict set touched $name $net
}
close $file
set file [open $build/eco_routed_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# Shapes of held nets with a non-default rule, as {layer xmin ymin xmax ymax
# extra spacing}
set wide_spacing {}
proc note_spacing {net layer x1 y1 x2 y2} {
  global wide_spacing
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} return
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} return
  set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$extra > 0} { lappend wide_spacing [list $layer $x1 $y1 $x2 $y2 $extra] }
}

# The detailed router moves neighbouring wires to make room for new ones,
# whatever their wire type. So every other net becomes special here, its
# shapes special wires that the routers only avoid. This session starts from
# the DEF and saves no database, and only the changed nets' wiring is taken
# from it.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
        foreach box [$via getBoxes] {
          note_spacing $net [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
      } else {
        set layer [$shape getTechLayer]
        odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        note_spacing $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets held, [dict size $touched] to route"

set_routing_layers -signal $eco_min_layer-$eco_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/eco_route_congestion.rpt -verbose

# Special wiring has no non-default rule, so a held clock wire near a
# changed net's guides gets an obstruction that reaches as far as its wider
# spacing. The router counts these obstructions over the held wires as
# violations of its own, and the check of the whole design judges after.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {round($eco_guide_reach * $dbu)}]
set windows {}
foreach net [dict values $touched] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set obstructions 0
foreach item $wide_spacing {
  lassign $item layer x1 y1 x2 y2 extra
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} continue
    odb::dbObstruction_create $block $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] \
      [expr {$x2 + $extra}] [expr {$y2 + $extra}]
    incr obstructions
    break
  }
}
puts "eco: $obstructions obstructions keep the spacing of held wires with a non-default rule"

# Antennas are cured by bridges to another layer alone, since a diode would
# be a new cell
detailed_route -bridge_antennas -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set antennas 0
foreach name [dict keys $touched] {
  incr antennas [check_antennas -net $name]
}
if {$antennas} { error "eco: $antennas antenna violations on the changed nets" }

# Only the changed nets' wiring is read from this DEF. The held shapes go
# first, since a DEF path can't carry the odd-sized patches among them.
foreach net $held { odb::dbNet_destroySWires $net }
write_def $build/eco_route.def
