# Worst shift-mode slack from scan_en at a level alone, on the flow's final
# database and extraction, at the slow and fast corners

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/final.odb
read_timing_behind_tree
read_spef $build/final.spef

set port [get_ports $scan_enable_port]
foreach scene {shift_slow shift_fast} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from $port -path_delay $side -scenes $scene -group_path_count 1]
    if {![llength $paths]} { error "scan enable slack: no $check path from $scan_enable_port in $scene" }
    set worst [lindex $paths 0]
    puts [format "%s %s %s: %+.3f ns at %s" $level $scene $check [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
