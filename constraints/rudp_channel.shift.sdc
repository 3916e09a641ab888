# rudp_channel, scan shift mode

set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock gates are forced open and asynchronous resets held off in shift and
# in capture alike, and the tester changes test_mode only with the clocks
# stopped, so it stays constant here
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, not held at 1: the tester switches it between shift
# and capture at the shift rate, so its path to the enable of every scan
# flop is timed in this mode, setup and hold, from the port budget below

source constraints/rudp_channel.ports.sdc
