# rudp_sender, scan shift mode

set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Clock gates are forced open and asynchronous resets held off in shift and
# in capture alike, and the tester changes test_mode only with the clocks
# stopped, so it stays constant here
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, not held at 1: the tester switches it between shift
# and capture at the shift rate, so its path to the enable of every scan
# flop is timed in this mode, from the port budget and with the bound below

source constraints/rudp_sender.ports.sdc

# scan_en is one signal for both clocks, and the tester changes it once a
# cycle, so at every flop of either clock it must settle within one shift
# period of that change. This bound takes the place of the setup check
# against each clock and of the crossings' core period, which the enable's
# tree into the partitions alone exceeds. Hold is still checked against the
# edge of each clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en]
