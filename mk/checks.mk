# The project's own checks beside sign-off, and their bad cases

include tools/checks.mk

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2

CHECKS := build/checks
CHECK_CASES := tests/cases/checks

# Both products are checked. A product's targets and report folder end in
# its levels' suffixes (mk/levels.mk), so release 1.4 keeps checks,
# flat-timing and build/checks, and the derivative has checks-1k,
# flat-timing-1k and build/checks_1k. Targets of one level end in the
# level's name.
check_dir = $(CHECKS)$(call level_suffix,$(1))
PRODUCT_SUFFIXES := $(sort $(foreach top,$(TOP_LEVELS),$(call target_suffix,$(top))))

.PHONY: checks checks-selftest $(addprefix checks,$(PRODUCT_SUFFIXES))
checks: $(addprefix checks,$(PRODUCT_SUFFIXES))

# Kit views. A top reads its own SRAMs and those of its partition, whose
# netlist the flat checks link in.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIBERTY_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typical := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CELL_PRIMITIVES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

level_srams = $(sort $(SRAMS_$(1)) $(SRAMS_$(PARTITION_OF_$(1))))
# Level, corner
check_liberty = $(CELL_LIBERTY_$(2)) \
  $(foreach master,$(call level_srams,$(1)),$(KIT_REF)/sg13g2_sram/lib/$(master)_$(SRAM_CORNER_$(2)).lib)
check_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach master,$(call level_srams,$(1)),$(KIT_REF)/sg13g2_sram/lef/$(master).lef)
check_sram_models = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach master,$(call level_srams,$(1)),$(KIT_REF)/sg13g2_sram/verilog/$(master).v)

# Release 1.4's views, which the bad cases and the hand-off read too
CHECK_LIBERTY_slow := $(call check_liberty,rudp_sender,slow)
CHECK_LIBERTY_typical := $(call check_liberty,rudp_sender,typical)
CHECK_LIBERTY_fast := $(call check_liberty,rudp_sender,fast)
CHECK_LEFS := $(call check_lefs,rudp_sender)

# The checks read the layouts that the flow has left and never start a
# layout stage themselves, so make signoff runs the flow first. A missing
# input fails the check. The routed netlist is taken once the flow has one,
# the placed one until then. The top's folder can be another layout of it,
# such as the ECO's (mk/eco.mk).
$(foreach level,$(LEVELS),$(eval CHECK_BUILD_$(level) ?= build/$(level)))
checked_stage = $(if $(wildcard $(CHECK_BUILD_$(1))/final.v),final,5_place)
checked_netlist = $(CHECK_BUILD_$(1))/$(call checked_stage,$(1)).v

# A top's partition views, taken from the partition level's build and named
# after its module; level, view
block_views = $(foreach partition,$(PARTITION_OF_$(1)),$(CHECK_BUILD_$(partition))/views/$(MODULE_$(partition)).$(2))

# Constraints are named after the module; level, mode
check_sdc = constraints/$(MODULE_$(1)).$(2).sdc

# Command, log, check's name, message that the failure must show
define expect_failure
if { $(1); } > $(2) 2>&1; then cat $(2); echo "selftest: $(3) passed a bad case"; exit 1; fi; \
grep -q "$(4)" $(2) || { cat $(2); echo "selftest: $(3) failed a bad case for another reason"; exit 1; }; \
echo "selftest: $(3) fails as it should: $(4)"
endef

# Scan shift through every chain

# A top's chains run through its partitions, whose own chain reports give
# their lengths; level
scan_netlists = $(foreach level,$(PARTITION_OF_$(1)) $(1),$(call checked_netlist,$(level)))
scan_blocks = $(foreach partition,$(PARTITION_OF_$(1)),--block-report $(MODULE_$(partition))=build/$(partition)/logs/5_place.log)
# Spare flops that a metal change took into use, where the checked folder
# is a changed level's (mk/metal_eco.mk)
scan_used_spares = $(if $(wildcard $(CHECK_BUILD_$(1))/eco_used_spares.txt),--used-spares $(CHECK_BUILD_$(1))/eco_used_spares.txt) \
  $(foreach partition,$(PARTITION_OF_$(1)),$(if $(wildcard $(CHECK_BUILD_$(partition))/eco_used_spares.txt),--block-used-spares $(CHECK_BUILD_$(partition))/eco_used_spares.txt))

