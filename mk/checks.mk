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
CHECK_LIBERTY_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
CHECK_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_REF)/sg13g2_sram/lib/$(CHECK_SRAM)_fast_1p32V_m55C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(CHECK_SRAM).v

# The checks read the layouts that the flow has left and never start a
# layout stage themselves, so make signoff runs the flow first. A missing
# input fails the check. The routed netlist is taken once the flow has one,
# the placed one until then. The top's folder can be another layout of it,
# such as the ECO's (mk/eco.mk).
CHECK_BUILD_rudp_channel := build/rudp_channel
CHECK_BUILD_rudp_sender := build/rudp_sender
checked_stage = $(if $(wildcard $(CHECK_BUILD_$(1))/final.v),final,5_place)
checked_netlist = $(CHECK_BUILD_$(1))/$(call checked_stage,$(1)).v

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

# Flat timing of the top with the four partitions linked in

FLAT := $(CHECKS)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
# Twelve sessions run side by side
FLAT_THREADS ?= 1

# The buses are planned for functional timing. Scan shift holds every
# functional input of a register off, so most bus segments have no path there.
FLAT_BUSES_func := scripts/flat_buses.tcl
FLAT_BUSES_shift :=
FLAT_PORTS_func := scripts/flat_ports.tcl
FLAT_PORTS_shift :=
# Functional mode holds the scan enable at 0, so it is timed in scan shift only
FLAT_SCAN_ENABLE_func :=
FLAT_SCAN_ENABLE_shift := scan_en
SCAN_PINS := SCE SCD
CHECK_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/$(CHECK_SRAM).lef
CHANNEL_LEF := build/rudp_channel/views/rudp_channel.lef
CHANNEL_LIB := build/rudp_channel/views/rudp_channel.slow.lib

# The sign-off run's extracted SPEF of a level at a corner, once the level is
# routed. A run of some groups alone names its own folder here.
SIGNOFF_OUT_rudp_channel ?= build/signoff/rudp_channel
SIGNOFF_OUT_rudp_sender ?= build/signoff/rudp_sender
# Sign-off names its typical corner typ_*.
signoff_corner = $(if $(filter typical,$(1)),typ,$(1))
extracted_spef = $(if $(wildcard $(CHECK_BUILD_$(1))/final.v),$(firstword $(wildcard $(SIGNOFF_OUT_$(1))/parasitics/$(call signoff_corner,$(2))_*.spef)))
flat_spef = $(or $(call extracted_spef,$(1),$(2)),$(FLAT)/$(1).estimated.spef)
flat_parasitics = $(if $(call extracted_spef,rudp_channel,$(1)),$(if $(call extracted_spef,rudp_sender,$(1)),extracted,mixed),$(if $(call extracted_spef,rudp_sender,$(1)),mixed,estimated))
flat_tree = $(if $(and $(wildcard $(CHECK_BUILD_rudp_channel)/final.v),$(wildcard $(CHECK_BUILD_rudp_sender)/final.v)),1,0)
flat_stage = $(if $(filter 1,$(flat_tree)),routed,placed)

# Level, extra LEFs, extra Liberty
define flat_layout
env THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(CHECK_LEFS) $(2)" \
  LIBS="$(CHECK_LIBERTY_slow) $(3)" DEF=$(CHECK_BUILD_$(1))/$(call checked_stage,$(1)).def \
  REPORT=$(FLAT)/$(1).layout.rpt \
  SPEF_OUT=$(if $(call extracted_spef,$(1),slow),,$(FLAT)/$(1).estimated.spef) \
  $(CHECKS_TIMER) scripts/flat_timing_layout.tcl > $(FLAT)/$(1).layout.log 2>&1 \
  || { tail -n 20 $(FLAT)/$(1).layout.log; echo "flat timing: the layout of $(1) was not read"; exit 1; }
endef

