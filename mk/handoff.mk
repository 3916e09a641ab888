# Hand-off views of both products, built from their final layouts, each read
# back once by the tool that uses it. The rules read each level's final files
# and, for the chain lengths, its placement log, so a stage added in front of
# final needs no change here.

HANDOFF := build/handoff
HANDOFF_PRODUCTS := $(TOP_LEVELS)
# The hand-off is the metal-only change of every level (mk/metal_eco.mk);
# HANDOFF_BUILD_LEVEL=build/LEVEL hands off a base level instead
$(foreach level,$(LEVELS),$(eval HANDOFF_BUILD_$(level) ?= build/$(level)_eco))
HANDOFF_THREADS ?= 3
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF)/selftest

# Placements that each GDS must show: partitions and SRAMs directly in a
# level's top cell, and SRAMs through the whole hierarchy of a top level
HANDOFF_PARTITIONS := 4
HANDOFF_SRAMS_rudp_channel := RM_IHPSG13_2P_512x32_c2_bm_bist=4
HANDOFF_SRAMS_rudp_sender := RM_IHPSG13_2P_512x32_c2_bm_bist=2
HANDOFF_FLAT_SRAMS_rudp_sender := RM_IHPSG13_2P_512x32_c2_bm_bist=18
HANDOFF_SRAMS_rudp_channel_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist=2
HANDOFF_SRAMS_rudp_sender_1k := RM_IHPSG13_2P_512x32_c2_bm_bist=2 RM_IHPSG13_2P_1024x32_c2_bm_bist=0
HANDOFF_FLAT_SRAMS_rudp_sender_1k := RM_IHPSG13_2P_512x32_c2_bm_bist=2 RM_IHPSG13_2P_1024x32_c2_bm_bist=8

# Kit views of a product, by its top level
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typical := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
HANDOFF_CELL_LIBERTY_slow := $(firstword $(CHECK_LIBERTY_slow))
HANDOFF_CELL_LIBERTY_typical := $(firstword $(CHECK_LIBERTY_typical))
HANDOFF_CELL_LIBERTY_fast := $(firstword $(CHECK_LIBERTY_fast))
HANDOFF_SRAM_CORE_MODEL := $(firstword $(SRAM_MODELS))
handoff_libs = $(HANDOFF_CELL_LIBERTY_$(2)) $(foreach master,$(SRAMS_$(1)),$(SRAM_REF)/lib/$(master)_$(HANDOFF_SRAM_CORNER_$(2)).lib)
handoff_kit_lefs = $(TECH_LEF) $(CELL_LEF) $(call sram_lefs,$(1))

# Folders and names of a product, by its top level. Views in the hand-off
# are named after the level and the flow's after the module.
handoff_block = $(PARTITION_OF_$(1))
handoff_build = $(or $(HANDOFF_BUILD_$(1)),build/$(1))
handoff_logs = $(HANDOFF)/logs/$(1)
handoff_top_views = $(call handoff_build,$(1))/views/$(MODULE_$(1))
handoff_block_build = $(call handoff_build,$(PARTITION_OF_$(1)))
handoff_block_views = $(call handoff_block_build,$(1))/views/$(MODULE_$(PARTITION_OF_$(1)))
handoff_block_files = $(call handoff_block_views,$(1)).lef $(foreach corner,$(CORNERS),$(call handoff_block_views,$(1)).$(corner).lib)

# A product whose levels differ from their modules carries the levels' names
# in every view, so that both products can stand in one library
handoff_map = $(strip $(foreach level,$(PARTITION_OF_$(1)) $(1),$(if $(filter-out $(level),$(MODULE_$(level))),$(MODULE_$(level))=$(level))))
# Product, source, hand-off file
handoff_copy = $(if $(call handoff_map,$(1)),$(PYTHON) scripts/handoff_rename.py $(2) $(3) --map $(call handoff_map,$(1)),cp $(2) $(3))

.PHONY: handoff handoff-files handoff-sdc handoff-gds handoff-lef handoff-netlist handoff-views \
  handoff-constraints handoff-model handoff-renamed handoff-selftest

# The top's abstract and one timing view per corner, each in a session of
# its own, with the partitions as cells

# Top level
define handoff_view_rules
$(call handoff_top_views,$(1)).lef: $(call handoff_build,$(1))/final.odb $(call handoff_block_files,$(1)) FORCE
	@mkdir -p $(call handoff_build,$(1))/views
	$$(STAMP) $(call handoff_build,$(1))/views/lef.stamp --log $(call handoff_build,$(1))/logs/views_lef.log \
	  --inputs flow/write_views.tcl $$(FLOW_COMMON) flow/settings/$(1).tcl $(call handoff_build,$(1))/final.odb \
	     $(call handoff_block_files,$(1)) \
	  --outputs $$@ \
	  -- env $(call level_env,$(1)) BUILD_DIR=$(call handoff_build,$(1)) PLATFORM_DIR=$$(PLATFORM_DIR) \
	     THREADS=$$(HANDOFF_THREADS) BLOCK_LEFS=$(call handoff_block_views,$(1)).lef VIEW=lef $$(PNR_RUN) flow/write_views.tcl