# Top module, netlists, chain report, block reports, work folder, level
# whose kit views are read
define scan_shift
$(PYTHON) scripts/check_scan_shift.py prepare --top $(1) --netlist $(2) --chain-report $(3) $(4) \
  --liberty $(call check_liberty,$(6),slow) --models $(CELL_MODELS) --udp $(CELL_PRIMITIVES) \
  --macro-models $(call check_sram_models,$(6)) --work $(5) && \
{ $(CHECKS_NETLIST_SIM) -f $(5)/files.f --top scan_shift_tb > $(5)/sim.log 2>&1; \
  $(PYTHON) scripts/check_scan_shift.py judge --work $(5) --log $(5)/sim.log --status $$?; }
endef

# Level, work folder
scan_shift_level = $(call scan_shift,$(MODULE_$(1)),$(call scan_netlists,$(1)),build/$(1)/logs/5_place.log,$(call scan_blocks,$(1)) $(call scan_used_spares,$(1)),$(2),$(1))

define scan_rules
.PHONY: scan-shift$(2) scan-shift-$(1)
checks$(2): scan-shift$(2)
scan-shift$(2): scan-shift-$(1)
scan-shift-$(1):
	@mkdir -p $$(call check_dir,$(1))/scan_$(1)
	@echo "scan shift of $$(call scan_netlists,$(1))"
	@$$(call scan_shift_level,$(1),$$(call check_dir,$(1))/scan_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level),$(call target_suffix,$(level)))))

# Unknown control outputs after the shortest reset, on RTL in four states.
# The product's defines reach the RTL, and the run must show the words of
# the retransmit buffer's SRAM that the partition's design description lists.

XCHECK_RTL := rtl/rudp_pkg.sv $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
xcheck_kit = $(call check_sram_models,$(1)) $(CELL_PRIMITIVES) $(CELL_MODELS)
retx_words = $(patsubst RM_IHPSG13_2P_%x32_c2_bm_bist,%,$(SRAMS_$(PARTITION_OF_$(1))))

# Top level, extra files and defines, log
define xcheck_run
{ $(CHECKS_RTL_SIM) $(call CHECKS_SIM_DEFINES,$(DEFINES_$(1))) $(XCHECK_RTL) $(call xcheck_kit,$(1)) $(2) \
  $(CHECK_CASES)/xcheck_tb.sv --top xcheck_tb > $(3) 2>&1; \
  status=$$?; grep '^xcheck\|XCHECK' $(3); test $$status -eq 0 && grep -qx 'XCHECK PASS' $(3) && \
  { grep -qx 'xcheck: retransmit SRAM words $(call retx_words,$(1))' $(3) || \
    { echo "FAIL: the retransmit buffer's SRAMs are not the $(call retx_words,$(1))-word ones of $(PARTITION_OF_$(1))"; false; }; }; }
endef

define xcheck_rules
.PHONY: xcheck$(2)
checks$(2): xcheck$(2)
xcheck$(2):
	@mkdir -p $$(call check_dir,$(1))/xcheck
	@$$(call xcheck_run,$(1),,$$(call check_dir,$(1))/xcheck/sim.log) || \
	  { echo "xcheck$(2): FAIL ($$(call check_dir,$(1))/xcheck/sim.log)"; exit 1; }
	@echo "xcheck$(2): PASS"
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call xcheck_rules,$(top),$(call target_suffix,$(top)))))

# Flat timing of the top with the four partitions linked in

FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast
# Twelve sessions of a product run side by side
FLAT_THREADS ?= 1
flat_dir = $(call check_dir,$(1))/flat
FLAT := $(call flat_dir,rudp_sender)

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

# The sign-off run's extracted SPEF of a level at a corner, once the level is
# routed. A run of some groups alone names its own folder here.
$(foreach level,$(LEVELS),$(eval SIGNOFF_OUT_$(level) ?= build/signoff/$(level)))
# Sign-off names its typical corner typ_*.
signoff_corner = $(if $(filter typical,$(1)),typ,$(1))
extracted_spef = $(if $(wildcard $(CHECK_BUILD_$(1))/final.v),$(firstword $(wildcard $(SIGNOFF_OUT_$(1))/parasitics/$(call signoff_corner,$(2))_*.spef)))

# Level, corner, folder of the product's flat reports
flat_spef = $(or $(call extracted_spef,$(1),$(2)),$(3)/$(MODULE_$(1)).estimated.spef)

# Top level, partition level, then a corner
flat_parasitics = $(if $(call extracted_spef,$(2),$(3)),$(if $(call extracted_spef,$(1),$(3)),extracted,mixed),$(if $(call extracted_spef,$(1),$(3)),mixed,estimated))
flat_tree = $(if $(and $(wildcard $(CHECK_BUILD_$(2))/final.v),$(wildcard $(CHECK_BUILD_$(1))/final.v)),1,0)
flat_stage = $(if $(filter 1,$(call flat_tree,$(1),$(2))),routed,placed)