# Mode, corner
define flat_session
env THREADS=$(FLAT_THREADS) LIBS="$(CHECK_LIBERTY_$(2))" TOP=rudp_sender \
  NETLISTS="$(call checked_netlist,rudp_channel) $(call checked_netlist,rudp_sender)" \
  SDC=constraints/rudp_sender.$(1).sdc TREE=$(flat_tree) STAGE=$(flat_stage) MODE=$(1) CORNER=$(2) \
  PARASITICS=$(call flat_parasitics,$(2)) SPEF=$(call flat_spef,rudp_sender,$(2)) \
  BLOCK_SPEFS="rudp_channel $(call flat_spef,rudp_channel,$(2))" BUSES=$(FLAT_BUSES_$(1)) PORTS=$(FLAT_PORTS_$(1)) \
  SCAN_ENABLE=$(FLAT_SCAN_ENABLE_$(1)) SCAN_PINS="$(SCAN_PINS)" \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(FLAT)/$(1)_$(2).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1
endef

# The partition alone, for its own clock arrival; corner
define channel_clocks
env THREADS=$(FLAT_THREADS) LIBS="$(CHECK_LIBERTY_$(1))" TOP=rudp_channel \
  NETLISTS="$(call checked_netlist,rudp_channel)" SDC=constraints/rudp_channel.func.sdc \
  TREE=$(flat_tree) STAGE=$(flat_stage) MODE=func CORNER=$(1) \
  PARASITICS=$(call flat_parasitics,$(1)) SPEF=$(call flat_spef,rudp_channel,$(1)) BLOCK_SPEFS= BUSES= \
  PORTS=$(FLAT_PORTS_func) SCAN_ENABLE= SCAN_PINS= \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=1 REPORT=$(FLAT)/rudp_channel_$(1).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(FLAT)/rudp_channel_$(1).log 2>&1
endef

# The partition alone in scan shift, for the scan enable from its own pin; corner
define channel_shift
env THREADS=$(FLAT_THREADS) LIBS="$(CHECK_LIBERTY_$(1))" TOP=rudp_channel \
  NETLISTS="$(call checked_netlist,rudp_channel)" SDC=constraints/rudp_channel.shift.sdc \
  TREE=$(flat_tree) STAGE=$(flat_stage) MODE=shift CORNER=$(1) \
  PARASITICS=$(call flat_parasitics,$(1)) SPEF=$(call flat_spef,rudp_channel,$(1)) BLOCK_SPEFS= BUSES= PORTS= \
  SCAN_ENABLE=$(FLAT_SCAN_ENABLE_shift) SCAN_PINS="$(SCAN_PINS)" \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(FLAT)/rudp_channel_shift_$(1).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(FLAT)/rudp_channel_shift_$(1).log 2>&1
endef

# Case's SDC, buses, report, port groups
define flat_case
env THREADS=2 LIBS="$(CHECK_LIBERTY_slow)" TOP=flat_top \
  NETLISTS="$(CHECK_CASES)/flat_block.v $(CHECK_CASES)/flat_top.v" SDC=$(1) TREE=1 STAGE=case \
  MODE=case CORNER=slow PARASITICS=none SPEF= BLOCK_SPEFS= BUSES=$(2) TIE_CELLS='sg13g2_tie*' \
  PORTS=$(4) SCAN_ENABLE= SCAN_PINS= MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(3) $(CHECKS_TIMER) scripts/flat_timing.tcl
endef

# Scan enable case: top netlist, report
define scan_enable_case
env THREADS=2 LIBS="$(CHECK_LIBERTY_slow)" TOP=scan_top \
  NETLISTS="$(CHECK_CASES)/scan_block.v $(1)" SDC=$(CHECK_CASES)/scan_enable.sdc TREE=1 STAGE=case \
  MODE=shift CORNER=slow PARASITICS=none SPEF= BLOCK_SPEFS= BUSES= PORTS= SCAN_ENABLE=scan_en SCAN_PINS="$(SCAN_PINS)" \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(2) $(CHECKS_TIMER) scripts/flat_timing.tcl
endef