$(call handoff_top_views,$(1)).%.lib: $(call handoff_build,$(1))/final.odb $(call handoff_block_files,$(1)) FORCE
	@mkdir -p $(call handoff_build,$(1))/views
	$$(STAMP) $(call handoff_build,$(1))/views/$$*.stamp --log $(call handoff_build,$(1))/logs/views_$$*.log \
	  --inputs flow/write_views.tcl $$(FLOW_COMMON) flow/settings/$(1).tcl $$(SDC_$(1)) \
	     $(call handoff_build,$(1))/final.odb $(call handoff_build,$(1))/final.spef $(call handoff_block_files,$(1)) \
	  --outputs $$@ \
	  -- env $(call level_env,$(1)) BUILD_DIR=$(call handoff_build,$(1)) PLATFORM_DIR=$$(PLATFORM_DIR) \
	     THREADS=$$(HANDOFF_THREADS) BLOCK_LEFS=$(call handoff_block_views,$(1)).lef VIEW=$$* $$(PNR_RUN) flow/write_views.tcl
endef

# Copies of the final files, renamed where the product asks for it, and the
# flat netlist with the partition's module ahead of the top

# Product
define handoff_files
@rm -rf $(foreach level,$(1) $(call handoff_block,$(1)),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef \
  $(HANDOFF)/$(level).*.lib $(HANDOFF)/$(level).spef) $(HANDOFF)/$(1).v $(HANDOFF)/$(1).top.v $(HANDOFF)/$(1).*.sdc \
  $(HANDOFF)/MANIFEST.rst $(call handoff_logs,$(1))
@mkdir -p $(call handoff_logs,$(1))
@$(call handoff_copy,$(1),$(call handoff_block_build,$(1))/final.gds,$(HANDOFF)/$(call handoff_block,$(1)).gds)
@$(call handoff_copy,$(1),$(call handoff_block_build,$(1))/final.spef,$(HANDOFF)/$(call handoff_block,$(1)).spef)
@$(call handoff_copy,$(1),$(call handoff_build,$(1))/final.gds,$(HANDOFF)/$(1).gds)
@$(call handoff_copy,$(1),$(call handoff_build,$(1))/final.spef,$(HANDOFF)/$(1).spef)
@$(call handoff_copy,$(1),$(call handoff_block_build,$(1))/final.v,$(call handoff_logs,$(1))/$(call handoff_block,$(1)).v)
@$(call handoff_copy,$(1),$(call handoff_build,$(1))/final.v,$(HANDOFF)/$(1).top.v)
@{ echo "// $(1) with its partition $(call handoff_block,$(1)), joined by make handoff from the final netlists of both levels"; \
  cat $(call handoff_logs,$(1))/$(call handoff_block,$(1)).v $(HANDOFF)/$(1).top.v; } > $(HANDOFF)/$(1).v
@$(call handoff_copy,$(1),$(call handoff_top_views,$(1)).lef,$(HANDOFF)/$(1).lef)
@$(call handoff_copy,$(1),$(call handoff_block_views,$(1)).lef,$(HANDOFF)/$(call handoff_block,$(1)).lef)
@$(foreach corner,$(CORNERS),$(call handoff_copy,$(1),$(call handoff_top_views,$(1)).$(corner).lib,$(HANDOFF)/$(1).$(corner).lib) && \
  $(call handoff_copy,$(1),$(call handoff_block_views,$(1)).$(corner).lib,$(HANDOFF)/$(call handoff_block,$(1)).$(corner).lib) &&) true
@echo "handoff: files of $(1) in $(HANDOFF)$(if $(call handoff_map,$(1)), with $(call handoff_map,$(1)))"
endef

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

# Standalone SDC of each mode, with the latency of the final layout. It is
# written under the module's name and then renamed as the other views are.

# Product
define handoff_sdc
@env $(call level_env,$(1)) BUILD_DIR=$(call handoff_build,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
  BLOCK_LEFS=$(call handoff_block_views,$(1)).lef LATENCY_OUT=$(call handoff_logs,$(1))/clock_latency.txt \
  $(PNR_RUN) flow/clock_latency.tcl > $(call handoff_logs,$(1))/clock_latency.log 2>&1 \
  || { tail -n 20 $(call handoff_logs,$(1))/clock_latency.log; echo "handoff: the clock latency of $(1) was not measured"; exit 1; }
@$(foreach mode,func shift,$(PYTHON) scripts/handoff_sdc.py constraints/$(MODULE_$(1)).$(mode).sdc --mode $(mode) \
  --top $(MODULE_$(1)) --latency $(call handoff_logs,$(1))/clock_latency.txt --commit "$(HANDOFF_COMMIT)" \
  --out $(call handoff_logs,$(1))/$(MODULE_$(1)).$(mode).sdc && \
  $(call handoff_copy,$(1),$(call handoff_logs,$(1))/$(MODULE_$(1)).$(mode).sdc,$(HANDOFF)/$(1).$(mode).sdc) &&) true
endef

# GDS, by KLayout

# Product
define handoff_gds
@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF)/$(1).gds --top $(1) --def $(call handoff_build,$(1))/final.def \
  --instances $(call handoff_block,$(1))=$(HANDOFF_PARTITIONS) $(HANDOFF_SRAMS_$(1)) \
  --flat $(call handoff_block,$(1))=$(HANDOFF_PARTITIONS) $(HANDOFF_FLAT_SRAMS_$(1)) > $(call handoff_logs,$(1))/gds_$(1).log 2>&1; \
  status=$$?; cat $(call handoff_logs,$(1))/gds_$(1).log; exit $$status
@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF)/$(call handoff_block,$(1)).gds --top $(call handoff_block,$(1)) \
  --def $(call handoff_block_build,$(1))/final.def --instances $(HANDOFF_SRAMS_$(call handoff_block,$(1))) \
  > $(call handoff_logs,$(1))/gds_$(call handoff_block,$(1)).log 2>&1; \
  status=$$?; cat $(call handoff_logs,$(1))/gds_$(call handoff_block,$(1)).log; exit $$status
endef

# LEF of both levels, as written

