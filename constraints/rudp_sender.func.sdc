# rudp_sender, functional mode

set clk_period 8.333
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Scan shift and test bypasses are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Clock gates and reset bypasses follow their functional controls
set_case_analysis 0 [get_ports test_mode]

source constraints/rudp_sender.ports.sdc