.PHONY: flat-timing
checks: flat-timing
flat-timing:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/*.rpt $(FLAT)/*.spef
	@$(call flat_layout,rudp_channel,,)
	@$(call flat_layout,rudp_sender,$(CHANNEL_LEF),$(CHANNEL_LIB))
	@pids=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),{ $(call flat_session,$(mode),$(corner)); } & pids="$$pids $$!";)) \
	$(foreach corner,$(FLAT_CORNERS),{ $(call channel_clocks,$(corner)); } & pids="$$pids $$!";) \
	$(foreach corner,$(FLAT_CORNERS),{ $(call channel_shift,$(corner)); } & pids="$$pids $$!";) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	{ cat $(FLAT)/rudp_channel.layout.rpt $(FLAT)/rudp_sender.layout.rpt; \
	  for report in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).rpt)) \
	    $(foreach corner,$(FLAT_CORNERS),$(FLAT)/rudp_channel_$(corner).rpt $(FLAT)/rudp_channel_shift_$(corner).rpt); do \
	    test -f $$report || { echo "FAIL: $$report was not written"; continue; }; \
	    grep -h '^FAIL\|^flat timing\|^timing of\|^clocks of' $$report; done; \
	  test -f $(FLAT)/func_slow.rpt && sed -n '/^bus /,/^$$/p' $(FLAT)/func_slow.rpt; \
	  $(PYTHON) scripts/scan_enable.py $(foreach corner,$(FLAT_CORNERS),$(FLAT)/shift_$(corner).rpt) \
	    $(foreach corner,$(FLAT_CORNERS),$(FLAT)/rudp_channel_shift_$(corner).rpt) \
	    || echo "FAIL: the scan enable lines were not all read"; } | tee $(FLAT)/summary.txt; \
	if [ $$failed -ne 0 ] || grep -q '^FAIL' $(FLAT)/summary.txt; then \
	  echo "flat-timing: FAIL (reports in $(FLAT))"; exit 1; fi; \
	echo "flat-timing: PASS (reports in $(FLAT))"

# Clock balance of the flat design: each partition's registers within 0.10 ns
# of the top's own mean at every corner, all clk registers within 0.40 ns at
# the slow corner, and the top's own mean within 0.05 ns of release 1.3's
# hand-off (run release-8), which the chip balances to

CLOCK_BALANCE = $(PYTHON) scripts/check_clock_balance.py --top rudp_sender \
  --partitions u_channel0 u_channel1 u_channel2 u_channel3 \
  --top-mean slow=2.365 --top-mean typical=1.459 --top-mean fast=0.942 \
  --mean-tolerance 0.05 --offset-limit 0.10 --spread-limit 0.40
CLOCK_BALANCE_CASES := $(CHECK_CASES)/clock_balance
clock_balance_reports = $(foreach corner,slow typical fast,--report $(corner)=$(1)_$(corner).rpt)

.PHONY: clock-balance clock-balance-selftest
checks: clock-balance
clock-balance: flat-timing
	@$(CLOCK_BALANCE) $(call clock_balance_reports,$(FLAT)/func) > $(CHECKS)/clock_balance.txt; \
	status=$$?; cat $(CHECKS)/clock_balance.txt; exit $$status

checks-selftest: clock-balance-selftest
clock-balance-selftest:
	@mkdir -p $(CHECKS)/selftest
	@$(CLOCK_BALANCE) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/balanced) > $(CHECKS)/selftest/clock_balance_good.log 2>&1 \
	  || { cat $(CHECKS)/selftest/clock_balance_good.log; echo "selftest: the clock balance check failed its good case"; exit 1; }
	@echo "selftest: clock balance passes its good case"
	@$(call expect_failure,$(CLOCK_BALANCE) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/release_1_3),$(CHECKS)/selftest/clock_balance_release_1_3.log,clock balance,slow: u_channel1 registers -0.159 ns)
	@$(call expect_failure,$(CLOCK_BALANCE) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/release_1_3),$(CHECKS)/selftest/clock_balance_spread.log,clock balance,slow: clk registers spread over 0.507 ns)
	@$(call expect_failure,$(CLOCK_BALANCE) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/moved),$(CHECKS)/selftest/clock_balance_moved.log,clock balance,fast: the top's own mean)
	@$(call expect_failure,$(CLOCK_BALANCE) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/missing),$(CHECKS)/selftest/clock_balance_missing.log,clock balance,no clk register row of u_channel3)

# Clock arrival from the clk port to each partition's registers and to the
# top's gated groups, on the flat netlists with sign-off's parasitics, one
# report per corner for the run records

.PHONY: clock-trace
clock-trace:
	@mkdir -p $(CHECKS)/clock_trace
	@$(foreach corner,$(FLAT_CORNERS),env THREADS=$(FLAT_THREADS) LIBS="$(CHECK_LIBERTY_$(corner))" TOP=rudp_sender \
	  NETLISTS="$(call checked_netlist,rudp_channel) $(call checked_netlist,rudp_sender)" \
	  SDC=constraints/rudp_sender.func.sdc SPEF=$(call extracted_spef,rudp_sender,$(corner)) \
	  BLOCK_SPEFS="rudp_channel $(call extracted_spef,rudp_channel,$(corner))" CORNER=$(corner) \
	  REPORT=$(CHECKS)/clock_trace/$(corner).rpt $(CHECKS_TIMER) scripts/clock_trace.tcl \
	  > $(CHECKS)/clock_trace/$(corner).log 2>&1 || { tail -n 5 $(CHECKS)/clock_trace/$(corner).log; exit 1; }; )
	@head -n 9 $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/clock_trace/$(corner).rpt)

# TopMetal2 spacing of the top, on its power grid until the final DEF exists

TM2_DEF = $(if $(wildcard $(CHECK_BUILD_rudp_sender)/final.def),$(CHECK_BUILD_rudp_sender)/final.def,$(CHECK_BUILD_rudp_sender)/4_pdn.def)

.PHONY: tm2-spacing
checks: tm2-spacing
tm2-spacing:
	@$(PYTHON) scripts/check_tm2_spacing.py $(TM2_DEF) --lef $(CHECK_LEFS) $(CHANNEL_LEF)

# Clock slew against the SDCs' clock path limits, at every level, mode and corner

CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_VIEWS_rudp_channel :=
CLOCK_SLEW_VIEWS_rudp_sender = build/rudp_channel/views/rudp_channel.$(1).lib

define clock_slew_rules
.PHONY: clock-slew-$(1)
clock-slew: clock-slew-$(1)
clock-slew-$(1):
	@$(PYTHON) scripts/check_clock_slew.py --top $(1) \
	  --sdc func=constraints/$(1).func.sdc shift=constraints/$(1).shift.sdc \
	  --netlist $$(call checked_netlist,$(1)) --tree $$(if $$(wildcard $$(CHECK_BUILD_$(1))/final.v),1,0) \
	  --liberty $$(foreach corner,$(CLOCK_SLEW_CORNERS),"$$(corner)=$$(CHECK_LIBERTY_$$(corner)) $$(call CLOCK_SLEW_VIEWS_$(1),$$(corner))") \
	  --spef $$(foreach corner,$(CLOCK_SLEW_CORNERS),$$(if $$(call extracted_spef,$(1),$$(corner)),$$(corner)=$$(call extracted_spef,$(1),$$(corner)))) \
	  --timer "$(CHECKS_TIMER)" --threads $(FLAT_THREADS) --work $(CHECKS)/clock_slew
endef

.PHONY: clock-slew
checks: clock-slew

# Worst transition on scan_en's tree in scan shift, at every corner, against
# the SDC's data limit. Sign-off's extraction of a corner is read where the
# run has one, and the flow's final SPEF otherwise.

SCAN_SLEW_CORNERS := slow typical fast
scan_slew_spef = $(or $(call extracted_spef,$(1),$(2)),$(CHECK_BUILD_$(1))/final.spef)

define scan_enable_slew_rules
.PHONY: scan-enable-slew-$(1)
scan-enable-slew: scan-enable-slew-$(1)
scan-enable-slew-$(1):
	@$(PYTHON) scripts/check_scan_enable_slew.py --top $(1) --sdc constraints/$(1).shift.sdc \
	  --netlist $$(CHECK_BUILD_$(1))/final.v \
	  --liberty $$(foreach corner,$(SCAN_SLEW_CORNERS),"$$(corner)=$$(CHECK_LIBERTY_$$(corner)) $$(call CLOCK_SLEW_VIEWS_$(1),$$(corner))") \
	  --spef $$(foreach corner,$(SCAN_SLEW_CORNERS),$$(corner)=$$(call scan_slew_spef,$(1),$$(corner))) \
	  --timer "$(CHECKS_TIMER)" --threads $(FLAT_THREADS) --work $(CHECKS)/scan_enable_slew
endef

.PHONY: scan-enable-slew
checks: scan-enable-slew
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_enable_slew_rules,$(level))))

# Floorplan and scan targets of every placed level, the tops' unit regions too
checks: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Every pin of every level where its assignment puts it
checks: check-pins

# Other nets' Metal2 over the spare and revision pins of each routed level

SPARE_ACCESS_CASES := tests/cases/spare_access
SPARE_ACCESS_LEFS_rudp_channel = $(CHECK_LEFS)
SPARE_ACCESS_LEFS_rudp_sender = $(CHECK_LEFS) $(CHANNEL_LEF)

define spare_access_rules
.PHONY: spare-access-$(1)
spare-access: spare-access-$(1)
spare-access-$(1):
	@$(PYTHON) scripts/check_spare_access.py $(CHECK_BUILD_$(1))/final.def --level $(1) \
	  --settings flow/settings/$(1).tcl --lef $$(SPARE_ACCESS_LEFS_$(1))
endef

.PHONY: spare-access
checks: spare-access
$(foreach level,$(CHECK_LEVELS),$(eval $(call spare_access_rules,$(level))))

# Case of the spare access check, whose settings name the top's revision unit
spare_access_case = $(PYTHON) scripts/check_spare_access.py $(SPARE_ACCESS_CASES)/$(1).def \
  --settings $(SPARE_ACCESS_CASES)/settings.tcl --lef $(CHECK_LEFS)

$(foreach level,$(CHECK_LEVELS),$(eval $(call clock_slew_rules,$(level))))

# Bad cases

checks-selftest:
	@mkdir -p $(CHECKS)/selftest
	@{ $(call scan_shift,scan_case,$(CHECK_CASES)/scan_case.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_case); } \
	  > $(CHECKS)/selftest/scan_case.log 2>&1 || { cat $(CHECKS)/selftest/scan_case.log; \
	  echo "selftest: the scan shift check failed its good case"; exit 1; }
	@echo "selftest: scan shift passes its good case"
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_enable_tied.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_enable_tied),$(CHECKS)/selftest/scan_enable_tied.log,scan shift,chain 0 should pass the pattern after 3 shifts)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_mixed_clocks.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_mixed_clocks),$(CHECKS)/selftest/scan_mixed_clocks.log,scan shift,chain 0 mixes clocks)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_spare_loose.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_spare_loose),$(CHECKS)/selftest/scan_spare_loose.log,scan shift,spare flop spare_c00_flop_0 has SCE not tied low)
	@$(call expect_failure,$(call xcheck_run,+define+XCHECK_DUT=xcheck_unreset_sender $(CHECK_CASES)/xcheck_unreset_sender.sv,$(CHECKS)/selftest/xcheck_unreset.sim.log),$(CHECKS)/selftest/xcheck_unreset.log,xcheck,mac1_valid unknown at)
	@$(call flat_case,$(CHECK_CASES)/flat.sdc,$(CHECK_CASES)/flat_buses.tcl,$(CHECKS)/selftest/flat.rpt,$(CHECK_CASES)/flat_ports.tcl) \
	  > $(CHECKS)/selftest/flat.log 2>&1 || { cat $(CHECKS)/selftest/flat.log; \
	  echo "selftest: the flat timing check failed its good case"; exit 1; }
	@echo "selftest: flat timing passes its good case"
	@$(call expect_failure,$(call flat_case,$(CHECK_CASES)/flat_tight.sdc,$(CHECK_CASES)/flat_buses.tcl,$(CHECKS)/selftest/flat_tight.rpt,),$(CHECKS)/selftest/flat_tight.log,flat timing,flat timing case slow: FAIL)
	@$(call expect_failure,$(call flat_case,$(CHECK_CASES)/flat.sdc,$(CHECK_CASES)/flat_buses_wrong.tcl,$(CHECKS)/selftest/flat_wrong.rpt,),$(CHECKS)/selftest/flat_wrong.log,flat timing,FAIL: bus case bus: query)
	@$(call expect_failure,$(call flat_case,$(CHECK_CASES)/flat.sdc,$(CHECK_CASES)/flat_buses.tcl,$(CHECKS)/selftest/flat_unheld.rpt,$(CHECK_CASES)/flat_ports_unheld.tcl),$(CHECKS)/selftest/flat_unheld.log,flat timing,FAIL: port group clock in: no setup path)
	@{ $(call scan_enable_case,$(CHECK_CASES)/scan_top.v,$(CHECKS)/selftest/scan_enable.rpt) && \
	  $(PYTHON) scripts/scan_enable.py $(CHECKS)/selftest/scan_enable.rpt; } > $(CHECKS)/selftest/scan_enable.log 2>&1 \
	  || { cat $(CHECKS)/selftest/scan_enable.log; echo "selftest: the scan enable check failed its good case"; exit 1; }
	@echo "selftest: scan enable passes its good case"
	@$(call expect_failure,$(call scan_enable_case,$(CHECK_CASES)/scan_top_unreached.v,$(CHECKS)/selftest/scan_enable_unreached.rpt),$(CHECKS)/selftest/scan_enable_unreached.log,scan enable,does not reach 1 scan flops)
	@$(call expect_failure,$(call scan_enable_case,$(CHECK_CASES)/scan_top_spare_loose.v,$(CHECKS)/selftest/scan_enable_spare_loose.rpt),$(CHECKS)/selftest/scan_enable_spare_loose.log,scan enable,does not reach 1 scan flops. e.g. spare_c00_flop_0/SCE)
	@$(call expect_failure,$(PYTHON) scripts/scan_enable.py $(CHECK_CASES)/scan_enable_garbled.rpt,$(CHECKS)/selftest/scan_enable_garbled.log,scan enable,scan enable line not read)
	@$(PYTHON) scripts/check_tm2_spacing.py $(CHECK_CASES)/tm2_apart.def --lef $(CHECK_LEFS) > $(CHECKS)/selftest/tm2_apart.log 2>&1 \
	  || { cat $(CHECKS)/selftest/tm2_apart.log; echo "selftest: the TopMetal2 spacing check failed its good case"; exit 1; }
	@echo "selftest: TopMetal2 spacing passes its good case"
	@$(call expect_failure,$(PYTHON) scripts/check_tm2_spacing.py $(CHECK_CASES)/tm2_close.def --lef $(CHECK_LEFS),$(CHECKS)/selftest/tm2_close.log,TopMetal2 spacing,FAIL: 3.000 um between)
	@$(call spare_access_case,good) > $(CHECKS)/selftest/spare_access_good.log 2>&1 \
	  || { cat $(CHECKS)/selftest/spare_access_good.log; echo "selftest: the spare access check failed its good case"; exit 1; }
	@echo "selftest: spare access passes its good case"
	@$(call expect_failure,$(call spare_access_case,bad_covered),$(CHECKS)/selftest/spare_access_covered.log,spare access,COVERED spare pin spare_c00_nand2_0/B (spare_c00_tie_0_net) under Metal2 of u_logic.data)
	@$(call expect_failure,$(call spare_access_case,bad_revision),$(CHECKS)/selftest/spare_access_revision.log,spare access,COVERED revision pin u_revision.g_bit\[0\].u_high/L_HI)
	@$(call expect_failure,$(call spare_access_case,bad_obstruction),$(CHECKS)/selftest/spare_access_obstruction.log,spare access,OBSTRUCTION on Metal2 left in the layout)
	@$(PYTHON) scripts/check_clock_slew.py --top flat_block --sdc case=$(CHECK_CASES)/clock_slew_loose.sdc \
	  --netlist $(CHECK_CASES)/flat_block.v --liberty "slow=$(CHECK_LIBERTY_slow)" "fast=$(CHECK_LIBERTY_fast)" \
	  --timer "$(CHECKS_TIMER)" --threads 2 --work $(CHECKS)/selftest/clock_slew_loose > $(CHECKS)/selftest/clock_slew_loose.log 2>&1 \
	  || { cat $(CHECKS)/selftest/clock_slew_loose.log; echo "selftest: the clock slew check failed its good case"; exit 1; }
	@echo "selftest: clock slew passes its good case"
	@$(call expect_failure,$(PYTHON) scripts/check_clock_slew.py --top flat_block --sdc case=$(CHECK_CASES)/clock_slew_unset.sdc --netlist $(CHECK_CASES)/flat_block.v --liberty "slow=$(CHECK_LIBERTY_slow)" --timer "$(CHECKS_TIMER)" --threads 2 --work $(CHECKS)/selftest/clock_slew_unset,$(CHECKS)/selftest/clock_slew_unset.log,clock slew,mode case ($(CHECK_CASES)/clock_slew_unset.sdc) sets no set_max_transition -clock_path)
	@$(call expect_failure,$(PYTHON) scripts/check_clock_slew.py --top flat_block --sdc case=$(CHECK_CASES)/clock_slew_tight.sdc --netlist $(CHECK_CASES)/flat_block.v --liberty "slow=$(CHECK_LIBERTY_slow)" "fast=$(CHECK_LIBERTY_fast)" --timer "$(CHECKS_TIMER)" --threads 2 --work $(CHECKS)/selftest/clock_slew_tight,$(CHECKS)/selftest/clock_slew_tight.log,clock slew,OVER capture/CLK slew)

SCAN_SLEW_CASE = $(PYTHON) scripts/check_scan_enable_slew.py --top scan_top --sdc $(1) \
  --netlist $(CHECK_CASES)/scan_block.v $(CHECK_CASES)/scan_top.v --liberty "slow=$(CHECK_LIBERTY_slow)" \
  --spef slow=none --timer "$(CHECKS_TIMER)" --work $(CHECKS)/selftest/$(2)

checks-selftest: scan-enable-slew-selftest
.PHONY: scan-enable-slew-selftest
scan-enable-slew-selftest:
	@mkdir -p $(CHECKS)/selftest
	@$(call SCAN_SLEW_CASE,$(CHECK_CASES)/scan_enable_slew.sdc,scan_slew_good) > $(CHECKS)/selftest/scan_slew_good.log 2>&1 \
	  || { cat $(CHECKS)/selftest/scan_slew_good.log; echo "selftest: the scan enable slew check failed its good case"; exit 1; }
	@echo "selftest: scan enable slew passes its good case"
	@$(call expect_failure,$(call SCAN_SLEW_CASE,$(CHECK_CASES)/scan_enable_slew_tight.sdc,scan_slew_tight),$(CHECKS)/selftest/scan_slew_tight.log,scan enable slew,OVER u_block0/capture/SCE slew)
	@$(call expect_failure,$(call SCAN_SLEW_CASE,$(CHECK_CASES)/scan_enable.sdc,scan_slew_unset),$(CHECKS)/selftest/scan_slew_unset.log,scan enable slew,sets no set_max_transition on the design)

# The placement stage's scan enable tree on a case netlist: the good case
# and two that must fail, an inverted enable pin and a slew target no size
# can meet

TREE_CASES := tests/cases/scan_enable_tree
TREE_WORK := $(CHECKS)/selftest/scan_enable_tree

# Netlist, extra settings
define tree_case
env LEVEL=rudp_channel BUILD_DIR=$(TREE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 BLOCK_LEFS= \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) CASE_NETLIST=$(1) $(2) $(PNR_RUN) $(TREE_CASES)/run.tcl
endef

.PHONY: scan-enable-tree-selftest
checks-selftest: scan-enable-tree-selftest
scan-enable-tree-selftest:
	@mkdir -p $(TREE_WORK)/reports
	@$(PYTHON) $(TREE_CASES)/netlist.py > $(TREE_WORK)/good.v
	@$(PYTHON) $(TREE_CASES)/netlist.py --inverted > $(TREE_WORK)/inverted.v
	@$(call tree_case,$(TREE_WORK)/good.v,) > $(TREE_WORK)/good.log 2>&1 || { tail -n 20 $(TREE_WORK)/good.log; \
	  echo "selftest: the scan enable tree failed its good case"; exit 1; }
	@grep -q "scan enable tree: 40 loads, 5 buffers (0 repeaters) in 1 levels, at most 8 loads a net" $(TREE_WORK)/good.log || \
	  { tail -n 20 $(TREE_WORK)/good.log; echo "selftest: the scan enable tree's good case is not 5 buffers over 40 flops"; exit 1; }
	@echo "selftest: scan enable tree passes its good case"
	@$(call expect_failure,$(call tree_case,$(TREE_WORK)/inverted.v,),$(TREE_WORK)/inverted.log,scan enable tree,flop40/SCE takes scan_en inverted)
	@$(call expect_failure,$(call tree_case,$(TREE_WORK)/good.v,CASE_SLEW=0.1),$(TREE_WORK)/slew.log,scan enable tree,over the target of 0.100 ns)
