# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_RUN = gatesyn tools/synth.tcl
PNR_RUN = laypnr -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
EQUIV_RUN = $(PYTHON) tools/eqcheck.py
SIM_RUN = poppy sim

# The equivalence target under the checker's name
.PHONY: eqcheck-rudp_channel
eqcheck-rudp_channel: equiv-rudp_channel

# The router's rule check leaves out metal inside the wider spacing of a
# non-default rule and only warns of it (DRT-9801), so a log with that
# warning fails; log file
ROUTE_LOG_CLEAN = { test -s $(1) || { echo "$(1) is missing or empty"; false; }; } && \
  { ! grep -h 'DRT-9801' $(1) || { echo "$(1): metal inside the spacing of a non-default rule"; false; }; }
# Lines of the final stage's log after a trial ECO route that lost a clock
# net's wider spacing, which ROUTE_LOG_CLEAN must fail
ROUTE_LOG_CASE := tools/route_ndr_spacing.log
