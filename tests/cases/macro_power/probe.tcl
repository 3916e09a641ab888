# Case for make macro-power-probe: the power that a timer gives one
# 1024 x 32 SRAM at 120 MHz, with writes on 23.7%, 50% and 100% of the
# cycles and no reads. With the enables counted as one signal the write
# energy (58.9 pJ) would grow with the duty (1.67, 3.53 and 7.07 mW);
# weighted as independent pins it grows with the duty's square.
read_liberty $::env(SRAM_TYP_LIB)
read_verilog $::env(PROBE_NETLIST)
link_design t
create_clock -period 8.333 [get_ports clk]
set_power_activity -input -activity 0.0 -duty 0.0
foreach duty {0.237 0.5 1.0} {
  set_power_activity -input_ports we -activity 0.0001 -duty $duty
  set_power_activity -input_ports re -activity 0.0001 -duty 0.0
  set power [lindex [sta::instance_power [get_cells u] [sta::cmd_scene]] 3]
  puts [format "macro power probe: write duty %.3f, %.3f mW" $duty [expr {$power * 1e3}]]
}
