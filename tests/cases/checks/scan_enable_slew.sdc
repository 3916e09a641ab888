# Good case for the scan enable slew check: the case's shift constraints with the 1.0 ns data limit
source tests/cases/checks/scan_enable.sdc
set_max_transition 1.0 [current_design]
