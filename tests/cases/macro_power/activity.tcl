# Case for scripts/macro_power.py: a 120 MHz clock, writes on a quarter of the cycles, no reads
set "::so::activity(u_sram.A_CLK)" {2.4e+08 0.5}
set "::so::activity(u_sram.B_CLK)" {2.4e+08 0.5}
set "::so::activity(u_sram.A_MEN)" {3e+07 0.25}
set "::so::activity(u_sram.A_WEN)" {3e+07 0.25}
set "::so::activity(u_sram.A_REN)" {0 0}
set "::so::activity(u_sram.B_MEN)" {0 0}
set "::so::activity(u_sram.B_REN)" {0 0}
set "::so::activity(u_sram.B_WEN)" {0 0}
