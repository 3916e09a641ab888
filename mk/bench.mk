# Top-level testbench in the simulator and in Verilator, and the model's case files

include tools/sim.mk

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

BENCH_BUILD := build/bench
BENCH_TOP := rudp_sender_tb
BENCH_PERIOD_NS := 8.333

# Runs and their plusargs; RUN picks some of them
BENCH_RUNS := workload short random lost_one bad_acks config framing timeouts wrap resets ring
BENCH_PLUSARGS_random := +test=random +seed=1
RUN ?= $(BENCH_RUNS)
bench_plusargs = $(or $(BENCH_PLUSARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD_NS)

# Design, kit models and bench; the bench reads tests/cases at run time
BENCH_RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_KIT := \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_FILES := tb/rudp_tb_pkg.sv tb/rudp_farm_pkg.sv tb/rudp_sender_tb.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_KIT) $(BENCH_FILES)
BENCH_DEPENDS := $(BENCH_SOURCES) tb/rudp_sender_tb_runs.svh

# A run passes when the last line it prints, the simulators' own reports and warnings aside, is BENCH PASS
BENCH_VERDICT = grep -v -e '^- ' $(BENCH_SIM_NOTES) $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench bench-verilator cases check-cases model-test bench-always

bench: $(foreach run,$(RUN),$(BENCH_BUILD)/sim/$(run).log)
	@passed=0; failed=0; \
	for run in $(RUN); do \
	  if test "$$(cat $(BENCH_BUILD)/sim/$$run.status)" = 0 && $(call BENCH_VERDICT,$(BENCH_BUILD)/sim/$$run.log); \
	  then echo "PASS $$run"; passed=$$((passed + 1)); \
	  else echo "FAIL $$run ($(BENCH_BUILD)/sim/$$run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BENCH_BUILD)/sim/%.log: bench-always
	@mkdir -p $(@D)
	@echo "simulator run $* ($(call bench_plusargs,$*))"
	@$(call bench_simulate,$(BENCH_SOURCES),$(BENCH_TOP),$(call bench_plusargs,$*),$@); echo $$? > $(basename $@).status

# Built and run as sign-off builds the bench, with the runs' total time
BENCH_VERILATOR := $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

$(BENCH_VERILATOR): $(BENCH_DEPENDS)
	@mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 8 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/verilator.log; exit 1; }

bench-verilator: $(BENCH_VERILATOR)
	@mkdir -p $(BENCH_BUILD)/verilator-runs
	@passed=0; failed=0; total=0; \
	for run in $(RUN); do \
	  log=$(BENCH_BUILD)/verilator-runs/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_VERILATOR) $(call bench_plusargs,$$run) > $$log 2>&1; \
	  stop=$$(date +%s%N); \
	  time=$$(( (stop - start) / 1000000 )); total=$$((total + time)); \
	  if $(call BENCH_VERDICT,$$log); \
	  then echo "PASS $$run in $$time ms"; passed=$$((passed + 1)); \
	  else echo "FAIL $$run in $$time ms ($$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "bench-verilator: runs took $$total ms together"; \
	echo "bench-verilator: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Expected data from the reference model
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	$(PYTHON) model/make_cases.py --check

model-test:
	$(PYTHON) -m unittest model/test_model.py

bench-always:
