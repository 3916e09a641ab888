# Whole sign-off. The product is the metal-only change on the base's routed
# levels (mk/metal_eco.mk): every base level is built to GDS, then each
# changed level, then the sign-off command runs on each changed level, each
# top after its partition, and the project's own checks on the changed
# levels. One whole sign-off runs at a time. The base levels have sign-off
# targets of their own (signoff-rudp_channel and so on), outside make
# signoff.

SIGNOFF_RUN_JOBS ?= 12
# --record writes the run's figures to runs/signoff.csv in place of
# comparing them, for a run whose layout has changed on purpose;
# SIGNOFF_FLAGS_LEVEL gives it to one level alone
SIGNOFF_FLAGS ?=

.PHONY: signoff checks-signoff signoff-base
signoff: $(addprefix signoff-,$(ECO_LEVELS)) checks-signoff

# Level, level whose sign-off must come first, what it judges, and for a
# top the check of its feed points against that layout
define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): $(3) $(if $(2),signoff-$(2))
	$(if $(4),$$(MAKE) --no-print-directory $(4))
	signoff run signoff/$(1).toml -j $$(SIGNOFF_RUN_JOBS) $$(SIGNOFF_FLAGS) $$(SIGNOFF_FLAGS_$(1))
endef
$(eval $(call signoff_rules,rudp_channel,,build/rudp_channel/final.gds))
$(eval $(call signoff_rules,rudp_sender,rudp_channel,build/rudp_sender/final.gds,check-power-sources))
$(eval $(call signoff_rules,rudp_channel_1k,rudp_sender,build/rudp_channel_1k/final.gds))
$(eval $(call signoff_rules,rudp_sender_1k,rudp_channel_1k,build/rudp_sender_1k/final.gds,check-power-sources-1k))
$(eval $(call signoff_rules,rudp_channel_eco,,eco-rudp_channel))
$(eval $(call signoff_rules,rudp_sender_eco,rudp_channel_eco,eco-rudp_sender,CHECK_BUILD_rudp_sender=build/rudp_sender_eco check-power-sources))
$(eval $(call signoff_rules,rudp_channel_1k_eco,rudp_sender_eco,eco-rudp_channel_1k))
$(eval $(call signoff_rules,rudp_sender_1k_eco,rudp_channel_1k_eco,eco-rudp_sender_1k,CHECK_BUILD_rudp_sender_1k=build/rudp_sender_1k_eco check-power-sources-1k))
signoff-base: signoff-rudp_sender_1k

checks-signoff: signoff-rudp_sender_1k_eco
	$(MAKE) --no-print-directory checks-eco
	$(MAKE) --no-print-directory checks-selftest
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) budgets bus-plan power-report

# Feed points of each top's straps, generated from its final DEF into the
# file that its sign-off configuration includes: power-sources and
# check-power-sources for release 1.4, the same with -1k for the derivative

# Final DEF, feed point file, suffix
define check_power_sources
{ test -f $(2) || { echo "$(2) is missing: run make power-sources$(3)"; false; }; } && \
{ python3 scripts/power_sources.py $(1) | diff -q - $(2) > /dev/null || \
  { echo "$(2) is not the one the final DEF gives: run make power-sources$(3)"; false; }; }
endef

# Top level, suffix
define power_sources_rules
.PHONY: power-sources$(2) check-power-sources$(2)
power-sources$(2): build/$(1)/final.def
	python3 scripts/power_sources.py $$< > signoff/$(1).sources.toml

check-power-sources$(2): $$(CHECK_BUILD_$(1))/final.def
	@$$(call check_power_sources,$$<,signoff/$(1).sources.toml,$(2))
endef
$(foreach top,$(TOP_LEVELS),$(eval $(call power_sources_rules,$(top),$(call target_suffix,$(top)))))

# A derivative top whose VSS strap moved after its feed points were written
POWER_SOURCES_CASE := tests/cases/power_sources/strap_moved

.PHONY: power-sources-selftest
power-sources-selftest:
	@mkdir -p build
	@if python3 scripts/power_sources.py tests/cases/power_sources/no_supply.def > build/power_sources_bad.log 2>&1; then \
	  echo "power_sources passed a DEF without supply pins"; exit 1; fi
	@grep -q "no VDD and VSS supply pins" build/power_sources_bad.log && \
	  echo "power_sources: a DEF without supply pins fails as it should"
	@$(call expect_failure,$(call check_power_sources,$(POWER_SOURCES_CASE)/final.def,$(POWER_SOURCES_CASE)/sources.toml,-1k),build/power_sources_moved.log,check-power-sources-1k,sources.toml is not the one the final DEF gives)
	@$(call expect_failure,$(call check_power_sources,$(POWER_SOURCES_CASE)/final.def,$(POWER_SOURCES_CASE)/none.toml,-1k),build/power_sources_none.log,check-power-sources-1k,none.toml is missing)


