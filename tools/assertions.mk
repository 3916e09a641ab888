# Simulator commands of the assertion runs

# One call compiles and runs. The exit status is 1 after any $error or failed
# assertion, and one thread keeps a run repeatable. Time unit and timing
# checks are set as for the bench's own runs, since the kit's SRAM model
# raises hold checks on every zero-delay RTL edge.
ASSERTIONS_SIM := poppy sim --threads 1 --seed 1 --timescale 1ns/1ps -notimingchecks

# Sources, top, plusargs and log, with the exit status written beside the log
define assertions_simulate
$(ASSERTIONS_SIM) $(addprefix +incdir+,$(ASSERTIONS_INCLUDES)) $(1) --top $(2) $(3) > $(4) 2>&1; \
echo $$? > $(basename $(4)).status
endef

# A product's defines, NAME=VALUE words
assertions_defines = $(addprefix +define+,$(1))
