# Simulator commands of the assertion runs

# One call compiles and runs. The exit status is 1 after any $error or failed
# assertion, and one thread keeps a run repeatable. The kit's SRAM model holds
# timing checks that fire on zero-delay RTL edges, so specify blocks are off.
ASSERTIONS_SIM := poppy sim --threads 1 --seed 1 -nospecify

# Sources, top, plusargs, log; the exit status is written beside the log
define assertions_simulate
$(ASSERTIONS_SIM) $(addprefix +incdir+,$(ASSERTIONS_INCLUDES)) $(1) --top $(2) $(3) > $(4) 2>&1; \
echo $$? > $(basename $(4)).status
endef
