# Floorplan and pin checks of every level, with their own cases

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
PLATFORM_DIR ?= /opt/orfs/flow/platforms/ihp-sg13g2

FLOORPLAN_CASES := tests/cases/check_floorplan
PIN_CASES := tests/cases/check_pins

# Level's kind, kit LEFs and, at a top, its partition's abstract
level_kind = $(if $(filter $(1),$(PARTITION_LEVELS)),partition,top)
floorplan_lefs = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,$(1)) \
  $(if $(PARTITION_OF_$(1)),build/$(PARTITION_OF_$(1))/views/$(MODULE_$(PARTITION_OF_$(1))).lef)

# A partition's starting utilization is read from its scan floorplan, and
# a top's units from the regions of its first floorplan
floorplan_args = --level $(1) --kind $(call level_kind,$(1)) --settings flow/settings/$(1).tcl --srams $(SRAMS_$(1)) \
  $(if $(PARTITION_OF_$(1)),--regions-def build/$(1)/2_floorplan.def --partition-srams $(SRAMS_$(PARTITION_OF_$(1))), \
  --scan-def build/$(1)/3_scan.def) --lef $(call floorplan_lefs,$(1))

# Floorplan, scan, spare and revision targets of each placed level, and of
# the routed one once it is newer than its placement. CI runs both
# products' partitions.
.PHONY: check-floorplan check-floorplan-cases floorplan-selftest
check-floorplan: check-floorplan-cases $(foreach level,$(PARTITION_LEVELS),check-floorplan-$(level) check-pins-$(level))

define floorplan_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): build/$(1)/5_place.odb
	$$(PYTHON) scripts/check_floorplan.py $$(call floorplan_args,$(1)) --placed build/$(1)/5_place.def
	@if [ build/$(1)/final.def -nt build/$(1)/5_place.def ]; then \
	  echo "$$(PYTHON) scripts/check_floorplan.py --level $(1) ... --placed build/$(1)/final.def --routed"; \
	  $$(PYTHON) scripts/check_floorplan.py $$(call floorplan_args,$(1)) --placed build/$(1)/final.def --routed; \
	else echo "check_floorplan: $(1) has no routed DEF newer than its placement, so only the placed one is checked"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_rules,$(level))))

# The cases are partitions of either product, with the top's revision cells
FLOORPLAN_CASE_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist
FLOORPLAN_CASE_SRAMS_1K := RM_IHPSG13_2P_1024x32_c2_bm_bist
FLOORPLAN_CASE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(call sram_lefs,rudp_sender_1k)

# Case, SRAM masters, settings
floorplan_case_run = $(PYTHON) scripts/check_floorplan.py --level case --kind partition --srams $(2) \
  --settings $(FLOORPLAN_CASES)/$(3).tcl --placed $(FLOORPLAN_CASES)/$(1).def --scan-def $(FLOORPLAN_CASES)/$(1).def \
  --regions-def $(FLOORPLAN_CASES)/$(1).def --lef $(FLOORPLAN_CASE_LEFS)

# Case, message that the failure must show, settings other than the cases' own
define floorplan_case
$(call expect_failure,$(call floorplan_case_run,$(1),$(FLOORPLAN_CASE_SRAMS),$(or $(3),settings)),build/check_floorplan_$(1)$(if $(3),_$(3)).log,check_floorplan,$(2))
endef