# Product
define handoff_lef
@$(PYTHON) scripts/check_lef_view.py $(HANDOFF)/$(1).lef --macro $(1) --supply-layer TopMetal2 \
  --def $(call handoff_build,$(1))/final.def --netlist $(HANDOFF)/$(1).top.v > $(call handoff_logs,$(1))/lef_$(1).log 2>&1; \
  status=$$?; cat $(call handoff_logs,$(1))/lef_$(1).log; exit $$status
@$(PYTHON) scripts/check_lef_view.py $(HANDOFF)/$(call handoff_block,$(1)).lef --macro $(call handoff_block,$(1)) \
  --supply-layer TopMetal1 --def $(call handoff_block_build,$(1))/final.def \
  --netlist $(call handoff_logs,$(1))/$(call handoff_block,$(1)).v > $(call handoff_logs,$(1))/lef_$(call handoff_block,$(1)).log 2>&1; \
  status=$$?; cat $(call handoff_logs,$(1))/lef_$(call handoff_block,$(1)).log; exit $$status
endef

# Flat netlist: linked and annotated in the timer, scan shift in the simulator

# Spare flops that the change took into use, at the top and in its partition
handoff_used_spares = $(if $(wildcard $(call handoff_build,$(1))/eco_used_spares.txt),--used-spares $(call handoff_build,$(1))/eco_used_spares.txt) \
  $(if $(wildcard $(call handoff_block_build,$(1))/eco_used_spares.txt),--block-used-spares $(call handoff_block_build,$(1))/eco_used_spares.txt)

# Product
define handoff_netlist
@env THREADS=$(HANDOFF_THREADS) LIBS="$(call handoff_libs,$(1),slow)" NETLIST=$(HANDOFF)/$(1).v TOP=$(1) \
  BLOCK=$(call handoff_block,$(1))=$(HANDOFF_PARTITIONS) SPEF=$(HANDOFF)/$(1).spef \
  BLOCK_SPEF=$(HANDOFF)/$(call handoff_block,$(1)).spef \
  $(CHECKS_TIMER) scripts/handoff_netlist.tcl > $(call handoff_logs,$(1))/netlist.log 2>&1; \
  status=$$?; grep '^handoff netlist\|^FAIL' $(call handoff_logs,$(1))/netlist.log; \
  grep -q '^handoff netlist: PASS' $(call handoff_logs,$(1))/netlist.log && exit $$status; exit 1
@mkdir -p $(call handoff_logs,$(1))/scan
@{ $(call scan_shift,$(1),$(HANDOFF)/$(1).v,build/$(1)/logs/5_place.log,--block-report $(call handoff_block,$(1))=build/$(call handoff_block,$(1))/logs/5_place.log $(call handoff_used_spares,$(1)),$(call handoff_logs,$(1))/scan,$(1)); } \
  > $(call handoff_logs,$(1))/scan.log 2>&1; status=$$?; cat $(call handoff_logs,$(1))/scan.log; exit $$status
endef

# LEF and Liberty of both levels at every corner, in the router and timer,
# each linked into a netlist that places the level as a cell

# Product, level, netlist, its top, instances, corner
define view_readback
{ env THREADS=$(HANDOFF_THREADS) LEFS="$(call handoff_kit_lefs,$(1))" LIBS="$(call handoff_libs,$(1),$(6))" \
  VIEW_LEF=$(HANDOFF)/$(2).lef VIEW_LIB=$(HANDOFF)/$(2).$(6).lib NETLIST=$(3) TOP=$(4) MASTER=$(2) COUNT=$(5) CORNER=$(6) \
  $(PNR_RUN) scripts/handoff_views.tcl > $(call handoff_logs,$(1))/views_$(2)_$(6).log 2>&1; \
  status=$$?; grep '^handoff views\|^FAIL' $(call handoff_logs,$(1))/views_$(2)_$(6).log; \
  grep -q '^handoff views: $(2) at $(6): PASS' $(call handoff_logs,$(1))/views_$(2)_$(6).log && test $$status -eq 0; }
endef

# Product
define handoff_views
@$(PYTHON) scripts/handoff_wrapper.py $(HANDOFF)/$(1).top.v --module $(1) --out $(call handoff_logs,$(1))/$(1)_placed.v
@$(foreach corner,$(CORNERS),\
  $(call view_readback,$(1),$(call handoff_block,$(1)),$(HANDOFF)/$(1).top.v,$(1),$(HANDOFF_PARTITIONS),$(corner)) && \
  $(call view_readback,$(1),$(1),$(call handoff_logs,$(1))/$(1)_placed.v,$(1)_placed,1,$(corner)) &&) true
endef

# Standalone SDC against the project's on the top's netlist: setup at the
# slow corner, hold at the fast one

# Netlist, top, LEFs, Liberty, SPEF, SDC, table
define sdc_table
env THREADS=$(HANDOFF_THREADS) LEFS="$(3)" LIBS="$(4)" NETLIST=$(1) TOP=$(2) SPEF=$(5) SDC=$(6) TABLE=$(7) \
  $(CHECKS_TIMER) scripts/handoff_sdc_check.tcl > $(basename $(7)).log 2>&1 \
  || { tail -n 20 $(basename $(7)).log; echo "handoff: $(6) was not read"; exit 1; }
endef

# Mode, standalone SDC, latency file, folder of the tables, further options
define sdc_compare
$(PYTHON) scripts/handoff_sdc_compare.py --mode $(1) --sdc $(2) --latency $(3) $(5) \
  --project-slow $(4)/project_$(1)_slow.txt --project-fast $(4)/project_$(1)_fast.txt \
  --handoff-slow $(4)/handoff_$(1)_slow.txt --handoff-fast $(4)/handoff_$(1)_fast.txt