# Documents of the hand-off, generated from the layout and the flat timing.
# make budgets and make bus-plan fill copies of them in build/docs, so that a
# sign-off run leaves the checkout as it was. make docs-update writes them
# into doc/. RUN_NAME names the run in them.
RUN_NAME ?= unnamed
HANDOFF_RUN = $(RUN_NAME)
DOCS_BUILD := build/docs
FLAT_REPORTS := $(foreach report,func_slow func_fast rudp_channel_slow rudp_channel_fast shift_slow shift_fast \
  rudp_channel_shift_slow rudp_channel_shift_fast,$(FLAT)/$(report).rpt)

.PHONY: budgets budgets-selftest
comma := ,
budgets:
	@mkdir -p $(DOCS_BUILD)
	@cp doc/budgets.rst $(DOCS_BUILD)/budgets.rst
	python3 scripts/budgets.py --run "$(HANDOFF_RUN)" --rtl rtl/rudp_channel.sv --groups scripts/flat_ports.tcl \
	  --clock-sdc constraints/rudp_channel.func.sdc --shift-sdc constraints/rudp_channel.shift.sdc \
	  --ports-sdc constraints/rudp_channel.ports.sdc \
	  --block-setup $(FLAT)/rudp_channel_slow.rpt --block-hold $(FLAT)/rudp_channel_fast.rpt \
	  --flat-setup $(FLAT)/func_slow.rpt --flat-hold $(FLAT)/func_fast.rpt \
	  --block-shift-setup $(FLAT)/rudp_channel_shift_slow.rpt \
	  --block-shift-hold $(FLAT)/rudp_channel_shift_fast.rpt \
	  --flat-shift-setup $(FLAT)/shift_slow.rpt --flat-shift-hold $(FLAT)/shift_fast.rpt --doc $(DOCS_BUILD)/budgets.rst

# Bus plan of the hand-off: routed length, layers, repeaters, stations and flat slack
.PHONY: bus-plan bus-plan-selftest
bus-plan:
	@mkdir -p $(DOCS_BUILD)
	@cp doc/bus_plan.rst $(DOCS_BUILD)/bus_plan.rst
	python3 scripts/bus_plan.py --run "$(HANDOFF_RUN)" --def $(CHECK_BUILD_rudp_sender)/final.def \
	  --block-lef $(CHECK_BUILD_rudp_channel)/views/rudp_channel.lef --block-def $(CHECK_BUILD_rudp_channel)/final.def \
	  --rtl rtl/rudp_channel.sv --setup-report $(FLAT)/func_slow.rpt \
	  --hold-report $(FLAT)/func_fast.rpt --doc $(DOCS_BUILD)/bus_plan.rst

# Both documents regenerated and copied into doc/, named after the run whose
# layout and flat timing are in build/
.PHONY: docs-update docs-update-selftest
docs-update:
	@echo "$(RUN_NAME)" | grep -qx '[A-Za-z0-9][A-Za-z0-9._-]*' && test "$(RUN_NAME)" != unnamed || \
	  { echo "docs-update: RUN_NAME '$(RUN_NAME)' is not the name of a run; give it, as in make docs-update RUN_NAME=release-3"; exit 1; }
	@$(MAKE) --no-print-directory budgets bus-plan
	cp $(DOCS_BUILD)/budgets.rst $(DOCS_BUILD)/bus_plan.rst doc/

# Bad cases of both generators. Every input that a case doesn't test is
# /dev/null, and the case passes when its own message is among the faults.
DOC_CASES := tests/cases
BUS_PLAN_BAD = python3 scripts/bus_plan.py --run case --def $(or $(1),/dev/null) --block-lef $(or $(2),/dev/null) \
  --block-def $(or $(3),/dev/null) --rtl rtl/rudp_channel.sv --setup-report $(or $(4),/dev/null) \
  --hold-report /dev/null --doc /dev/null
