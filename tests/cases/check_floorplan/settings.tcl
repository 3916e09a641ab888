# Settings for the floorplan check's own cases: those of the partition, with
# the utilization of the eight flip-flops that the cases hold

set utilization 0.00155
set macro_halo 5.0
set pair_channel 42.0
set min_layer Metal1
set max_layer TopMetal1
set scan_clocks {clk 4}
set sync_first_stages {*.meta*}
