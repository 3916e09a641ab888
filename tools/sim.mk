# Simulator commands of the testbench runs

# One call compiles and runs. The cache keeps the compiled design between
# runs, and one thread keeps a run repeatable.
BENCH_SIM = poppy sim --threads 1 --timescale 1ns/1ps -notimingchecks --cache $(BENCH_BUILD)/sim-cache

# Its warnings come after the bench's last line, so the verdict skips them
BENCH_SIM_NOTES = -e '^poppy: ' -e ': warning: '

# Sources, top, plusargs, log
define bench_simulate
$(BENCH_SIM) $(1) --top $(2) $(3) > $(4) 2>&1
endef