BUDGETS_BAD = python3 scripts/budgets.py --run case --rtl rtl/rudp_channel.sv --groups scripts/flat_ports.tcl \
  --clock-sdc constraints/rudp_channel.func.sdc --shift-sdc constraints/rudp_channel.shift.sdc \
  --ports-sdc $(or $(1),constraints/rudp_channel.ports.sdc) \
  --block-setup $(or $(2),/dev/null) --block-hold /dev/null --flat-setup /dev/null --flat-hold /dev/null \
  --block-shift-setup /dev/null --block-shift-hold /dev/null --flat-shift-setup /dev/null --flat-shift-hold /dev/null \
  --doc /dev/null

# Command, log, generator, message that the failure must show
define handoff_bad_case
if $(1) > $(2) 2>&1; then cat $(2); echo "selftest: $(3) passed a bad case"; exit 1; fi; \
grep -qF "$(4)" $(2) || { cat $(2); echo "selftest: $(3) failed a bad case for another reason"; exit 1; }; \
echo "selftest: $(3) fails as it should: $(4)"
endef

bus-plan-selftest:
	@mkdir -p build/checks/selftest
	@$(call handoff_bad_case,$(call BUS_PLAN_BAD,tests/cases/power_sources/no_supply.def),build/checks/selftest/bus_plan_no_nets.log,bus_plan,no UNITS$(comma) COMPONENTS or NETS section)
	@$(call handoff_bad_case,$(call BUS_PLAN_BAD,,$(DOC_CASES)/bus_plan/extra_pin.lef),build/checks/selftest/bus_plan_extra_pin.log,bus_plan,pin frag_valid_through is not a port of rudp_channel)
	@$(call handoff_bad_case,$(call BUS_PLAN_BAD,,,$(DOC_CASES)/bus_plan/feedthrough.def),build/checks/selftest/bus_plan_feedthrough.log,bus_plan,feedthrough from pin frag_valid to pin credit_valid)
	@$(call handoff_bad_case,$(call BUS_PLAN_BAD,,,,$(DOC_CASES)/bus_plan/garbled_bus_line.rpt),build/checks/selftest/bus_plan_garbled.log,bus_plan,bus line not read: fragment bus         both)

docs-update-selftest:
	@mkdir -p build/checks/selftest
	@$(call handoff_bad_case,$(MAKE) --no-print-directory docs-update RUN_NAME=,build/checks/selftest/docs_update_no_name.log,docs-update,RUN_NAME '' is not the name of a run)
	@$(call handoff_bad_case,$(MAKE) --no-print-directory docs-update RUN_NAME=unnamed,build/checks/selftest/docs_update_unnamed.log,docs-update,RUN_NAME 'unnamed' is not the name of a run)

budgets-selftest:
	@mkdir -p build/checks/selftest
	@$(call handoff_bad_case,$(call BUDGETS_BAD,$(DOC_CASES)/budgets/ports_fragment_only.sdc),build/checks/selftest/budgets_uncovered.log,budgets,0 max delay lines cover credit_valid$(comma) not one)
	@$(call handoff_bad_case,$(call BUDGETS_BAD,,$(DOC_CASES)/budgets/garbled_port_group.rpt),build/checks/selftest/budgets_garbled.log,budgets,port group line not read: fragment bus         sideways)

# Workload power by class, unit and register group, from a level's sign-off
# run and final netlist
.PHONY: power-report power-report-selftest
power-report: $(addprefix power-report-,$(LEVELS))
$(foreach level,$(LEVELS),power-report-$(level)): power-report-%:
	@mkdir -p build/reports
	python3 scripts/power_report.py --signoff $(SIGNOFF_OUT_$*) --netlist $(CHECK_BUILD_$*)/final.v > build/reports/power_$*.rst
	@cat build/reports/power_$*.rst

# SRAM power with each access counted once, beside sign-off's figure, from
# each level's sign-off run: sign-off weights an SRAM state by the product
# of its pins' duty cycles, and the SRAM wrapper ties the enables of a port
# to one net (scripts/macro_power.py). A top adds each partition's own
# result. Every level is judged, and the target fails if one is over its
# goal; listed in signoff/pending while it is.
MACRO_POWER_LIBS = $(foreach master,$(PROJECT_SRAMS),$(SRAM_REF)/lib/$(master)_typ_1p20V_25C.lib)
MACRO_POWER_RUN = python3 scripts/macro_power.py --liberty $(MACRO_POWER_LIBS)
# Level
define macro_power_level
$(MACRO_POWER_RUN) --level $(1) --def $(CHECK_BUILD_$(1))/final.def --activity $(SIGNOFF_OUT_$(1))/activity/activity.tcl \
  --report $(SIGNOFF_OUT_$(1))/report.json --instances $(SIGNOFF_OUT_$(1))/power/instances.tsv \
  --limits signoff/$(1).limits.toml --out build/reports/macro_power_$(1).json \
  $(if $(PARTITION_OF_$(1)),--block $(MODULE_$(PARTITION_OF_$(1))) 4 build/reports/macro_power_$(PARTITION_OF_$(1)).json)
