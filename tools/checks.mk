# Simulator and timer commands of the project's own checks (mk/checks.mk)

# Netlist runs with the kit's cell models and without their specify blocks,
# so that every register starts unknown and no path has a delay
CHECKS_NETLIST_SIM = poppy sim --threads 1 --timescale 1ns/1ps -nospecify

# RTL runs in four states from an unknown start. Timing checks are off as in
# the bench's runs, since the SRAM model raises hold checks on zero-delay edges.
CHECKS_RTL_SIM = poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -notimingchecks

# Timing sessions, OpenROAD Tcl
CHECKS_TIMER = laypnr -exit

# A product's defines, NAME=VALUE words, on the simulator's command line
CHECKS_SIM_DEFINES = $(addprefix +define+,$(1))
