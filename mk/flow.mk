# Physical flow of both levels, one stamped stage at a time

THREADS ?= 8
# Exported, so that a stage stamped with the default equals one run with THREADS=8 given
export THREADS
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py
# Python with KLayout's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export PDK_ROOT

# Release 1.4's SRAM, which the checks and the hand-off of that product name
SRAM_MASTER := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_LIB_SLOW := $(SRAM_REF)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
SRAM_LEF := $(SRAM_REF)/lef/$(SRAM_MASTER).lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# The package first, then every other unit
RTL := $(wildcard rtl/rudp_pkg.sv) $(filter-out rtl/rudp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_COMMON := flow/common.tcl flow/extract.tcl
CORNERS := slow typical fast

# Per level: constraints and resets follow the module, the partition's
# views come from the partition level of the same product
SDC_OF_MODULE = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/$(1).ports.sdc
RESETS_rudp_channel := rst_n
RESETS_rudp_sender := rst_n ring_rst_n
CHANNEL_VIEWS := build/rudp_channel/views
define level_views
SDC_$(1) := $$(call SDC_OF_MODULE,$$(MODULE_$(1)))
LEVEL_RESETS_$(1) := $$(RESETS_$$(MODULE_$(1)))
BLACKBOXES_$(1) := $$(if $$(PARTITION_OF_$(1)),$$(MODULE_$$(PARTITION_OF_$(1))))
VIEWS_OF_$(1) := build/$(1)/views
BLOCK_LEFS_$(1) := $$(if $$(PARTITION_OF_$(1)),build/$$(PARTITION_OF_$(1))/views/$$(MODULE_$$(PARTITION_OF_$(1))).lef)
BLOCK_GDS_$(1) := $$(if $$(PARTITION_OF_$(1)),build/$$(PARTITION_OF_$(1))/final.gds)
BLOCK_VIEWS_$(1) := $$(if $$(PARTITION_OF_$(1)),$$(BLOCK_LEFS_$(1)) \
  $$(foreach c,$$(CORNERS),build/$$(PARTITION_OF_$(1))/views/$$(MODULE_$$(PARTITION_OF_$(1))).$$(c).lib))
BLOCK_LATENCY_$(1) := $$(if $$(PARTITION_OF_$(1)),build/$$(PARTITION_OF_$(1))/views/$$(MODULE_$$(PARTITION_OF_$(1))).slow.latency)
LEVEL_LEFS_$(1) := $$(TECH_LEF) $$(CELL_LEF) $$(call sram_lefs,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# Level, stage name, stage script, inputs, further outputs
define pnr_stage
build/$(1)/$(2).odb: $(4) FORCE
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$(STAMP) build/$(1)/$(2).stamp --log build/$(1)/logs/$(2).log --env THREADS \
	  --inputs $(3) $$(FLOW_COMMON) $$(SETTINGS_$(1)) designs/$(1).json $$(SDC_$(1)) $$(LAYOUT_HOOKS) $(4) \
	  --outputs build/$(1)/$(2).odb build/$(1)/$(2).def $(5) \
	  -- env $$(call level_env,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) LAYOUT_HOOKS=$$(LAYOUT_HOOKS) \
	     BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" $$(PNR_RUN) $(3)
endef

# The kit's SRAM layouts with the project's cell names, all masters in one
# step, since a master's names depend on the masters before it
PROJECT_SRAM_GDS := $(foreach master,$(PROJECT_SRAMS),$(SRAM_GDS_DIR)/$(master).gds)
$(PROJECT_SRAM_GDS) &: FORCE
	@mkdir -p $(SRAM_GDS_DIR)/logs
	$(STAMP) $(SRAM_GDS_DIR)/srams.stamp --log $(SRAM_GDS_DIR)/logs/sram_gds.log \
	  --inputs flow/sram_gds.py $(foreach master,$(PROJECT_SRAMS),$(SRAM_REF)/gds/$(master).gds) \
	  --outputs $(PROJECT_SRAM_GDS) $(SRAM_GDS_DIR)/renamed.txt \
	  -- $(KLAYOUT_PYTHON) flow/sram_gds.py --out $(SRAM_GDS_DIR) --report $(SRAM_GDS_DIR)/renamed.txt \
	     $(foreach master,$(PROJECT_SRAMS),$(SRAM_REF)/gds/$(master).gds)

.PHONY: sram-gds check-sram-gds
sram-gds: $(PROJECT_SRAM_GDS)
	@cat $(SRAM_GDS_DIR)/renamed.txt

# The project's SRAM layouts can stand in one library; the kit's own files
# cannot, which the check must show
check-sram-gds: $(PROJECT_SRAM_GDS)
	@$(KLAYOUT_PYTHON) scripts/check_gds_library.py $(PROJECT_SRAM_GDS) > $(SRAM_GDS_DIR)/logs/library.log 2>&1; \
	  status=$$?; cat $(SRAM_GDS_DIR)/logs/library.log; exit $$status
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds_library.py $(foreach master,$(PROJECT_SRAMS),$(SRAM_REF)/gds/$(master).gds),$(SRAM_GDS_DIR)/logs/library_kit.log,GDS library,cell names stand for different cells)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) image-$(1) cts-$(1) grt-$(1) route-$(1) repair-$(1) final-$(1) picture-$(1)