endef

.PHONY: macro-power macro-power-selftest
macro-power:
	@mkdir -p build/reports
	@failed=0; \
	$(foreach level,$(PARTITION_LEVELS) $(TOP_LEVELS),$(call macro_power_level,$(level)) || failed=1;) \
	exit $$failed

MACRO_POWER_CASES := tests/cases/macro_power

# Probe, not a check: the power that OpenSTA gives one 1024 x 32 SRAM whose
# write enables share one input, at three write duties (runs/sram_power.rst)
.PHONY: macro-power-probe
macro-power-probe:
	SRAM_TYP_LIB=$(SRAM_REF)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib PROBE_NETLIST=$(MACRO_POWER_CASES)/probe.v \
	  sta -no_splash -exit $(MACRO_POWER_CASES)/probe.tcl
macro-power-selftest:
	@mkdir -p build/checks/selftest
	@$(MACRO_POWER_RUN) --level case_apart --def $(MACRO_POWER_CASES)/apart.def --activity $(MACRO_POWER_CASES)/activity.tcl \
	  --report $(MACRO_POWER_CASES)/report.json --instances $(MACRO_POWER_CASES)/instances.tsv --limits $(MACRO_POWER_CASES)/case.limits.toml --out build/checks/selftest/macro_power_apart.json \
	  > build/checks/selftest/macro_power_apart.log 2>&1 || { cat build/checks/selftest/macro_power_apart.log; echo "selftest: macro power failed its good case"; exit 1; }
	@grep -q "+0.00 mW for the SRAMs' tied enables" build/checks/selftest/macro_power_apart.log \
	  || { cat build/checks/selftest/macro_power_apart.log; echo "selftest: macro power added power where no enables are tied"; exit 1; }
	@$(call expect_failure,$(MACRO_POWER_RUN) --level case_tied --def $(MACRO_POWER_CASES)/tied.def --activity $(MACRO_POWER_CASES)/activity.tcl \
	  --report $(MACRO_POWER_CASES)/report.json --instances $(MACRO_POWER_CASES)/instances.tsv --limits $(MACRO_POWER_CASES)/case.limits.toml --out build/checks/selftest/macro_power_tied.json,build/checks/selftest/macro_power_tied.log,macro power,+0.94 mW for the SRAMs' tied enables$(comma) 1.94 mW against the goal of 1.50 mW: FAIL)
	@$(call expect_failure,$(MACRO_POWER_RUN) --level case_counted --def $(MACRO_POWER_CASES)/tied.def --activity $(MACRO_POWER_CASES)/activity.tcl \
	  --report $(MACRO_POWER_CASES)/report.json --instances $(MACRO_POWER_CASES)/instances_counted.tsv --limits $(MACRO_POWER_CASES)/case.limits.toml \
	  --out build/checks/selftest/macro_power_counted.json,build/checks/selftest/macro_power_counted.log,macro power,sign-off may count the tied enables as one already)
	@$(call expect_failure,$(MACRO_POWER_RUN) --level case_unread --def $(MACRO_POWER_CASES)/tied.def --activity $(MACRO_POWER_CASES)/activity_cut.tcl \
	  --report $(MACRO_POWER_CASES)/report.json --instances $(MACRO_POWER_CASES)/instances.tsv --limits $(MACRO_POWER_CASES)/case.limits.toml --out build/checks/selftest/macro_power_unread.json,build/checks/selftest/macro_power_unread.log,macro power,no activity for pin A_WEN)

power-report-selftest:
	@mkdir -p build/checks/selftest
	@$(call expect_failure,python3 scripts/power_report.py --signoff tests/cases/power_report/cut_short \
	  --netlist tests/cases/power_report/cut_short/netlist.v,build/checks/selftest/power_report_cut.log,power_report,cut short)
