# Utilization of one level, and its parasitics estimated from the placement

set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# Standard cells over the core less the macros and blocks inside it.
# Halos are not taken off, so this reads slightly under the floorplan's figure.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set macros 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} {
      set macro_area [expr {$macro_area + $area}]
    }
    incr macros
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= $macro_area} { error "core area $core_area um2 is not larger than its macros' $macro_area um2" }
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set report [open $::env(REPORT) w]
puts $report "level [$block getName] from $::env(DEF)"
puts $report [format "core %.0f um2, macros and blocks %d with %.0f um2, standard cells %d with %.0f um2" \
  $core_area $macros $macro_area $cells $cell_area]
puts $report [format "utilization %.1f %% of the core less macros and blocks" $utilization]
close $report

# Wire values as the flow's placement uses them
if {$::env(SPEF_OUT) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
}
