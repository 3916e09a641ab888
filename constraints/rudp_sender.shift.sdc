# rudp_sender, scan shift mode

set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# Clock gates are forced open and asynchronous resets held off while shifting
set_case_analysis 1 [get_ports test_mode]

source constraints/rudp_sender.ports.sdc
