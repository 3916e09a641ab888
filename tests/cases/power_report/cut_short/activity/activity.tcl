set "::so::activity(clk)" {2.4e+08 0.5}
set "::so::activity(q_reg.CLK)" {2.4e+08 0.5}
