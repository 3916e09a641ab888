# The project's own checks beside sign-off, and their bad cases

include tools/checks.mk

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2

CHECKS := build/checks
CHECK_CASES := tests/cases/checks
CHECK_LEVELS := rudp_channel rudp_sender

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
CHECK_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(CHECK_SRAM).v

# The checks read the layouts that the flow has left and never start a
# layout stage themselves, so make signoff runs the flow first. A missing
# input fails the check. The routed netlist is taken once the flow has one,
# the placed one until then.
checked_stage = $(if $(wildcard build/$(1)/final.v),final,5_place)
checked_netlist = build/$(1)/$(call checked_stage,$(1)).v

# Command, log, check's name, message that the failure must show
define expect_failure
if { $(1); } > $(2) 2>&1; then cat $(2); echo "selftest: $(3) passed a bad case"; exit 1; fi; \
grep -q "$(4)" $(2) || { cat $(2); echo "selftest: $(3) failed a bad case for another reason"; exit 1; }; \
echo "selftest: $(3) fails as it should: $(4)"
endef

.PHONY: checks checks-selftest scan-shift xcheck

checks: scan-shift xcheck

# Scan shift through every chain

SCAN_NETLISTS_rudp_channel = $(call checked_netlist,rudp_channel)
SCAN_NETLISTS_rudp_sender = $(call checked_netlist,rudp_channel) $(call checked_netlist,rudp_sender)
SCAN_BLOCKS_rudp_channel :=
SCAN_BLOCKS_rudp_sender := --block-report rudp_channel=build/rudp_channel/logs/5_place.log

# Level, netlists, chain report, block reports, work folder
define scan_shift
$(PYTHON) scripts/check_scan_shift.py prepare --top $(1) --netlist $(2) --chain-report $(3) $(4) \
  --liberty $(CHECK_LIBERTY_slow) --models $(CELL_MODELS) --udp $(CELL_PRIMITIVES) \
  --macro-models $(SRAM_MODELS) --work $(5) && \
{ $(CHECKS_NETLIST_SIM) -f $(5)/files.f --top scan_shift_tb > $(5)/sim.log 2>&1; \
  $(PYTHON) scripts/check_scan_shift.py judge --work $(5) --log $(5)/sim.log --status $$?; }
endef

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift: scan-shift-$(1)
scan-shift-$(1):
	@mkdir -p $(CHECKS)/scan_$(1)
	@echo "scan shift of $$(SCAN_NETLISTS_$(1))"
	@$$(call scan_shift,$(1),$$(SCAN_NETLISTS_$(1)),build/$(1)/logs/5_place.log,$$(SCAN_BLOCKS_$(1)),$(CHECKS)/scan_$(1))
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# Unknown control outputs after the shortest reset, on RTL in four states

XCHECK_RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_KIT = $(SRAM_MODELS) $(CELL_PRIMITIVES) $(CELL_MODELS)

# Extra files and defines, log
define xcheck_run
{ $(CHECKS_RTL_SIM) $(XCHECK_RTL) $(XCHECK_KIT) $(1) $(CHECK_CASES)/xcheck_tb.sv --top xcheck_tb > $(2) 2>&1; \
  status=$$?; grep '^xcheck\|XCHECK' $(2); test $$status -eq 0 && grep -qx 'XCHECK PASS' $(2); }
endef

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@$(call xcheck_run,,$(CHECKS)/xcheck/sim.log) || { echo "xcheck: FAIL ($(CHECKS)/xcheck/sim.log)"; exit 1; }
	@echo "xcheck: PASS"

# Bad cases

checks-selftest:
	@mkdir -p $(CHECKS)/selftest
	@{ $(call scan_shift,scan_case,$(CHECK_CASES)/scan_case.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_case); } \
	  > $(CHECKS)/selftest/scan_case.log 2>&1 || { cat $(CHECKS)/selftest/scan_case.log; \
	  echo "selftest: the scan shift check failed its good case"; exit 1; }
	@echo "selftest: scan shift passes its good case"
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_enable_tied.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_enable_tied),$(CHECKS)/selftest/scan_enable_tied.log,scan shift,chain 0 should pass the pattern after 3 shifts)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_mixed_clocks.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_mixed_clocks),$(CHECKS)/selftest/scan_mixed_clocks.log,scan shift,chain 0 mixes clocks)
	@$(call expect_failure,$(call xcheck_run,+define+XCHECK_DUT=xcheck_unreset_sender $(CHECK_CASES)/xcheck_unreset_sender.sv,$(CHECKS)/selftest/xcheck_unreset.sim.log),$(CHECKS)/selftest/xcheck_unreset.log,xcheck,mac1_valid unknown at)