endef

# Product, mode, folder of the tables, log, further options
define sdc_verdict
{ $(call sdc_compare,$(2),$(HANDOFF)/$(1).$(2).sdc,$(call handoff_logs,$(1))/clock_latency.txt,$(3),$(5)) > $(4) 2>&1; \
  status=$$?; cat $(4); test $$status -eq 0; }
endef

# The partition's abstract and timing view in the hand-off; product, corner
handoff_top_lefs = $(call handoff_kit_lefs,$(1)) $(HANDOFF)/$(call handoff_block,$(1)).lef
handoff_top_libs = $(call handoff_libs,$(1),$(2)) $(HANDOFF)/$(call handoff_block,$(1)).$(2).lib

# The SPEF is handed over at the rules' nominal. Sign-off's slow corner
# reads its capacitance 12% up and its fast corner 12% down, and so do the
# latency in the standalone SDC and the top's timing models, so the tables
# read a copy scaled to the corner.
HANDOFF_C_SCALE_slow := 1.12
HANDOFF_C_SCALE_fast := 0.88

# Product
define handoff_constraints
@mkdir -p $(call handoff_logs,$(1))/sdc
@$(foreach corner,slow fast,sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_C_SCALE_$(corner)) PF/' $(HANDOFF)/$(1).spef \
  > $(call handoff_logs,$(1))/sdc/$(1).$(corner).spef \
  && grep -q '^\*C_UNIT $(HANDOFF_C_SCALE_$(corner)) PF$$' $(call handoff_logs,$(1))/sdc/$(1).$(corner).spef \
  || { echo "handoff: $(HANDOFF)/$(1).spef has no *C_UNIT 1 PF line to scale"; exit 1; };)
@$(foreach mode,func shift,$(foreach corner,slow fast, \
  $(call sdc_table,$(HANDOFF)/$(1).top.v,$(1),$(call handoff_top_lefs,$(1)),$(call handoff_top_libs,$(1),$(corner)),$(call handoff_logs,$(1))/sdc/$(1).$(corner).spef,constraints/$(MODULE_$(1)).$(mode).sdc,$(call handoff_logs,$(1))/sdc/project_$(mode)_$(corner).txt) && \
  $(call sdc_table,$(HANDOFF)/$(1).top.v,$(1),$(call handoff_top_lefs,$(1)),$(call handoff_top_libs,$(1),$(corner)),$(call handoff_logs,$(1))/sdc/$(1).$(corner).spef,$(HANDOFF)/$(1).$(mode).sdc,$(call handoff_logs,$(1))/sdc/handoff_$(mode)_$(corner).txt) &&)) true
@$(foreach mode,func shift,$(call sdc_verdict,$(1),$(mode),$(call handoff_logs,$(1))/sdc,$(call handoff_logs,$(1))/sdc_$(mode).log,) &&) true
endef

# The top's timing model against its netlist, both under the standalone SDC.
# The model folds the block's clock latency into the arcs of the ports that
# the SDC bounds with -ignore_clock_latency, the two resets and, in shift,
# scan_en, so those read looser in the model and are reported apart.
# Elsewhere the tables agree within 6 ps, and 20 ps is allowed for their
# interpolation.
HANDOFF_MODEL_GAPS := rst_n ring_rst_n scan_en

# Product
define handoff_model
@mkdir -p $(call handoff_logs,$(1))/model
@$(foreach mode,func shift,$(foreach corner,slow fast, \
  cp $(call handoff_logs,$(1))/sdc/handoff_$(mode)_$(corner).txt $(call handoff_logs,$(1))/model/project_$(mode)_$(corner).txt && \
  $(call sdc_table,$(call handoff_logs,$(1))/$(1)_placed.v,$(1)_placed,$(call handoff_kit_lefs,$(1)) $(HANDOFF)/$(1).lef,$(call handoff_libs,$(1),$(corner)) $(HANDOFF)/$(1).$(corner).lib,,$(HANDOFF)/$(1).$(mode).sdc,$(call handoff_logs,$(1))/model/handoff_$(mode)_$(corner).txt) &&)) true
@$(foreach mode,func shift,$(call sdc_verdict,$(1),$(mode),$(call handoff_logs,$(1))/model,$(call handoff_logs,$(1))/model_$(mode).log,--labels model netlist --allowed 0.020 --known $(HANDOFF_MODEL_GAPS)) &&) true
endef

# Each renamed view against the signed-off file it was made from, with the
# SDC against its copy under the module's name

# Product, hand-off file, signed-off files, further options
define renamed_check
{ $(if $(filter %.gds,$(2)),$(KLAYOUT_PYTHON),$(PYTHON)) scripts/check_renamed.py $(HANDOFF)/$(2) --signed-off $(3) \
  --map $(call handoff_map,$(1)) $(4) > $(call handoff_logs,$(1))/renamed_$(2).log 2>&1; \
  status=$$?; cat $(call handoff_logs,$(1))/renamed_$(2).log; test $$status -eq 0; }
endef