floorplan-selftest: check-floorplan-cases
check-floorplan-cases: check-pins-cases check-pin-table check-pins-derived
	@mkdir -p build
	$(call floorplan_case_run,good,$(FLOORPLAN_CASE_SRAMS),settings)
	$(call floorplan_case_run,good_1k,$(FLOORPLAN_CASE_SRAMS_1K),settings_1k)
	@$(call floorplan_case,bad_pin_side,pin mac_valid is on the north edge)
	@$(call floorplan_case,bad_spare_cell,spare cluster 00 lacks spare_c00_xor2_0)
	@$(call floorplan_case,bad_spare_cluster,spare cluster 00 is missing)
	@$(call floorplan_case,bad_revision_cell,revision cell u_revision.g_bit\[3\].u_high (sg13g2_tiehi) is missing)
	@$(call floorplan_case,good,ring_side_region holds 0 spare clusters,settings_ring_cluster)
	$(call floorplan_case_run,spare_used,$(FLOORPLAN_CASE_SRAMS),settings) --touched $(FLOORPLAN_CASES)/spare_used_touched.txt
	@$(call floorplan_case,spare_used,spare input spare_c00_nand2_0/A is on mac_valid$(comma) not on a tie net of cluster 00)
	@$(call expect_failure,$(call floorplan_case_run,missing_sram_1k,$(FLOORPLAN_CASE_SRAMS_1K),settings_1k),build/check_floorplan_missing_sram_1k.log,check_floorplan,no SRAM of RM_IHPSG13_2P_1024x32_c2_bm_bist in the layout)
	@$(call expect_failure,$(call floorplan_case_run,good_1k,$(FLOORPLAN_CASE_SRAMS),settings_1k),build/check_floorplan_good_1k_512.log,check_floorplan,2 SRAMs of RM_IHPSG13_2P_1024x32_c2_bm_bist$(comma) which the design description does not list)

# Pins of each level against their assignment, on the routed DEF once it is
# newer than the placement. A derivative's layout keeps the module's name.
.PHONY: check-pins check-pins-cases check-pin-table pin-table check-pins-derived derived-pins
check-pins: $(foreach level,$(LEVELS),check-pins-$(level)) check-pin-table

define pins_rules
.PHONY: check-pins-$(1)
check-pins-$(1): build/$(1)/5_place.odb
	@def=build/$(1)/5_place.def; if [ build/$(1)/final.def -nt $$$$def ]; then def=build/$(1)/final.def; fi; \
	  echo "$$(PYTHON) scripts/check_pins.py --pins constraints/$(1).pins --module $$(MODULE_$(1)) --def $$$$def"; \
	  $$(PYTHON) scripts/check_pins.py --pins constraints/$(1).pins --module $$(MODULE_$(1)) --def $$$$def
endef
$(foreach level,$(LEVELS),$(eval $(call pins_rules,$(level))))

# The 1K derivative's assignments come from release 1.4's, with each die in
# um. make derived-pins writes them, and check-pins-derived fails when the
# committed ones differ from what the command gives.
DERIVED_PIN_LEVELS := rudp_channel_1k rudp_sender_1k
PINS_SOURCE_rudp_channel_1k := rudp_channel
PINS_DIES_rudp_channel_1k := --from-die 1018.08 1077.30 --die 1018.08 1001.70
PINS_SOURCE_rudp_sender_1k := rudp_sender
PINS_DIES_rudp_sender_1k := --from-die 4192.80 1409.94 --die 4192.80 1334.34

# Source, design, dies, file written
derive_pins = $(PYTHON) scripts/pin_assignment.py derive $(1) --design $(2) $(3) --out $(4)
# Committed file, source, design, dies, file written
pins_derived_check = $(call derive_pins,$(2),$(3),$(4),$(5)) && \
  { diff -u $(1) $(5) || { echo "check_pins_derived: $(1) is not what $(2) derives; make derived-pins writes it"; false; }; }

derived-pins:
	$(foreach level,$(DERIVED_PIN_LEVELS),$(call derive_pins,constraints/$(PINS_SOURCE_$(level)).pins,$(level),$(PINS_DIES_$(level)),constraints/$(level).pins) &&) true

check-pins-derived:
	@mkdir -p build/pins_derived
	$(foreach level,$(DERIVED_PIN_LEVELS),$(call pins_derived_check,constraints/$(level).pins,constraints/$(PINS_SOURCE_$(level)).pins,$(level),$(PINS_DIES_$(level)),build/pins_derived/$(level).pins) &&) true