synth-$(1): build/$(1)/1_synth.v
build/$(1)/1_synth.v: $$(BLOCK_VIEWS_$(1)) FORCE
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$(STAMP) build/$(1)/1_synth.stamp --log build/$(1)/logs/1_synth.log --env THREADS \
	  --inputs tools/synth.tcl $$(SETTINGS_$(1)) designs/$(1).json $$(RTL) $$(SDC_$(1)) $$(BLOCK_VIEWS_$(1)) \
	  --outputs build/$(1)/1_synth.v \
	  -- env SYNTH_TOP=$$(MODULE_$(1)) SYNTH_OUT=build/$(1) SYNTH_THREADS=$$(THREADS) \
	     SYNTH_CELL_LIB=$$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$$(call sram_slow_libs,$(1))" \
	     SYNTH_BLOCK_LIBS="$$(filter %.slow.lib,$$(BLOCK_VIEWS_$(1)))" \
	     SYNTH_TECH_LEF=$$(TECH_LEF) SYNTH_CELL_LEF=$$(CELL_LEF) \
	     SYNTH_MACRO_LEFS="$$(call sram_lefs,$(1)) $$(BLOCK_LEFS_$(1))" \
	     SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_RESETS="$$(LEVEL_RESETS_$(1))" SYNTH_RTL="$$(RTL)" \
	     SYNTH_DEFINES="$$(DEFINES_$(1))" \
	     SYNTH_SDC=$$(word 1,$$(SDC_$(1))) SYNTH_SETTINGS=flow/settings/$(1).tcl $$(SYNTH_RUN)
	@$$(PYTHON) scripts/count_cells.py build/$(1)/1_synth.v | tee build/$(1)/reports/1_synth_cells.txt

$(call pnr_stage,$(1),2_floorplan,flow/floorplan_$(MODULE_$(1)).tcl,build/$(1)/1_synth.v signoff/$(1).limits.toml flow/pin_assignment.tcl constraints/$(1).pins $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),3_scan,flow/scan_insert.tcl,build/$(1)/2_floorplan.odb $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),4_pdn,flow/pdn_$(MODULE_$(1)).tcl,build/$(1)/3_scan.odb $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),5_place,flow/place.tcl,build/$(1)/4_pdn.odb flow/scan_stitch.tcl flow/spare_cells.tcl flow/clone_gates.tcl flow/scan_enable_tree.tcl $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),6_cts,flow/cts.tcl,build/$(1)/5_place.odb $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LATENCY_$(1)))
$(call pnr_stage,$(1),7_grt,flow/global_route.tcl,build/$(1)/6_cts.odb $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),8_route,flow/detail_route.tcl,build/$(1)/7_grt.odb flow/spare_access.tcl $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),9_eco,flow/eco.tcl,build/$(1)/8_route.odb flow/spare_access.tcl $$(BLOCK_VIEWS_$(1)) $$(BLOCK_LATENCY_$(1)))
$(call pnr_stage,$(1),9_fix,flow/fix.tcl,build/$(1)/9_eco.odb flow/spare_access.tcl $$(BLOCK_VIEWS_$(1)))
$(call pnr_stage,$(1),final,flow/final.tcl,build/$(1)/9_fix.odb $$(BLOCK_VIEWS_$(1)),build/$(1)/final.v build/$(1)/final.spef)

floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/5_place.odb
	@$$(PYTHON) scripts/count_cells.py build/$(1)/5_place.def | tee build/$(1)/reports/5_place_cells.txt
	@grep -h "^worst slack\|^tns" build/$(1)/logs/5_place.log