# Product
define handoff_renamed
@$(call renamed_check,$(1),$(call handoff_block,$(1)).gds,$(call handoff_block_build,$(1))/final.gds,--top $(call handoff_block,$(1)))
@$(call renamed_check,$(1),$(1).gds,$(call handoff_build,$(1))/final.gds,--top $(1))
@$(call renamed_check,$(1),$(1).v,$(call handoff_block_build,$(1))/final.v $(call handoff_build,$(1))/final.v,--header 1)
@$(call renamed_check,$(1),$(1).top.v,$(call handoff_build,$(1))/final.v)
@$(call renamed_check,$(1),$(call handoff_block,$(1)).spef,$(call handoff_block_build,$(1))/final.spef)
@$(call renamed_check,$(1),$(1).spef,$(call handoff_build,$(1))/final.spef)
@$(call renamed_check,$(1),$(call handoff_block,$(1)).lef,$(call handoff_block_views,$(1)).lef)
@$(call renamed_check,$(1),$(1).lef,$(call handoff_top_views,$(1)).lef)
@$(foreach corner,$(CORNERS),$(call renamed_check,$(1),$(call handoff_block,$(1)).$(corner).lib,$(call handoff_block_views,$(1)).$(corner).lib) && \
  $(call renamed_check,$(1),$(1).$(corner).lib,$(call handoff_top_views,$(1)).$(corner).lib) &&) true
@$(foreach mode,func shift,$(call renamed_check,$(1),$(1).$(mode).sdc,$(call handoff_logs,$(1))/$(MODULE_$(1)).$(mode).sdc) &&) true
endef

# Every read-back of a product; one that renames its cells also checks each
# renamed view against the signed-off one

# Top level
define handoff_product
$(call handoff_view_rules,$(1))

.PHONY: handoff-$(1) handoff-files-$(1) handoff-sdc-$(1) handoff-gds-$(1) handoff-lef-$(1) handoff-netlist-$(1) \
  handoff-views-$(1) handoff-constraints-$(1) handoff-model-$(1) handoff-renamed-$(1)

handoff-files-$(1): $(call handoff_block_build,$(1))/final.odb $(call handoff_block_build,$(1))/final.gds \
  $(call handoff_build,$(1))/final.odb $(call handoff_build,$(1))/final.gds \
  $(call handoff_top_views,$(1)).lef $(foreach corner,$(CORNERS),$(call handoff_top_views,$(1)).$(corner).lib) \
  $(call handoff_block_files,$(1))
	$$(call handoff_files,$(1))

handoff-sdc-$(1): handoff-files-$(1)
	$$(call handoff_sdc,$(1))

handoff-gds-$(1): handoff-files-$(1)
	$$(call handoff_gds,$(1))

handoff-lef-$(1): handoff-files-$(1)
	$$(call handoff_lef,$(1))

# The scan check reads the product's own SRAM models and timing views
handoff-netlist-$(1): CHECK_LIBERTY_slow = $$(call handoff_libs,$(1),slow)
handoff-netlist-$(1): SRAM_MODELS = $$(HANDOFF_SRAM_CORE_MODEL) $$(call sram_models,$(1))
handoff-netlist-$(1): handoff-files-$(1)
	$$(call handoff_netlist,$(1))

handoff-views-$(1): handoff-files-$(1)
	$$(call handoff_views,$(1))

handoff-constraints-$(1): handoff-sdc-$(1)
	$$(call handoff_constraints,$(1))

handoff-model-$(1): handoff-views-$(1) handoff-constraints-$(1)
	$$(call handoff_model,$(1))

handoff-renamed-$(1): handoff-files-$(1) handoff-sdc-$(1)
	$$(if $$(call handoff_map,$(1)),$$(call handoff_renamed,$(1)),@echo "handoff: $(1) renames no cell")

handoff-$(1): handoff-gds-$(1) handoff-lef-$(1) handoff-netlist-$(1) handoff-views-$(1) handoff-constraints-$(1) \
  handoff-model-$(1) $(if $(call handoff_map,$(1)),handoff-renamed-$(1))
	@echo "handoff: $(1) read back, views in $(HANDOFF)"
endef

$(foreach product,$(HANDOFF_PRODUCTS),$(eval $(call handoff_product,$(product))))

handoff-files handoff-sdc handoff-gds handoff-lef handoff-netlist handoff-views handoff-constraints handoff-model handoff-renamed: \
  handoff-%: $(foreach product,$(HANDOFF_PRODUCTS),handoff-%-$(product))

# The GDS files of all products in one library, where a cell name that two
# files share must stand for the same cell

.PHONY: handoff-library
handoff-library: $(addprefix handoff-files-,$(HANDOFF_PRODUCTS))
	@$(KLAYOUT_PYTHON) scripts/check_gds_library.py \
	  $(foreach product,$(HANDOFF_PRODUCTS),$(HANDOFF)/$(call handoff_block,$(product)).gds $(HANDOFF)/$(product).gds) \
	  > $(HANDOFF)/logs/gds_library.log 2>&1; status=$$?; cat $(HANDOFF)/logs/gds_library.log; exit $$status

# Everything read back, then the manifest of both products

handoff: $(addprefix handoff-,$(HANDOFF_PRODUCTS)) handoff-library
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --commit "$(HANDOFF_COMMIT)" \
	  $(foreach product,$(HANDOFF_PRODUCTS),--product $(product) $(call handoff_block,$(product)) \
	    $(MODULE_$(product)) $(MODULE_$(call handoff_block,$(product))))
	@echo "handoff: PASS, views of $(HANDOFF_PRODUCTS) and the manifest in $(HANDOFF)"

# Bad cases of the hand-off checks

