# Bad case of the budgets: port constraints that cover the fragment bus alone
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
set north_budget 5.5
set_input_delay {*}$clk_ref -max $north_budget [get_ports {frag_*}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {frag_*}]