cts-$(1): build/$(1)/6_cts.odb
grt-$(1): build/$(1)/7_grt.odb
route-$(1): build/$(1)/8_route.odb
repair-$(1): build/$(1)/9_eco.odb
	@cat build/$(1)/reports/9_eco_before_timing.rpt build/$(1)/reports/9_eco_timing.rpt
	@tail -n 1 build/$(1)/reports/9_eco_changes.rpt
final-$(1): build/$(1)/final.gds
	@$$(PYTHON) scripts/count_cells.py build/$(1)/final.def | tee build/$(1)/reports/final_cells.txt
	@cat build/$(1)/reports/9_final_timing.rpt

# Routed layout with the layouts of its cells, SRAMs and partitions
build/$(1)/final.gds: build/$(1)/final.odb $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1)) FORCE
	$$(STAMP) build/$(1)/final_gds.stamp --log build/$(1)/logs/final_gds.log \
	  --inputs flow/merge_gds.py build/$(1)/final.def $$(LEVEL_LEFS_$(1)) $$(BLOCK_LEFS_$(1)) $$(CELL_GDS) $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1)) \
	  --outputs $$@ \
	  -- klayout -b -r flow/merge_gds.py -rd def=build/$(1)/final.def -rd out=$$@ -rd top=$$(MODULE_$(1)) \
	     -rd tech=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$$(LEVEL_LEFS_$(1)) $$(BLOCK_LEFS_$(1))" \
	     -rd gds="$$(CELL_GDS) $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1))"

picture-$(1): runs/$(1).png
runs/$(1).png: build/$(1)/final.odb FORCE
	$$(STAMP) build/$(1)/picture.stamp --log build/$(1)/logs/picture.log \
	  --inputs flow/image.tcl build/$(1)/final.def $$(BLOCK_LEFS_$(1)) --outputs $$@ \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) SRAMS="$$(SRAMS_$(1))" DEF=build/$(1)/final.def \
	     IMAGE=$$@ WIDTH=1200 BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" openroad -exit flow/image.tcl

image-$(1): build/$(1)/5_place.png
build/$(1)/5_place.png: build/$(1)/5_place.odb FORCE
	$$(STAMP) build/$(1)/5_place_png.stamp --log build/$(1)/logs/5_place_png.log \
	  --inputs flow/image.tcl build/$(1)/5_place.def $$(BLOCK_LEFS_$(1)) --outputs $$@ \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) SRAMS="$$(SRAMS_$(1))" DEF=build/$(1)/5_place.def \
	     IMAGE=$$@ WIDTH=1100 BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" openroad -exit flow/image.tcl
endef

# A level's settings, with the file of its product's base level that it sources
SETTINGS_rudp_channel := flow/settings/rudp_channel.tcl
SETTINGS_rudp_sender := flow/settings/rudp_sender.tcl
SETTINGS_rudp_channel_1k := flow/settings/rudp_channel_1k.tcl flow/settings/rudp_channel.tcl
SETTINGS_rudp_sender_1k := flow/settings/rudp_sender_1k.tcl flow/settings/rudp_sender.tcl

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top from the routed partition: abstract and one
# timing view per corner, each corner in a session of its own, in files and
# cells named after the module
define partition_view_rules
.PHONY: views-$(1)
views-$(1): $$(BLOCK_VIEWS_$(2))

build/$(1)/views/$$(MODULE_$(1)).lef: build/$(1)/final.odb FORCE
	@mkdir -p build/$(1)/views
	$$(STAMP) build/$(1)/views/lef.stamp --log build/$(1)/logs/views_lef.log \
	  --inputs flow/write_views.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)) designs/$(1).json build/$(1)/final.odb \
	  --outputs $$@ \
	  -- env $$(call level_env,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) \
	     BLOCK_LEFS= VIEW=lef $$(PNR_RUN) flow/write_views.tcl

build/$(1)/views/$$(MODULE_$(1)).%.lib: build/$(1)/final.odb FORCE
	@mkdir -p build/$(1)/views
	$$(STAMP) build/$(1)/views/$$*.stamp --log build/$(1)/logs/views_$$*.log \
	  --inputs flow/write_views.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)) designs/$(1).json $$(SDC_$(1)) \
	     build/$(1)/final.odb build/$(1)/final.spef \
	  --outputs $$@ build/$(1)/views/$$(MODULE_$(1)).$$*.latency \
	  -- env $$(call level_env,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) \
	     BLOCK_LEFS= VIEW=$$* $$(PNR_RUN) flow/write_views.tcl

