# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
EQUIV_RUN = $(PYTHON) tools/eqcheck.py
SIM_RUN = poppy sim

# The equivalence target under the checker's name
.PHONY: eqcheck-rudp_channel
eqcheck-rudp_channel: equiv-rudp_channel