HANDOFF_CASE_LIBS := $(CHECK_LIBERTY_slow)
HANDOFF_CASE_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_CASE_NETLIST := $(HANDOFF_SELFTEST)/flat_case.v

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)/sdc/good $(HANDOFF_SELFTEST)/sdc/unmatched $(HANDOFF_SELFTEST)/sdc/tight
	@$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_good.lef --macro case_block --supply-layer TopMetal2 \
	  > $(HANDOFF_SELFTEST)/lef_good.log 2>&1 || { cat $(HANDOFF_SELFTEST)/lef_good.log; echo "selftest: the LEF check failed its good case"; exit 1; }
	@$(call expect_failure,$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_supply_tm1.lef --macro case_block --supply-layer TopMetal2,$(HANDOFF_SELFTEST)/lef_supply_tm1.log,LEF view,supply pin VDD has no shape on TopMetal2)
	@$(call expect_failure,$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_pin_inside.lef --macro case_block --supply-layer TopMetal2,$(HANDOFF_SELFTEST)/lef_pin_inside.log,LEF view,pin data_out has no shape on an edge)
	@$(KLAYOUT_PYTHON) $(HANDOFF_CASES)/gds_cases.py $(HANDOFF_SELFTEST)/gds
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/good.gds --top rudp_sender --instances rudp_channel=4 \
	  $(HANDOFF_CASE_SRAM)=2 --flat $(HANDOFF_CASE_SRAM)=18 > $(HANDOFF_SELFTEST)/gds_good.log 2>&1 \
	  || { cat $(HANDOFF_SELFTEST)/gds_good.log; echo "selftest: the GDS check failed its good case"; exit 1; }
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/three_partitions.gds --top rudp_sender --instances rudp_channel=4 $(HANDOFF_CASE_SRAM)=2 --flat $(HANDOFF_CASE_SRAM)=18,$(HANDOFF_SELFTEST)/gds_three.log,GDS,places rudp_channel 3 times)
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/empty_sram.gds --top rudp_sender --instances rudp_channel=4 $(HANDOFF_CASE_SRAM)=2 --flat $(HANDOFF_CASE_SRAM)=18,$(HANDOFF_SELFTEST)/gds_empty.log,GDS,1 empty cells)
	@cat $(CHECK_CASES)/flat_block.v $(CHECK_CASES)/flat_top.v > $(HANDOFF_CASE_NETLIST)
	@env THREADS=1 LIBS="$(HANDOFF_CASE_LIBS)" NETLIST=$(HANDOFF_CASE_NETLIST) TOP=flat_top BLOCK=flat_block=2 \
	  SPEF=$(HANDOFF_CASES)/flat_top.spef BLOCK_SPEF=$(HANDOFF_CASES)/flat_block.spef $(CHECKS_TIMER) scripts/handoff_netlist.tcl \
	  > $(HANDOFF_SELFTEST)/netlist_good.log 2>&1 && grep -q '^handoff netlist: PASS' $(HANDOFF_SELFTEST)/netlist_good.log \
	  || { cat $(HANDOFF_SELFTEST)/netlist_good.log; echo "selftest: the netlist check failed its good case"; exit 1; }
	@$(call expect_failure,env THREADS=1 LIBS="$(HANDOFF_CASE_LIBS)" NETLIST=$(HANDOFF_CASE_NETLIST) TOP=flat_top BLOCK=flat_block=2 SPEF=$(HANDOFF_CASES)/flat_top.spef BLOCK_SPEF=$(HANDOFF_CASES)/flat_block_gap.spef $(CHECKS_TIMER) scripts/handoff_netlist.tcl,$(HANDOFF_SELFTEST)/netlist_gap.log,netlist,2 nets with a load lack parasitics)
	@env THREADS=1 LEFS="$(TECH_LEF)" LIBS= VIEW_LEF=$(HANDOFF_CASES)/lef_good.lef VIEW_LIB=$(HANDOFF_CASES)/case_block.lib \
	  NETLIST=$(HANDOFF_CASES)/case_placed.v TOP=case_placed MASTER=case_block COUNT=1 CORNER=case \
	  $(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF_SELFTEST)/views_good.log 2>&1 \
	  || { cat $(HANDOFF_SELFTEST)/views_good.log; echo "selftest: the view read-back failed its good case"; exit 1; }
	@$(call expect_failure,env THREADS=1 LEFS="$(TECH_LEF)" LIBS= VIEW_LEF=$(HANDOFF_CASES)/lef_good.lef VIEW_LIB=$(HANDOFF_CASES)/case_block_renamed.lib NETLIST=$(HANDOFF_CASES)/case_placed.v TOP=case_placed MASTER=case_block COUNT=1 CORNER=case $(PNR_RUN) scripts/handoff_views.tcl,$(HANDOFF_SELFTEST)/views_renamed.log,view read-back,1 abstract pins without a timing pin)
	@$(call expect_failure,$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_CASES)/case_sideless.sdc --mode func --top flat_top --latency $(HANDOFF_CASES)/case_latency.txt --commit case --out $(HANDOFF_SELFTEST)/sdc/sideless.sdc,$(HANDOFF_SELFTEST)/sdc_sideless.log,SDC generator,expected one of -max or -min)
	@$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_CASES)/case.func.sdc --mode func --top flat_top \
	  --latency $(HANDOFF_CASES)/case_latency.txt --commit case --out $(HANDOFF_SELFTEST)/sdc/case.func.sdc > /dev/null
	@$(foreach corner,slow fast, \
	  $(call sdc_table,$(HANDOFF_CASE_NETLIST),flat_top,$(TECH_LEF) $(CELL_LEF),$(firstword $(CHECK_LIBERTY_$(corner))),,$(HANDOFF_CASES)/case.func.sdc,$(HANDOFF_SELFTEST)/sdc/project_func_$(corner).txt) && \
	  $(foreach case,good:$(HANDOFF_SELFTEST)/sdc/case.func.sdc unmatched:$(HANDOFF_CASES)/case_unmatched.sdc tight:$(HANDOFF_CASES)/case_tight.sdc, \
	    $(call sdc_table,$(HANDOFF_CASE_NETLIST),flat_top,$(TECH_LEF) $(CELL_LEF),$(firstword $(CHECK_LIBERTY_$(corner))),,$(lastword $(subst :, ,$(case))),$(HANDOFF_SELFTEST)/sdc/$(firstword $(subst :, ,$(case)))/handoff_func_$(corner).txt) &&)) true
	@for case in good unmatched tight; do cp $(HANDOFF_SELFTEST)/sdc/project_func_*.txt $(HANDOFF_SELFTEST)/sdc/$$case/; done
	@$(call sdc_compare,func,$(HANDOFF_SELFTEST)/sdc/case.func.sdc,$(HANDOFF_CASES)/case_latency.txt,$(HANDOFF_SELFTEST)/sdc/good) \
	  > $(HANDOFF_SELFTEST)/sdc_good.log 2>&1 || { cat $(HANDOFF_SELFTEST)/sdc_good.log; echo "selftest: the SDC comparison failed its good case"; exit 1; }
	@$(call expect_failure,$(call sdc_compare,func,$(HANDOFF_SELFTEST)/sdc/case.func.sdc,$(HANDOFF_CASES)/case_latency.txt,$(HANDOFF_SELFTEST)/sdc/unmatched),$(HANDOFF_SELFTEST)/sdc_unmatched.log,SDC comparison,port 'data_spare' not found)
	@$(call expect_failure,$(call sdc_compare,func,$(HANDOFF_SELFTEST)/sdc/case.func.sdc,$(HANDOFF_CASES)/case_latency.txt,$(HANDOFF_SELFTEST)/sdc/tight),$(HANDOFF_SELFTEST)/sdc_tight.log,SDC comparison,data_in: setup slack)
	@$(KLAYOUT_PYTHON) scripts/check_gds_library.py $(HANDOFF_SELFTEST)/gds/good.gds $(HANDOFF_SELFTEST)/gds/renamed_moved.gds \
	  > $(HANDOFF_SELFTEST)/gds_library.log 2>&1 \
	  || { cat $(HANDOFF_SELFTEST)/gds_library.log; echo "selftest: the GDS library check failed its good case"; exit 1; }
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds_library.py $(HANDOFF_SELFTEST)/gds/good.gds $(HANDOFF_SELFTEST)/gds/moved.gds,$(HANDOFF_SELFTEST)/gds_library_clash.log,GDS library,rudp_channel in $(HANDOFF_SELFTEST)/gds/moved.gds differs)
	@$(MAKE) --no-print-directory handoff-selftest-renamed
	@echo "handoff-selftest: every bad case fails as it should"