# The mean register latency comes with each timing view
build/$(1)/views/$$(MODULE_$(1)).%.latency: build/$(1)/views/$$(MODULE_$(1)).%.lib ;
endef
$(eval $(call partition_view_rules,rudp_channel,rudp_sender))
$(eval $(call partition_view_rules,rudp_channel_1k,rudp_sender_1k))

# Every level to GDS, and their pictures; release 1.4's levels alone, or
# the derivative's
.PHONY: gds layout pictures layout-1_4 layout-1k pictures-1k
layout-1_4: build/rudp_channel/final.gds build/rudp_sender/final.gds
layout-1k: build/rudp_channel_1k/final.gds build/rudp_sender_1k/final.gds
gds layout: layout-1_4 layout-1k
pictures: runs/rudp_channel.png runs/rudp_sender.png runs/rudp_channel_1k.png runs/rudp_sender_1k.png

# Equivalence of the partition's placed netlist with its RTL. Scan outputs
# are left out and scan_en held at 0. test_mode is held at 0 too, because
# it forces open the clock gates that synthesis put in place of enables.
# The checker finds no partner for the placement's gate clones and gives
# no answer, so each clone is merged into its gate first, once its inputs
# are shown to be the gate's own through buffers.
define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/5_place.odb
	$$(PYTHON) scripts/merge_gate_clones.py build/$(1)/5_place.v build/$(1)/5_place_merged.v
	$$(EQUIV_RUN) --top $$(MODULE_$(1)) --netlist build/$(1)/5_place_merged.v \
	  --hints build/$(1)/synth_hints --lib $$(CELL_LIB_SLOW) $$(call sram_slow_libs,$(1)) \
	  --rtl $$(RTL) $$(if $$(DEFINES_$(1)),--define $$(DEFINES_$(1))) --remove-port scan_out --hold scan_en test_mode --clock clk \
	  --threads $$(THREADS) --work build/$(1)/equiv
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call equiv_rules,$(level))))

# Kit LEFs that the GDS merge reads
LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Constraints and taps of each level before routing, by sign-off's early run
# (partitions on their placement, tops on their synthesized netlist)
.PHONY: early early-1_4 early-1k $(foreach level,$(LEVELS),early-$(level))
early: early-1_4 early-1k
early-1_4: early-rudp_channel early-rudp_sender
early-1k: early-rudp_channel_1k early-rudp_sender_1k

define early_rules
early-$(1): $(2)
	signoff run signoff/$(1).toml --early $(3) --out build/signoff/early_$(1)
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call early_rules,$(level),build/$(level)/5_place.odb,build/$(level)/5_place.def)))
$(foreach level,$(TOP_LEVELS),$(eval $(call early_rules,$(level),build/$(level)/1_synth.v,build/$(level)/1_synth.v)))

# Slack of the paths that decide a floorplan, after global routing
define trial_rules
.PHONY: trial-$(1)
trial-$(1): build/$(1)/7_grt.odb
	env $$(call level_env,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) LAYOUT_HOOKS=$$(LAYOUT_HOOKS) \
	  BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" STAGE=7_grt $$(PNR_RUN) flow/trial_report.tcl > build/$(1)/logs/7_grt_trial.log
	@grep -A12 "Final congestion report" build/$(1)/logs/7_grt.log | grep "^Total"
	@grep -m1 "Tightest area" build/$(1)/logs/7_grt.log
	@cat build/$(1)/reports/7_grt_trial.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call trial_rules,$(level))))

# scan_en's buffer tree at each stage of a level: depth, loads a net and the
# step that made each cell, in build/enable_tree/TREE_RUN. TREE_BUILD may
# name the build folder of another run.
TREE_BUILD ?= build
TREE_RUN ?= current
TREE_STAGES := 5_place 6_cts 7_grt 9_eco final
define enable_tree_rules
.PHONY: enable-tree-$(1)
enable-tree-$(1):
	@mkdir -p build/enable_tree/$$(TREE_RUN)/$(1)
	@$$(foreach stage,$$(TREE_STAGES),env DB=$$(TREE_BUILD)/$(1)/$$(stage).odb PORT=scan_en \
	  OUT=build/enable_tree/$$(TREE_RUN)/$(1)/$$(stage).txt $$(PNR_RUN) scripts/enable_tree.tcl > build/enable_tree/$$(TREE_RUN)/$(1)/$$(stage).log 2>&1 \
	  || { tail -n 5 build/enable_tree/$$(TREE_RUN)/$(1)/$$(stage).log; echo "enable tree: $$(stage) of $(1) was not read"; exit 1; };)
	@$$(PYTHON) scripts/enable_tree.py --level $(1) \
	  $$(foreach stage,$$(TREE_STAGES),$$(stage)=build/enable_tree/$$(TREE_RUN)/$(1)/$$(stage).txt) > build/enable_tree/$$(TREE_RUN)/$(1).txt \
	  || { cat build/enable_tree/$$(TREE_RUN)/$(1).txt; exit 1; }
	@cat build/enable_tree/$$(TREE_RUN)/$(1).txt
