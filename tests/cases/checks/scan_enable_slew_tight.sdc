# Bad case for the scan enable slew check: a data limit of 5 ps, which no buffer meets
source tests/cases/checks/scan_enable.sdc
set_max_transition 0.005 [current_design]
