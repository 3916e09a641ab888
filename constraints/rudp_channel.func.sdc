# rudp_channel, functional mode

set clk_period 8.333
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan shift and test bypasses are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Clock gates and reset bypasses follow their functional controls
set_case_analysis 0 [get_ports test_mode]

source constraints/rudp_channel.ports.sdc