# Renamed views: the GDS cases above and the flat netlist and view cases, each
# renamed, checked against its source and read back under the new names

HANDOFF_RENAMED := $(HANDOFF_SELFTEST)/renamed
HANDOFF_GDS_MAP := rudp_channel=rudp_channel_1k rudp_sender=rudp_sender_1k
HANDOFF_FLAT_MAP := flat_block=flat_block_1k flat_top=flat_top_1k
HANDOFF_VIEW_MAP := case_block=case_block_1k case_placed=case_placed_1k

# Log, check's name; the command goes ahead
handoff_case_passes = > $(1) 2>&1 || { cat $(1); echo "selftest: $(2) failed its good case"; exit 1; }

.PHONY: handoff-selftest-renamed
handoff-selftest-renamed:
	@mkdir -p $(HANDOFF_RENAMED)
	@$(PYTHON) scripts/handoff_rename.py $(HANDOFF_SELFTEST)/gds/good.gds $(HANDOFF_RENAMED)/good.gds --map $(HANDOFF_GDS_MAP) \
	  $(call handoff_case_passes,$(HANDOFF_RENAMED)/rename_gds.log,the GDS renaming)
	@$(KLAYOUT_PYTHON) scripts/check_renamed.py $(HANDOFF_RENAMED)/good.gds --signed-off $(HANDOFF_SELFTEST)/gds/good.gds \
	  --map $(HANDOFF_GDS_MAP) --top rudp_sender_1k $(call handoff_case_passes,$(HANDOFF_RENAMED)/gds_good.log,the renamed GDS check)
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_RENAMED)/good.gds --top rudp_sender_1k --instances rudp_channel_1k=4 \
	  $(HANDOFF_CASE_SRAM)=2 --flat $(HANDOFF_CASE_SRAM)=18 $(call handoff_case_passes,$(HANDOFF_RENAMED)/gds_counts.log,the GDS check)
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_renamed.py $(HANDOFF_SELFTEST)/gds/renamed_moved.gds --signed-off $(HANDOFF_SELFTEST)/gds/good.gds --map $(HANDOFF_GDS_MAP) --top rudp_sender_1k,$(HANDOFF_RENAMED)/gds_moved.log,renamed GDS,KLayout: the layout differs from the signed-off one in 1 cells: rudp_channel)
	@$(PYTHON) scripts/handoff_rename.py $(HANDOFF_SELFTEST)/gds/good.gds $(HANDOFF_RENAMED)/top_only.gds --map rudp_sender=rudp_sender_1k \
	  $(call handoff_case_passes,$(HANDOFF_RENAMED)/rename_top_only.log,the GDS renaming)
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_renamed.py $(HANDOFF_RENAMED)/top_only.gds --signed-off $(HANDOFF_SELFTEST)/gds/good.gds --map $(HANDOFF_GDS_MAP) --top rudp_sender_1k,$(HANDOFF_RENAMED)/gds_top_only.log,renamed GDS,cells still named rudp_channel)
	@$(foreach file,$(CHECK_CASES)/flat_block.v $(CHECK_CASES)/flat_top.v $(HANDOFF_CASES)/flat_block.spef $(HANDOFF_CASES)/flat_top.spef, \
	  $(PYTHON) scripts/handoff_rename.py $(file) $(HANDOFF_RENAMED)/$(notdir $(file)) --map $(HANDOFF_FLAT_MAP) \
	  $(call handoff_case_passes,$(HANDOFF_RENAMED)/rename_$(notdir $(file)).log,the renaming);)
	@{ echo "// flat_top_1k with its partition flat_block_1k"; cat $(HANDOFF_RENAMED)/flat_block.v $(HANDOFF_RENAMED)/flat_top.v; } \
	  > $(HANDOFF_RENAMED)/flat_case.v
	@$(PYTHON) scripts/check_renamed.py $(HANDOFF_RENAMED)/flat_case.v --signed-off $(CHECK_CASES)/flat_block.v $(CHECK_CASES)/flat_top.v \
	  --map $(HANDOFF_FLAT_MAP) --header 1 $(call handoff_case_passes,$(HANDOFF_RENAMED)/netlist_good.log,the renamed netlist check)
	@env THREADS=1 LIBS="$(HANDOFF_CASE_LIBS)" NETLIST=$(HANDOFF_RENAMED)/flat_case.v TOP=flat_top_1k BLOCK=flat_block_1k=2 \
	  SPEF=$(HANDOFF_RENAMED)/flat_top.spef BLOCK_SPEF=$(HANDOFF_RENAMED)/flat_block.spef $(CHECKS_TIMER) scripts/handoff_netlist.tcl \
	  > $(HANDOFF_RENAMED)/netlist_read.log 2>&1 && grep -q '^handoff netlist: PASS' $(HANDOFF_RENAMED)/netlist_read.log \
	  || { cat $(HANDOFF_RENAMED)/netlist_read.log; echo "selftest: the netlist check failed its renamed good case"; exit 1; }
	@$(call expect_failure,$(PYTHON) scripts/check_renamed.py $(HANDOFF_CASES)/renamed_stale_top.v --signed-off $(CHECK_CASES)/flat_top.v --map $(HANDOFF_FLAT_MAP),$(HANDOFF_RENAMED)/netlist_stale.log,renamed netlist,still names flat_block once)
	@{ echo "// flat_top with its partition flat_block"; cat $(HANDOFF_RENAMED)/flat_block.v $(HANDOFF_RENAMED)/flat_top.v; } \
	  > $(HANDOFF_RENAMED)/flat_header.v
	@$(call expect_failure,$(PYTHON) scripts/check_renamed.py $(HANDOFF_RENAMED)/flat_header.v --signed-off $(CHECK_CASES)/flat_block.v $(CHECK_CASES)/flat_top.v --map $(HANDOFF_FLAT_MAP) --header 1,$(HANDOFF_RENAMED)/netlist_header.log,renamed netlist,its header still names flat_block)
	@$(call expect_failure,$(PYTHON) scripts/handoff_rename.py $(HANDOFF_RENAMED)/flat_top.v $(HANDOFF_RENAMED)/twice.v --map $(HANDOFF_FLAT_MAP),$(HANDOFF_RENAMED)/rename_twice.log,renaming,the view already names flat_block_1k)
	@$(foreach file,lef_good.lef case_block.lib case_placed.v, \
	  $(PYTHON) scripts/handoff_rename.py $(HANDOFF_CASES)/$(file) $(HANDOFF_RENAMED)/$(file) --map $(HANDOFF_VIEW_MAP) \
	  $(call handoff_case_passes,$(HANDOFF_RENAMED)/rename_$(file).log,the renaming) && \
	  $(PYTHON) scripts/check_renamed.py $(HANDOFF_RENAMED)/$(file) --signed-off $(HANDOFF_CASES)/$(file) --map $(HANDOFF_VIEW_MAP) \
	  $(call handoff_case_passes,$(HANDOFF_RENAMED)/check_$(file).log,the renamed view check);)
	@env THREADS=1 LEFS="$(TECH_LEF)" LIBS= VIEW_LEF=$(HANDOFF_RENAMED)/lef_good.lef VIEW_LIB=$(HANDOFF_RENAMED)/case_block.lib \
	  NETLIST=$(HANDOFF_RENAMED)/case_placed.v TOP=case_placed_1k MASTER=case_block_1k COUNT=1 CORNER=case \
	  $(PNR_RUN) scripts/handoff_views.tcl $(call handoff_case_passes,$(HANDOFF_RENAMED)/views_good.log,the view read-back)
	@$(call expect_failure,env THREADS=1 LEFS="$(TECH_LEF)" LIBS= VIEW_LEF=$(HANDOFF_RENAMED)/lef_good.lef VIEW_LIB=$(HANDOFF_RENAMED)/case_block.lib NETLIST=$(HANDOFF_CASES)/case_placed.v TOP=case_placed MASTER=case_block_1k COUNT=1 CORNER=case $(PNR_RUN) scripts/handoff_views.tcl,$(HANDOFF_RENAMED)/views_stale.log,view read-back,does not link against the views)
	@$(call expect_failure,$(PYTHON) scripts/check_renamed.py $(HANDOFF_CASES)/renamed_changed.lef --signed-off $(HANDOFF_CASES)/lef_good.lef --map $(HANDOFF_VIEW_MAP),$(HANDOFF_RENAMED)/lef_changed.log,renamed LEF,differs from the signed-off view$(comma) first at line 17)
	@$(call expect_failure,$(PYTHON) scripts/check_renamed.py $(HANDOFF_CASES)/renamed_library.lib --signed-off $(HANDOFF_CASES)/case_block.lib --map $(HANDOFF_VIEW_MAP),$(HANDOFF_RENAMED)/lib_library.log,renamed Liberty,still names case_block once)