# The integration notes' table puts release 1.4's top and the derivative's side by side
PIN_TABLE_ASSIGNMENTS := constraints/rudp_sender.pins constraints/rudp_sender_1k.pins
check-pin-table:
	$(PYTHON) scripts/pin_assignment.py doc --pins $(PIN_TABLE_ASSIGNMENTS) --doc doc/integration.rst --check

pin-table:
	$(PYTHON) scripts/pin_assignment.py doc --pins $(PIN_TABLE_ASSIGNMENTS) --doc doc/integration.rst

# Case, message that the failure must show
define pins_case
$(call expect_failure,$(PYTHON) scripts/check_pins.py --pins $(PIN_CASES)/assigned.pins --def $(PIN_CASES)/$(1).def,build/check_pins_$(1).log,check_pins,$(2))
endef

# Source, dies, log, message that the failure must show
define derive_case
$(call expect_failure,$(call derive_pins,$(PIN_CASES)/$(1),derived_case,$(2),build/pins_cases/$(3).pins),build/pins_cases/$(3).log,pin_assignment derive,$(4))
endef

check-pins-cases:
	@mkdir -p build/pins_cases
	$(PYTHON) scripts/check_pins.py --pins $(PIN_CASES)/assigned.pins --def $(PIN_CASES)/good.def
	$(PYTHON) scripts/check_pins.py --pins $(PIN_CASES)/derived.pins --module pins_case --def $(PIN_CASES)/derived.def
	@$(call pins_case,missing_pin,FAULT pin in_data\[1\] is missing from the layout)
	@$(call pins_case,extra_pin,FAULT pin spare_out has no row in the assignment)
	@$(call pins_case,moved_pin,FAULT pin clk moved from (25.440$(comma) 59.640) to (26.400$(comma) 59.640))
	@$(call pins_case,changed_layer,FAULT pin in_valid is on Metal2$(comma) not Metal3)
	@$(call pins_case,placed_pin,FAULT pin out_valid is PLACED$(comma) not FIXED)
	@$(call expect_failure,$(PYTHON) scripts/check_pins.py --pins $(PIN_CASES)/derived.pins --def $(PIN_CASES)/derived.def,build/pins_cases/module.log,check_pins,is a layout of pins_case$(comma) and $(PIN_CASES)/derived.pins assigns the pins of derived_case)
	$(call pins_derived_check,$(PIN_CASES)/derived.pins,$(PIN_CASES)/assigned.pins,derived_case,--from-die 100.00 60.00 --die 100.80 50.40,build/pins_cases/derived.pins)
	@$(call expect_failure,$(call pins_derived_check,$(PIN_CASES)/derived_stale.pins,$(PIN_CASES)/assigned.pins,derived_case,--from-die 100.00 60.00 --die 100.80 50.40,build/pins_cases/derived_stale.pins),build/pins_cases/derived_stale.log,check_pins_derived,derived_stale.pins is not what)
	@$(call derive_case,assigned.pins,--from-die 100.00 61.00 --die 100.80 50.40,wrong_die,assigned.pins does not fit a die of 100.00 x 61.00 um)
	@$(call derive_case,assigned.pins,--from-die 100.00 60.00 --die 100.00 25.00,off_edge,pin in_data\[0\] leaves the west edge of the 100.000 x 25.000 um die)
	@$(call derive_case,derive_overlap.pins,--from-die 40.00 30.00 --die 40.00 20.00,overlap,pins in_last and out_ready overlap on Metal4)
	@$(call expect_failure,$(PYTHON) scripts/pin_assignment.py doc --pins $(PIN_CASES)/assigned.pins $(PIN_CASES)/derived.pins \
	  --doc $(PIN_CASES)/stale_table.rst --check,build/check_pins_stale_table.log,pin_assignment,stale_table.rst: the pin table is not the one that)