# Level, folder
define flat_layout
env THREADS=$(FLAT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(call check_lefs,$(1)) $(call block_views,$(1),lef)" \
  LIBS="$(call check_liberty,$(1),slow) $(call block_views,$(1),slow.lib)" DEF=$(CHECK_BUILD_$(1))/$(call checked_stage,$(1)).def \
  REPORT=$(2)/$(MODULE_$(1)).layout.rpt \
  SPEF_OUT=$(if $(call extracted_spef,$(1),slow),,$(2)/$(MODULE_$(1)).estimated.spef) \
  $(CHECKS_TIMER) scripts/flat_timing_layout.tcl > $(2)/$(MODULE_$(1)).layout.log 2>&1 \
  || { tail -n 20 $(2)/$(MODULE_$(1)).layout.log; echo "flat timing: the layout of $(1) was not read"; false; }
endef

# Top level, partition level, mode, corner
define flat_session
env THREADS=$(FLAT_THREADS) LIBS="$(call check_liberty,$(1),$(4))" TOP=$(MODULE_$(1)) \
  NETLISTS="$(call checked_netlist,$(2)) $(call checked_netlist,$(1))" \
  SDC=$(call check_sdc,$(1),$(3)) TREE=$(call flat_tree,$(1),$(2)) STAGE=$(call flat_stage,$(1),$(2)) MODE=$(3) CORNER=$(4) \
  PARASITICS=$(call flat_parasitics,$(1),$(2),$(4)) SPEF=$(call flat_spef,$(1),$(4),$(call flat_dir,$(1))) \
  BLOCK_SPEFS="$(MODULE_$(2)) $(call flat_spef,$(2),$(4),$(call flat_dir,$(1)))" BUSES=$(FLAT_BUSES_$(3)) PORTS=$(FLAT_PORTS_$(3)) \
  SCAN_ENABLE=$(FLAT_SCAN_ENABLE_$(3)) SCAN_PINS="$(SCAN_PINS)" \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(call flat_dir,$(1))/$(3)_$(4).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(call flat_dir,$(1))/$(3)_$(4).log 2>&1
endef

# The partition alone, for its own clock arrival; top level, partition level, corner
define channel_clocks
env THREADS=$(FLAT_THREADS) LIBS="$(call check_liberty,$(2),$(3))" TOP=$(MODULE_$(2)) \
  NETLISTS="$(call checked_netlist,$(2))" SDC=$(call check_sdc,$(2),func) \
  TREE=$(call flat_tree,$(1),$(2)) STAGE=$(call flat_stage,$(1),$(2)) MODE=func CORNER=$(3) \
  PARASITICS=$(call flat_parasitics,$(1),$(2),$(3)) SPEF=$(call flat_spef,$(2),$(3),$(call flat_dir,$(1))) BLOCK_SPEFS= BUSES= \
  PORTS=$(FLAT_PORTS_func) SCAN_ENABLE= SCAN_PINS= \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=1 REPORT=$(call flat_dir,$(1))/$(MODULE_$(2))_$(3).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(call flat_dir,$(1))/$(MODULE_$(2))_$(3).log 2>&1
endef

# The partition alone in scan shift, for the scan enable from its own pin;
# top level, partition level, corner
define channel_shift
env THREADS=$(FLAT_THREADS) LIBS="$(call check_liberty,$(2),$(3))" TOP=$(MODULE_$(2)) \
  NETLISTS="$(call checked_netlist,$(2))" SDC=$(call check_sdc,$(2),shift) \
  TREE=$(call flat_tree,$(1),$(2)) STAGE=$(call flat_stage,$(1),$(2)) MODE=shift CORNER=$(3) \
  PARASITICS=$(call flat_parasitics,$(1),$(2),$(3)) SPEF=$(call flat_spef,$(2),$(3),$(call flat_dir,$(1))) BLOCK_SPEFS= BUSES= PORTS= \
  SCAN_ENABLE=$(FLAT_SCAN_ENABLE_shift) SCAN_PINS="$(SCAN_PINS)" \
  TIE_CELLS='sg13g2_tie*' MACRO_CELLS='RM_*' CLOCKS_ONLY=0 REPORT=$(call flat_dir,$(1))/$(MODULE_$(2))_shift_$(3).rpt \
  $(CHECKS_TIMER) scripts/flat_timing.tcl > $(call flat_dir,$(1))/$(MODULE_$(2))_shift_$(3).log 2>&1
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

# Top level, partition level, suffix, folder
define flat_rules
.PHONY: flat-timing$(3)
checks$(3): flat-timing$(3)
flat-timing$(3):
	@mkdir -p $(4)
	@rm -f $(4)/*.rpt $(4)/*.spef
	@$$(call flat_layout,$(2),$(4))
	@$$(call flat_layout,$(1),$(4))
	@pids=""; \
	$$(foreach mode,$$(FLAT_MODES),$$(foreach corner,$$(FLAT_CORNERS),{ $$(call flat_session,$(1),$(2),$$(mode),$$(corner)); } & pids="$$$$pids $$$$!";)) \
	$$(foreach corner,$$(FLAT_CORNERS),{ $$(call channel_clocks,$(1),$(2),$$(corner)); } & pids="$$$$pids $$$$!";) \
	$$(foreach corner,$$(FLAT_CORNERS),{ $$(call channel_shift,$(1),$(2),$$(corner)); } & pids="$$$$pids $$$$!";) \
	failed=0; for pid in $$$$pids; do wait $$$$pid || failed=1; done; \
	{ cat $(4)/$(MODULE_$(2)).layout.rpt $(4)/$(MODULE_$(1)).layout.rpt; \
	  for report in $$(foreach mode,$$(FLAT_MODES),$$(foreach corner,$$(FLAT_CORNERS),$(4)/$$(mode)_$$(corner).rpt)) \
	    $$(foreach corner,$$(FLAT_CORNERS),$(4)/$(MODULE_$(2))_$$(corner).rpt $(4)/$(MODULE_$(2))_shift_$$(corner).rpt); do \
	    test -f $$$$report || { echo "FAIL: $$$$report was not written"; continue; }; \
	    grep -h '^FAIL\|^flat timing\|^timing of\|^clocks of' $$$$report; done; \
	  test -f $(4)/func_slow.rpt && sed -n '/^bus /,/^$$$$/p' $(4)/func_slow.rpt; \
	  $$(PYTHON) scripts/scan_enable.py $$(foreach corner,$$(FLAT_CORNERS),$(4)/shift_$$(corner).rpt) \
	    $$(foreach corner,$$(FLAT_CORNERS),$(4)/$(MODULE_$(2))_shift_$$(corner).rpt) \
	    || echo "FAIL: the scan enable lines were not all read"; } | tee $(4)/summary.txt; \
	if [ $$$$failed -ne 0 ] || grep -q '^FAIL' $(4)/summary.txt; then \
	  echo "flat-timing$(3): FAIL (reports in $(4))"; exit 1; fi; \
	echo "flat-timing$(3): PASS (reports in $(4))"
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call flat_rules,$(top),$(PARTITION_OF_$(top)),$(call target_suffix,$(top)),$(call flat_dir,$(top)))))

# Clock balance of the flat design: each partition's registers within 0.10 ns
# of the top's own mean at every corner and all clk registers within 0.40 ns
# at the slow corner. Release 1.4's own top mean must stay within 0.05 ns of
# release 1.3's hand-off (run release-8), which the chip balances to. The
# derivative's is a figure of its own hand-off, reported and not bound.

CLOCK_BALANCE_MEAN_rudp_sender := --top-mean slow=2.365 --top-mean typical=1.459 --top-mean fast=0.942 --mean-tolerance 0.05
CLOCK_BALANCE_MEAN_rudp_sender_1k := --top-mean-unbound
CLOCK_BALANCE_BOUNDS := --partitions u_channel0 u_channel1 u_channel2 u_channel3 --offset-limit 0.10 --spread-limit 0.40
clock_balance = $(PYTHON) scripts/check_clock_balance.py --top $(MODULE_$(1)) $(CLOCK_BALANCE_BOUNDS) $(CLOCK_BALANCE_MEAN_$(1))
CLOCK_BALANCE = $(call clock_balance,rudp_sender)
CLOCK_BALANCE_CASES := $(CHECK_CASES)/clock_balance
clock_balance_reports = $(foreach corner,slow typical fast,--report $(corner)=$(1)_$(corner).rpt)

# Top level, suffix
define clock_balance_rules
.PHONY: clock-balance$(2)
checks$(2): clock-balance$(2)
clock-balance$(2): flat-timing$(2)
	@$$(call clock_balance,$(1)) $$(call clock_balance_reports,$$(call flat_dir,$(1))/func) > $$(call check_dir,$(1))/clock_balance.txt; \
	status=$$$$?; cat $$(call check_dir,$(1))/clock_balance.txt; exit $$$$status
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call clock_balance_rules,$(top),$(call target_suffix,$(top)))))

.PHONY: clock-balance-selftest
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
	@$(call clock_balance,rudp_sender_1k) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/moved) > $(CHECKS)/selftest/clock_balance_unbound.log 2>&1 \
	  && grep -q "^fast .* unbound" $(CHECKS)/selftest/clock_balance_unbound.log \
	  || { cat $(CHECKS)/selftest/clock_balance_unbound.log; echo "selftest: the unbound top mean failed a moved top or was not reported"; exit 1; }
	@echo "selftest: clock balance reports a moved top mean without a bound"
	@$(call expect_failure,$(call clock_balance,rudp_sender_1k) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/release_1_3),$(CHECKS)/selftest/clock_balance_unbound_offset.log,clock balance,slow: u_channel1 registers -0.159 ns)
	@$(call expect_failure,$(call clock_balance,rudp_sender_1k) --top-mean slow=2.365 $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/balanced),$(CHECKS)/selftest/clock_balance_both.log,clock balance,takes either --top-mean with --mean-tolerance or --top-mean-unbound)
	@$(call expect_failure,$(PYTHON) scripts/check_clock_balance.py --top rudp_sender $(CLOCK_BALANCE_BOUNDS) $(call clock_balance_reports,$(CLOCK_BALANCE_CASES)/balanced),$(CHECKS)/selftest/clock_balance_neither.log,clock balance,takes either --top-mean with --mean-tolerance or --top-mean-unbound)

# Clock arrival from the clk port to each partition's registers and to the
# top's gated groups, on the flat netlists with sign-off's parasitics, one
# report per corner for the run records

# Top level, partition level, suffix
define clock_trace_rules
.PHONY: clock-trace$(3)
clock-trace$(3):
	@mkdir -p $$(call check_dir,$(1))/clock_trace
	@$$(foreach corner,$$(FLAT_CORNERS),env THREADS=$$(FLAT_THREADS) LIBS="$$(call check_liberty,$(1),$$(corner))" TOP=$(MODULE_$(1)) \
	  NETLISTS="$$(call checked_netlist,$(2)) $$(call checked_netlist,$(1))" \
	  SDC=$$(call check_sdc,$(1),func) SPEF=$$(call extracted_spef,$(1),$$(corner)) \
	  BLOCK_SPEFS="$(MODULE_$(2)) $$(call extracted_spef,$(2),$$(corner))" CORNER=$$(corner) \
	  REPORT=$$(call check_dir,$(1))/clock_trace/$$(corner).rpt $$(CHECKS_TIMER) scripts/clock_trace.tcl \
	  > $$(call check_dir,$(1))/clock_trace/$$(corner).log 2>&1 || { tail -n 5 $$(call check_dir,$(1))/clock_trace/$$(corner).log; exit 1; }; )
	@head -n 9 $$(foreach corner,$$(FLAT_CORNERS),$$(call check_dir,$(1))/clock_trace/$$(corner).rpt)
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call clock_trace_rules,$(top),$(PARTITION_OF_$(top)),$(call target_suffix,$(top)))))

# TopMetal2 spacing of the top, on its power grid until the final DEF exists

tm2_def = $(if $(wildcard $(CHECK_BUILD_$(1))/final.def),$(CHECK_BUILD_$(1))/final.def,$(CHECK_BUILD_$(1))/4_pdn.def)

tm2_spacing = $(PYTHON) scripts/check_tm2_spacing.py $(call tm2_def,$(1)) --lef $(call check_lefs,$(1)) $(call block_views,$(1),lef)

# Top level, suffix
define tm2_rules
.PHONY: tm2-spacing$(2)
checks$(2): tm2-spacing$(2)
tm2-spacing$(2):
	@$$(call tm2_spacing,$(1))
endef

$(foreach top,$(TOP_LEVELS),$(eval $(call tm2_rules,$(top),$(call target_suffix,$(top)))))

# Clock slew against the SDCs' clock path limits, at every level, mode and corner

CLOCK_SLEW_CORNERS := slow typical fast
# A top's Liberty at a corner holds its partition's view; level, corner
level_liberty = "$(2)=$(call check_liberty,$(1),$(2)) $(call block_views,$(1),$(2).lib)"

clock_slew = $(PYTHON) scripts/check_clock_slew.py --top $(MODULE_$(1)) \
  --sdc func=$(call check_sdc,$(1),func) shift=$(call check_sdc,$(1),shift) \
  --netlist $(call checked_netlist,$(1)) --tree $(if $(wildcard $(CHECK_BUILD_$(1))/final.v),1,0) \
  --liberty $(foreach corner,$(CLOCK_SLEW_CORNERS),$(call level_liberty,$(1),$(corner))) \
  --spef $(foreach corner,$(CLOCK_SLEW_CORNERS),$(if $(call extracted_spef,$(1),$(corner)),$(corner)=$(call extracted_spef,$(1),$(corner)))) \
  --timer "$(CHECKS_TIMER)" --threads $(FLAT_THREADS) --work $(call check_dir,$(1))/clock_slew

define clock_slew_rules
.PHONY: clock-slew$(2) clock-slew-$(1)
checks$(2): clock-slew$(2)
clock-slew$(2): clock-slew-$(1)
clock-slew-$(1):
	@$$(call clock_slew,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call clock_slew_rules,$(level),$(call target_suffix,$(level)))))

# Worst transition on scan_en's tree in scan shift, at every corner, against
# the SDC's data limit. Sign-off's extraction of a corner is read where the
# run has one, and the flow's final SPEF otherwise.

SCAN_SLEW_CORNERS := slow typical fast
scan_slew_spef = $(or $(call extracted_spef,$(1),$(2)),$(CHECK_BUILD_$(1))/final.spef)

scan_enable_slew = $(PYTHON) scripts/check_scan_enable_slew.py --top $(MODULE_$(1)) --sdc $(call check_sdc,$(1),shift) \
  --netlist $(CHECK_BUILD_$(1))/final.v \
  --liberty $(foreach corner,$(SCAN_SLEW_CORNERS),$(call level_liberty,$(1),$(corner))) \
  --spef $(foreach corner,$(SCAN_SLEW_CORNERS),$(corner)=$(call scan_slew_spef,$(1),$(corner))) \
  --timer "$(CHECKS_TIMER)" --threads $(FLAT_THREADS) --work $(call check_dir,$(1))/scan_enable_slew

define scan_enable_slew_rules
.PHONY: scan-enable-slew$(2) scan-enable-slew-$(1)
checks$(2): scan-enable-slew$(2)
scan-enable-slew$(2): scan-enable-slew-$(1)
scan-enable-slew-$(1):
	@$$(call scan_enable_slew,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call scan_enable_slew_rules,$(level),$(call target_suffix,$(level)))))

# Floorplan and scan targets of every placed level, the tops' unit regions too
checks: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Every pin of every level where its assignment puts it
checks: check-pins

# Other nets' Metal2 over the spare and revision pins of each routed level

SPARE_ACCESS_CASES := tests/cases/spare_access

spare_access = $(PYTHON) scripts/check_spare_access.py $(CHECK_BUILD_$(1))/final.def --level $(1) \
  $(if $(wildcard $(CHECK_BUILD_$(1))/eco_used_spares.txt),--used $(CHECK_BUILD_$(1))/eco_used_spares.txt) \
  --settings flow/settings/$(1).tcl --lef $(call check_lefs,$(1)) $(call block_views,$(1),lef)

define spare_access_rules
.PHONY: spare-access$(2) spare-access-$(1)
checks$(2): spare-access$(2)
spare-access$(2): spare-access-$(1)
spare-access-$(1):
	@$$(call spare_access,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call spare_access_rules,$(level),$(call target_suffix,$(level)))))

# Case of the spare access check, whose settings name the top's revision unit
spare_access_case = $(PYTHON) scripts/check_spare_access.py $(SPARE_ACCESS_CASES)/$(1).def \
  --settings $(SPARE_ACCESS_CASES)/settings.tcl --lef $(CHECK_LEFS)

# A derivative level that is only floorplanned: every check that reads a
# level's build must fail on it rather than pass or fall back to release
# 1.4's files, and the derivative's xcheck must fail without its defines

UNBUILT_LEVEL := $(CHECK_CASES)/unbuilt_level
UNBUILT_WORK := $(CHECKS)/selftest/unbuilt

.PHONY: unbuilt-level-selftest
checks-selftest: unbuilt-level-selftest
unbuilt-level-selftest: CHECK_BUILD_rudp_channel_1k := $(UNBUILT_LEVEL)
unbuilt-level-selftest: CHECK_BUILD_rudp_sender_1k := $(UNBUILT_LEVEL)
unbuilt-level-selftest: CHECKS := $(UNBUILT_WORK)
unbuilt-level-selftest: DEFINES_rudp_sender_1k :=
unbuilt-level-selftest:
	@mkdir -p $(UNBUILT_WORK)/scan
	@$(call expect_failure,$(call scan_shift_level,rudp_channel_1k,$(UNBUILT_WORK)/scan),$(UNBUILT_WORK)/scan_shift.log,scan shift,cannot read netlist $(UNBUILT_LEVEL)/5_place.v)
	@$(call expect_failure,$(call flat_layout,rudp_channel_1k,$(UNBUILT_WORK)),$(UNBUILT_WORK)/flat_layout.log,flat timing,the layout of rudp_channel_1k was not read)
	@$(call expect_failure,$(call clock_slew,rudp_channel_1k),$(UNBUILT_WORK)/clock_slew.log,clock slew,clock slew of rudp_channel func slow did not run)
	@$(call expect_failure,$(call scan_enable_slew,rudp_sender_1k),$(UNBUILT_WORK)/scan_enable_slew.log,scan enable slew,scan_en slew of rudp_sender at slow was not measured)
	@$(call expect_failure,$(call spare_access,rudp_channel_1k),$(UNBUILT_WORK)/spare_access.log,spare access,$(UNBUILT_LEVEL)/final.def is missing)
	@$(call expect_failure,$(call tm2_spacing,rudp_sender_1k),$(UNBUILT_WORK)/tm2_spacing.log,TopMetal2 spacing,cannot read LEF $(UNBUILT_LEVEL)/views/rudp_channel.lef)
	@$(call expect_failure,$(call xcheck_run,rudp_sender_1k,,$(UNBUILT_WORK)/xcheck.sim.log),$(UNBUILT_WORK)/xcheck.log,xcheck,are not the 1024-word ones of rudp_channel_1k)

# Bad cases

checks-selftest:
	@mkdir -p $(CHECKS)/selftest
	@{ $(call scan_shift,scan_case,$(CHECK_CASES)/scan_case.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_case,rudp_sender); } \
	  > $(CHECKS)/selftest/scan_case.log 2>&1 || { cat $(CHECKS)/selftest/scan_case.log; \
	  echo "selftest: the scan shift check failed its good case"; exit 1; }
	@echo "selftest: scan shift passes its good case"
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_enable_tied.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_enable_tied,rudp_sender),$(CHECKS)/selftest/scan_enable_tied.log,scan shift,chain 0 should pass the pattern after 3 shifts)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_mixed_clocks.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_mixed_clocks,rudp_sender),$(CHECKS)/selftest/scan_mixed_clocks.log,scan shift,chain 0 mixes clocks)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_spare_loose.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_spare_loose,rudp_sender),$(CHECKS)/selftest/scan_spare_loose.log,scan shift,spare flop spare_c00_flop_0 has SCE not tied low)
	@{ $(call scan_shift,scan_case,$(CHECK_CASES)/scan_spare_used.v,$(CHECK_CASES)/scan_case_chains.txt,--used-spares $(CHECK_CASES)/scan_used_spares.txt,$(CHECKS)/selftest/scan_spare_used,rudp_sender); } \
	  > $(CHECKS)/selftest/scan_spare_used.log 2>&1 || { cat $(CHECKS)/selftest/scan_spare_used.log; \
	  echo "selftest: the scan shift check failed its case of a spare flop in use"; exit 1; }
	@echo "selftest: scan shift passes its case of a spare flop in use"
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_spare_used.v,$(CHECK_CASES)/scan_case_chains.txt,,$(CHECKS)/selftest/scan_spare_unlisted,rudp_sender),$(CHECKS)/selftest/scan_spare_unlisted.log,scan shift,spare flop spare_c00_flop_0 has D$(comma) RESET_B not tied low)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_spare_loose.v,$(CHECK_CASES)/scan_case_chains.txt,--used-spares $(CHECK_CASES)/scan_used_spares.txt,$(CHECKS)/selftest/scan_spare_used_loose,rudp_sender),$(CHECKS)/selftest/scan_spare_used_loose.log,scan shift,spare flop spare_c00_flop_0 has SCE not tied low)
	@$(call expect_failure,$(call scan_shift,scan_case,$(CHECK_CASES)/scan_case.v,$(CHECK_CASES)/scan_case_chains.txt,--used-spares $(CHECK_CASES)/scan_used_missing.txt,$(CHECKS)/selftest/scan_spare_missing,rudp_sender),$(CHECKS)/selftest/scan_spare_missing.log,scan shift,spare flop spare_c01_flop_0$(comma) which the change uses$(comma) is not in the netlist)
	@$(call expect_failure,$(call xcheck_run,rudp_sender,+define+XCHECK_DUT=xcheck_unreset_sender $(CHECK_CASES)/xcheck_unreset_sender.sv,$(CHECKS)/selftest/xcheck_unreset.sim.log),$(CHECKS)/selftest/xcheck_unreset.log,xcheck,mac1_valid unknown at)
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
	@$(call spare_access_case,bad_covered) --used $(SPARE_ACCESS_CASES)/used_covered.txt > $(CHECKS)/selftest/spare_access_used.log 2>&1 \
	  || { cat $(CHECKS)/selftest/spare_access_used.log; echo "selftest: the spare access check failed with the covered gate in use"; exit 1; }
	@echo "selftest: spare access passes with the covered gate in use"
	@$(call expect_failure,$(call spare_access_case,bad_covered) --used $(SPARE_ACCESS_CASES)/used_missing.txt,$(CHECKS)/selftest/spare_access_used_missing.log,spare access,spare cell spare_c09_nand2_0$(comma) which the change uses$(comma) is not in the layout)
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
env $(call level_env,rudp_channel) BUILD_DIR=$(TREE_WORK) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=2 BLOCK_LEFS= \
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
