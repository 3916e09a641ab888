# Interface assertions bound on both sides of every boundary, and the
# acknowledgment latency at all four channel positions

include tools/assertions.mk

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk

ASSERTIONS_BUILD := build/assertions
ASSERTIONS_CHECK = $(PYTHON) tb/assertions/check_run.py --pending tb/assertions/pending
ASSERTIONS_INCLUDES := tb/assertions

# Assertion modules, then the bind files that place them
ASSERTIONS_MODULES := \
  tb/assertions/rudp_ack_latency_pkg.sv \
  tb/assertions/rudp_stream_sva.sv \
  tb/assertions/rudp_intake_sva.sv \
  tb/assertions/rudp_ack_sva.sv \
  tb/assertions/rudp_mac_sva.sv \
  tb/assertions/rudp_ring_sva.sv \
  tb/assertions/rudp_partition_sva.sv \
  tb/assertions/rudp_window_probe.sv \
  tb/assertions/rudp_ack_latency_monitor.sv
ASSERTIONS_BINDS := \
  tb/assertions/rudp_sender_bind.sv \
  tb/assertions/rudp_channel_bind.sv \
  tb/assertions/rudp_sender_tb_bind.sv

# Design, kit models and bench. Each product runs with its own defines and
# the SRAM models of its top and partition.
ASSERTIONS_RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
assertions_kit = \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach master,$(sort $(SRAMS_$(1)) $(SRAMS_$(PARTITION_OF_$(1)))),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(master).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
ASSERTIONS_BENCH := tb/rudp_tb_pkg.sv tb/rudp_farm_pkg.sv tb/rudp_sender_tb.sv
ASSERTIONS_BENCH_TOP := rudp_sender_tb

# Bench runs that carry acknowledgments to every channel. A run is given
# +test=NAME unless it has plusargs of its own. The resets run sends a ring
# frame into a busy node on purpose, and the ring rule must report it.
ASSERTIONS_RUNS := workload short random random2 random3 config framing wrap resets
ASSERTIONS_PLUSARGS_random := +test=random +seed=1
ASSERTIONS_PLUSARGS_random2 := +test=random +seed=2
ASSERTIONS_PLUSARGS_random3 := +test=random +seed=3
ASSERTIONS_EXPECTED_resets := one_frame_on_ring
assertions_plusargs = $(or $(ASSERTIONS_PLUSARGS_$(1)),+test=$(1))

# Top level
assertions_sources = $(call assertions_defines,$(DEFINES_$(1))) rtl/rudp_pkg.sv $(ASSERTIONS_MODULES) \
  $(call assertions_kit,$(1)) $(filter-out rtl/rudp_pkg.sv,$(ASSERTIONS_RTL)) $(ASSERTIONS_BENCH) $(ASSERTIONS_BINDS)

# The ring run sends frames into a busy node on purpose and carries no
# acknowledgments, so only its ring overrun reports are expected
ASSERTIONS_RING_RUNS := ring
ASSERTIONS_EXPECTED_ring := one_frame_on_ring

.PHONY: assertions assertions-ring assertions-selftest assertions-always

# Runs of one product: top level, suffix, folder. make assertions runs
# both products, and assertions-1k the derivative alone.
define assertions_rules
.PHONY: assertions$(2) assertions-ring$(2)
$(if $(2),assertions: assertions$(2))

assertions$(2): $$(foreach run,$$(ASSERTIONS_RUNS),$(3)/design/$$(run).log)
	@passed=0; failed=0; \
	$$(foreach run,$$(ASSERTIONS_RUNS), \
	  if $$(ASSERTIONS_CHECK) --name $$(run)$(2) --log $(3)/design/$$(run).log \
	    --status $(3)/design/$$(run).status \
	    $$(foreach rule,$$(ASSERTIONS_EXPECTED_$$(run)),--expect-rule $$(rule)); \
	  then passed=$$$$((passed + 1)); else failed=$$$$((failed + 1)); fi;) \
	echo "assertions$(2): $$$$passed passed, $$$$failed failed"; \
	test $$$$failed -eq 0

$(3)/design/%.log: assertions-always
	@mkdir -p $$(@D)
	@rm -f $$@ $$(basename $$@).status
	@echo "assertion run $$*$(if $(2), of $(1)) ($$(call assertions_plusargs,$$*)$$(if $$(DEFINES_$(1)), with $$(DEFINES_$(1))))"
	@$$(call assertions_simulate,$$(call assertions_sources,$(1)),$$(ASSERTIONS_BENCH_TOP),$$(call assertions_plusargs,$$*),$$@)

assertions-ring$(2): $$(foreach run,$$(ASSERTIONS_RING_RUNS),$(3)/design/$$(run).log)
	@passed=0; failed=0; \
	$$(foreach run,$$(ASSERTIONS_RING_RUNS), \
	  if $$(ASSERTIONS_CHECK) --name $$(run)$(2) --log $(3)/design/$$(run).log \
	    --status $(3)/design/$$(run).status --no-latency \
	    $$(foreach rule,$$(ASSERTIONS_EXPECTED_$$(run)),--expect-rule $$(rule)); \
	  then passed=$$$$((passed + 1)); else failed=$$$$((failed + 1)); fi;) \
	echo "assertions-ring$(2): $$$$passed passed, $$$$failed failed"; \
	test $$$$failed -eq 0
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call assertions_rules,$(top),$(call target_suffix,$(top)),$(ASSERTIONS_BUILD)$(call level_suffix,$(top)))))

# Each assertion module shown failing on a broken stimulus, and passing on a clean one
ASSERTIONS_CASE_LIST := tests/cases/assertions/cases.txt
ASSERTIONS_CASES := $(shell awk '!/^\#/ && NF >= 3 {print $$1 "." $$2}' $(ASSERTIONS_CASE_LIST))
ASSERTIONS_CASE_SOURCES := rtl/rudp_pkg.sv $(ASSERTIONS_MODULES)

assertions-selftest: $(foreach case,$(ASSERTIONS_CASES),$(ASSERTIONS_BUILD)/selftest/$(case).log)
	@passed=0; failed=0; \
	for case in $(ASSERTIONS_CASES); do \
	  if $(ASSERTIONS_CHECK) --name $$case --cases $(ASSERTIONS_CASE_LIST) --case $$case \
	    --log $(ASSERTIONS_BUILD)/selftest/$$case.log \
	    --status $(ASSERTIONS_BUILD)/selftest/$$case.status; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "assertions-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(ASSERTIONS_BUILD)/selftest/%.log: assertions-always
	@mkdir -p $(@D)
	@rm -f $@ $(basename $@).status
	@$(call assertions_simulate,$(ASSERTIONS_CASE_SOURCES) tests/cases/assertions/$(basename $*).sv,$(basename $*),+fault=$(subst .,,$(suffix $*)),$@)
