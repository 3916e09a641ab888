# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
EQUIV_RUN = $(PYTHON) tools/eqcheck.py
SIM_RUN = poppy sim
