# Partition views for the top: the abstract, or the timing view of one
# corner, in files and cells named after the level's module

source flow/common.tcl
set view $::env(VIEW)
set views $build/views
file mkdir $views
read_physical

if {$view eq "lef"} {
  read_timing slow
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
  exit
}

read_timing $view
read_db $build/final.odb

# The driving cells name the slow library, and the timing model would count
# the clock port's driver into every arc, so they are left out of the view
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_sdc
set sdc_drivers {}
proc set_driving_cell {args} { lappend ::sdc_drivers $args }
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

# Functional mode holds the scan enable at 0, which would leave its pin
# without arcs, so the level above could not time it in scan shift
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]

read_spef [corner_spef $build/final.spef $view]
write_timing_model -library_name ${level}_$view -cell_name $design_top $views/$design_top.$view.lib

# Mean register latency inside the level at this corner, which the level
# above balances its own registers to. It is taken with the SDC's driver on
# the clock port, whose slew is close to that of the balance buffer in
# front of each instance's pin. With an ideal edge the registers read 0.05
# ns earlier than the flat design has them at the slow corner.
foreach arguments $sdc_drivers { set_driving_cell {*}$arguments }
set latency_file [open $views/$design_top.$view.latency w]
puts $latency_file [format "%.4f" [mean_clock_arrival clk]]
close $latency_file