endef
$(foreach level,$(LEVELS),$(eval $(call enable_tree_rules,$(level))))

# Worst shift-mode slack from scan_en at each level alone, on the flow's
# final database and extraction
define scan_enable_slack_rules
.PHONY: scan-enable-slack-$(1)
scan-enable-slack-$(1): build/$(1)/final.odb
	@env $$(call level_env,$(1)) BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) LAYOUT_HOOKS=$$(LAYOUT_HOOKS) \
	  BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" $$(PNR_RUN) scripts/scan_enable_slack.tcl > build/$(1)/logs/scan_enable_slack.log 2>&1 \
	  || { tail -n 5 build/$(1)/logs/scan_enable_slack.log; echo "scan enable slack of $(1) was not read"; exit 1; }
	@grep "^$(1) shift" build/$(1)/logs/scan_enable_slack.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_enable_slack_rules,$(level))))

# A layout step stops where the design description lists SRAMs and the
# netlist has none: release 1.4's partition netlist with its SRAM instances
# taken out goes through the floorplan
SRAM_CASE := build/checks/selftest/sram_missing
.PHONY: check-sram-selftest
check-sram-selftest: build/rudp_channel/1_synth.v
	@mkdir -p $(SRAM_CASE)/logs $(SRAM_CASE)/reports
	@perl -0pe 's/^\s*RM_IHPSG13_\w+\s[^;]*?\);\n//gm' $< > $(SRAM_CASE)/1_synth.v
	@! grep -q 'RM_IHPSG13_' $(SRAM_CASE)/1_synth.v || { echo "check-sram-selftest: SRAM instances are left in the case netlist"; exit 1; }
	@$(call expect_failure,env $(call level_env,rudp_channel) BUILD_DIR=$(SRAM_CASE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) BLOCK_LEFS= $(PNR_RUN) flow/floorplan_rudp_channel.tcl,$(SRAM_CASE)/floorplan.log,floorplan,lists the SRAM masters $(SRAMS_rudp_channel) in its design description$(comma) and the layout has none of them)

# SRAM macros of each product over its synthesized netlists: release 1.4
# has 18 of 512 x 32, the derivative 2 of 512 x 32 at the top and 8 of
# 1024 x 32 in its partitions
SRAMS_EXPECTED_rudp_sender := RM_IHPSG13_2P_512x32_c2_bm_bist=18
SRAMS_EXPECTED_rudp_sender_1k := RM_IHPSG13_2P_512x32_c2_bm_bist=2 RM_IHPSG13_2P_1024x32_c2_bm_bist=8
check_srams = $(PYTHON) scripts/check_srams.py --top build/$(1)/1_synth.v --partition build/$(PARTITION_OF_$(1))/1_synth.v \
  --partition-module $(MODULE_$(PARTITION_OF_$(1))) --expect $(2)
.PHONY: check-srams check-srams-selftest
check-srams: $(foreach level,$(TOP_LEVELS),build/$(level)/1_synth.v)
	@$(foreach level,$(TOP_LEVELS),$(call check_srams,$(level),$(SRAMS_EXPECTED_$(level))) &&) true

check-srams-selftest: build/rudp_channel_1k/1_synth.v build/rudp_sender/1_synth.v
	@mkdir -p build/checks/selftest
	@$(call expect_failure,$(PYTHON) scripts/check_srams.py --top build/rudp_sender/1_synth.v --partition build/rudp_channel_1k/1_synth.v \
	  --partition-module rudp_channel --expect $(SRAMS_EXPECTED_rudp_sender),build/checks/selftest/check_srams.log,check_srams,RM_IHPSG13_2P_512x32_c2_bm_bist: 2 macros$(comma) expected 18)
