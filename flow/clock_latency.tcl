# Mean register latency of each clock on the final layout, by mode and corner

source flow/common.tcl
read_physical
read_corner_libraries
read_db $build/final.odb
read_timing_behind_tree
read_extraction $build/final.spef

set out [open $::env(LATENCY_OUT) w]
foreach mode {func shift} {
  set_mode $mode
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $clock ${mode}_$corner]
      puts $out [format "latency %s %s %s %.3f" $mode $clock $corner $mean]
    }
    set reference [at_mean_arrival $clock]
    puts $out "reference $mode $clock [get_full_name [lindex $reference 3]]"
  }
}
close $out
