# Metal-only change of both products on a base release's routed levels.
# The change's patch, edits and configurations are its own
# (eco/README.rst); a base release has none, and then eco-src stops.

ECO_WORK := build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
# Everything that the bench, the model, synthesis and the project's own
# checks of the sources read
ECO_COPIED := Makefile mk tools scripts rtl tb model tests doc designs constraints
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-src eco-cases eco checks-eco eco-selftest pictures-eco
# Patched copy of the sources. The frozen sources stay as they are, so that
# make still rebuilds the base. The bench reads its expected data from
# tests/cases under the project's root, so a patch may not change them. The
# copy is patched aside and then takes only the files that differ, so that
# a sign-off run that reads it meanwhile sees no file go missing.
ECO_NEXT = $(ECO_WORK)/next

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_NEXT)
	@mkdir -p $(ECO_NEXT) $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_NEXT)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_NEXT) -i $(CURDIR)/$$patch \
	    > $(ECO_WORK)/$$(basename $$patch).log 2>&1 || \
	    { cat $(ECO_WORK)/$$(basename $$patch).log; echo "eco-src: $$patch does not apply to the frozen sources"; exit 1; }; \
	  echo "eco-src: $$patch applied"; done
	@diff -r -q tests/cases $(ECO_NEXT)/tests/cases > /dev/null || \
	  { diff -r -q tests/cases $(ECO_NEXT)/tests/cases; \
	    echo "eco-src: a patch changes tests/cases, which the bench reads from the project's root"; exit 1; }
	@rsync -r --checksum --delete --exclude /build $(ECO_NEXT)/ $(ECO_SRC)/
	@rm -rf $(ECO_NEXT)

# The patched reference model against its own cases
eco-cases: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m unittest model/test_model.py && $(PYTHON) model/make_cases.py --check

# Each level of both products has a changed level of its name with _eco,
# built from the base level's routed database. A top's changed level holds
# the changed level of its partition. The edit is the one of the level's
# module, so that both products take the same change.
ECO_LEVELS := $(addsuffix _eco,$(LEVELS))
$(foreach level,$(LEVELS),$(eval PARTITION_OF_$(level)_eco := $(addsuffix _eco,$(PARTITION_OF_$(level)))))
BENCH_ONLY_SRAMS_rudp_channel_1k_eco := $(BENCH_ONLY_SRAMS_rudp_channel_1k)
$(foreach level,$(ECO_LEVELS),$(eval $(call level_design,$(level))))
$(foreach level,$(ECO_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(LEVELS),$(eval SETTINGS_$(level)_eco := flow/settings/$(level)_eco.tcl flow/settings/eco.tcl $(SETTINGS_$(level))))

# Base level
define eco_rules
ECO_EDITS_$(1) := $$(wildcard eco/$$(MODULE_$(1)).tcl)
ECO_ENV_$(1) = $$(call level_env,$(1)_eco) BUILD_DIR=build/$(1)_eco PLATFORM_DIR=$$(PLATFORM_DIR) THREADS=$$(THREADS) \
  LAYOUT_HOOKS=$$(LAYOUT_HOOKS) BLOCK_LEFS="$$(BLOCK_LEFS_$(1)_eco)"
.PHONY: synth-$(1)_eco eco-$(1) eco-check-$(1)

# The patched RTL synthesized with the base level's script and settings,
# which equivalence takes as the reference
synth-$(1)_eco: build/$(1)_eco/1_synth.v
build/$(1)_eco/1_synth.v: eco-src $$(BLOCK_VIEWS_$(1)_eco) FORCE
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	$$(STAMP) build/$(1)_eco/1_synth.stamp --log build/$(1)_eco/logs/1_synth.log --env THREADS \
	  --inputs tools/synth.tcl $$(SETTINGS_$(1)) designs/$(1)_eco.json $$(ECO_RTL) $$(SDC_$(1)) $$(BLOCK_VIEWS_$(1)_eco) \
	  --outputs $$@ \
	  -- env SYNTH_TOP=$$(MODULE_$(1)) SYNTH_OUT=build/$(1)_eco SYNTH_THREADS=$$(THREADS) \
	     SYNTH_CELL_LIB=$$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS="$$(call sram_slow_libs,$(1))" \
	     SYNTH_BLOCK_LIBS="$$(filter %.slow.lib,$$(BLOCK_VIEWS_$(1)_eco))" \
	     SYNTH_TECH_LEF=$$(TECH_LEF) SYNTH_CELL_LEF=$$(CELL_LEF) \
	     SYNTH_MACRO_LEFS="$$(call sram_lefs,$(1)) $$(BLOCK_LEFS_$(1)_eco)" \
	     SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_RESETS="$$(LEVEL_RESETS_$(1))" SYNTH_RTL="$$(ECO_RTL)" \
	     SYNTH_DEFINES="$$(DEFINES_$(1))" \
	     SYNTH_SDC=$$(word 1,$$(SDC_$(1))) SYNTH_SETTINGS=flow/settings/$(1).tcl $$(SYNTH_RUN)
	@$$(PYTHON) scripts/count_cells.py $$@ | tee build/$(1)_eco/reports/1_synth_cells.txt

# The edit on the base's final database, and the list of changed nets
build/$(1)_eco/eco_edit.odb: build/$(1)/final.odb $$(BLOCK_VIEWS_$(1)_eco) FORCE
	@test -n "$$(ECO_EDITS_$(1))" || { echo "eco: no edit script eco/$$(MODULE_$(1)).tcl"; exit 1; }
	@mkdir -p build/$(1)_eco/logs build/$(1)_eco/reports
	$$(STAMP) build/$(1)_eco/eco_edit.stamp --log build/$(1)_eco/logs/eco_edit.log --env THREADS \
	  --inputs flow/metal_eco_edit.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)_eco) $$(LAYOUT_HOOKS) $$(ECO_EDITS_$(1)) \
	     build/$(1)/final.odb $$(BLOCK_LEFS_$(1)_eco) \
	  --outputs $$@ build/$(1)_eco/eco_edit.def build/$(1)_eco/eco_touched_nets.txt build/$(1)_eco/eco_trim.txt \
	     build/$(1)_eco/eco_used_spares.txt \
	  -- env $$(ECO_ENV_$(1)) ECO_BASE=build/$(1) ECO_EDITS="$$(ECO_EDITS_$(1))" $$(PNR_RUN) flow/metal_eco_edit.tcl

# Nets that only lost pins lose the branches to them
build/$(1)_eco/eco_trimmed.def: build/$(1)_eco/eco_edit.odb FORCE
	$$(STAMP) build/$(1)_eco/eco_trimmed.stamp --log build/$(1)_eco/logs/eco_trimmed.log \
	  --inputs scripts/eco_def.py build/$(1)_eco/eco_edit.def build/$(1)_eco/eco_trim.txt \
	  --outputs $$@ \
	  -- $$(PYTHON) scripts/eco_def.py trim --design build/$(1)_eco/eco_edit.def --pins build/$(1)_eco/eco_trim.txt --out $$@

# The changed nets routed with every other net held, in a session of their
# own
build/$(1)_eco/eco_route.def: build/$(1)_eco/eco_trimmed.def FORCE
	$$(STAMP) build/$(1)_eco/eco_route.stamp --log build/$(1)_eco/logs/eco_route.log --env THREADS \
	  --inputs flow/metal_eco_route.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)_eco) $$(LAYOUT_HOOKS) \
	     build/$(1)_eco/eco_trimmed.def build/$(1)_eco/eco_touched_nets.txt $$(BLOCK_LEFS_$(1)_eco) \
	  --outputs $$@ build/$(1)_eco/eco_routed_nets.txt \
	  -- env $$(ECO_ENV_$(1)) $$(PNR_RUN) flow/metal_eco_route.tcl

build/$(1)_eco/eco_spliced.def: build/$(1)_eco/eco_route.def FORCE
	$$(STAMP) build/$(1)_eco/eco_spliced.stamp --log build/$(1)_eco/logs/eco_spliced.log \
	  --inputs scripts/eco_def.py build/$(1)_eco/eco_trimmed.def build/$(1)_eco/eco_route.def build/$(1)_eco/eco_routed_nets.txt \
	  --outputs $$@ \
	  -- $$(PYTHON) scripts/eco_def.py splice --design build/$(1)_eco/eco_trimmed.def --routed build/$(1)_eco/eco_route.def \
	     --nets build/$(1)_eco/eco_routed_nets.txt --out $$@

build/$(1)_eco/9_eco.odb: build/$(1)_eco/eco_spliced.def FORCE
	$$(STAMP) build/$(1)_eco/9_eco.stamp --log build/$(1)_eco/logs/9_eco.log --env THREADS \
	  --inputs flow/metal_eco_load.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)_eco) $$(LAYOUT_HOOKS) $$< $$(BLOCK_LEFS_$(1)_eco) \
	  --outputs $$@ build/$(1)_eco/9_eco.def \
	  -- env $$(ECO_ENV_$(1)) $$(PNR_RUN) flow/metal_eco_load.tcl

# Extraction, netlist and rule checks as for the base, then the GDS with
# the changed partition's
build/$(1)_eco/final.odb: build/$(1)_eco/9_eco.odb FORCE
	$$(STAMP) build/$(1)_eco/final.stamp --log build/$(1)_eco/logs/final.log --env THREADS \
	  --inputs flow/final.tcl $$(FLOW_COMMON) $$(SETTINGS_$(1)_eco) $$(SDC_$(1)) $$(LAYOUT_HOOKS) $$< $$(BLOCK_VIEWS_$(1)_eco) \
	  --outputs $$@ build/$(1)_eco/final.def build/$(1)_eco/final.v build/$(1)_eco/final.spef \
	  -- env $$(ECO_ENV_$(1)) FINAL_INPUT=9_eco $$(PNR_RUN) flow/final.tcl

build/$(1)_eco/final.gds: build/$(1)_eco/final.odb $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1)_eco) FORCE
	$$(STAMP) build/$(1)_eco/final_gds.stamp --log build/$(1)_eco/logs/final_gds.log \
	  --inputs flow/merge_gds.py build/$(1)_eco/final.def $$(LEVEL_LEFS_$(1)) $$(BLOCK_LEFS_$(1)_eco) $$(CELL_GDS) \
	     $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1)_eco) \
	  --outputs $$@ \
	  -- klayout -b -r flow/merge_gds.py -rd def=build/$(1)_eco/final.def -rd out=$$@ -rd top=$$(MODULE_$(1)) \
	     -rd tech=$$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$$(LEVEL_LEFS_$(1)) $$(BLOCK_LEFS_$(1)_eco)" \
	     -rd gds="$$(CELL_GDS) $$(call sram_gds,$(1)) $$(BLOCK_GDS_$(1)_eco)"

# Every net whose pins or wires differ from the base is on the touched list,
# the list is as long as the configuration's bound on rerouted nets, and the
# router's own checks of the whole design are clean
eco-check-$(1): build/$(1)_eco/final.odb
	@$$(PYTHON) scripts/eco_def.py compare --base build/$(1)/final.def --eco build/$(1)_eco/final.def \
	  --nets build/$(1)_eco/eco_touched_nets.txt --config signoff/$(1)_eco.toml > build/$(1)_eco/reports/eco_nets.rpt; \
	  status=$$$$?; cat build/$(1)_eco/reports/eco_nets.rpt; exit $$$$status
	@for report in drc antennas; do \
	  test -f build/$(1)_eco/reports/9_final_$$$$report.rpt || { echo "eco: no $$$$report report of the final stage"; exit 1; }; \
	  test ! -s build/$(1)_eco/reports/9_final_$$$$report.rpt || \
	    { echo "eco: faults in build/$(1)_eco/reports/9_final_$$$$report.rpt"; exit 1; }; done
	@$$(call ROUTE_LOG_CLEAN,build/$(1)_eco/logs/final.log)

# The level's picture in runs/ is the changed layout's
.PHONY: picture-$(1)_eco
picture-$(1)_eco: build/$(1)_eco/final.odb
	$$(STAMP) build/$(1)_eco/picture.stamp --log build/$(1)_eco/logs/picture.log \
	  --inputs flow/image.tcl build/$(1)_eco/final.def $$(BLOCK_LEFS_$(1)_eco) --outputs runs/$(1).png \
	  -- env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) SRAMS="$$(SRAMS_$(1))" DEF=build/$(1)_eco/final.def \
	     IMAGE=runs/$(1).png WIDTH=1200 BLOCK_LEFS="$$(BLOCK_LEFS_$(1)_eco)" openroad -exit flow/image.tcl

eco-$(1): build/$(1)_eco/final.gds synth-$(1)_eco eco-check-$(1)
	@cat build/$(1)_eco/reports/eco_edit.rpt
	@cat build/$(1)_eco/reports/9_final_timing.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
$(eval $(call partition_view_rules,rudp_channel_eco,rudp_sender_eco))
$(eval $(call partition_view_rules,rudp_channel_1k_eco,rudp_sender_1k_eco))

eco: $(addprefix eco-,$(LEVELS))
pictures-eco: $(foreach level,$(LEVELS),picture-$(level)_eco)

# The project's own checks on the changed levels: the layout checks read
# their build folders and sign-off runs, the checks of the sources run in
# the patched copy
ECO_CHECK_VARS = $(foreach level,$(LEVELS),CHECK_BUILD_$(level)=build/$(level)_eco SIGNOFF_OUT_$(level)=build/signoff/$(level)_eco) \
  CHECKS=build/checks/eco CHECKS_1K=build/checks_1k/eco DOCS_BUILD=build/docs/eco

checks-eco: $(addprefix check-floorplan-eco-,$(LEVELS))
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) ECO_USED_SPARES=1 checks
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck xcheck-1k assertions

# Budgets and bus plan of the changed levels, into doc/, and their power
# with each SRAM access counted once
.PHONY: docs-update-eco macro-power-eco
docs-update-eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) docs-update RUN_NAME=$(RUN_NAME)

macro-power-eco:
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) macro-power

# The placed-design check on a changed level, where a spare pin may sit on
# a net that the change touched, and on no other
define eco_floorplan_rules
.PHONY: check-floorplan-eco-$(1)
check-floorplan-eco-$(1): build/$(1)_eco/final.odb
	$$(PYTHON) scripts/check_floorplan.py $$(call floorplan_args,$(1)) \
	  --placed build/$(1)_eco/final.def --routed --touched build/$(1)_eco/eco_touched_nets.txt
endef
$(foreach level,$(LEVELS),$(eval $(call eco_floorplan_rules,$(level))))

# Bad cases of the patched copy and of the net check

ECO_CASES := tests/cases/eco
ECO_SELFTEST := build/checks/selftest/eco
ECO_COMPARE = $(PYTHON) scripts/eco_def.py compare --base $(ECO_CASES)/base.def --nets $(ECO_CASES)/nets.txt

eco-selftest:
	@mkdir -p $(ECO_SELFTEST)
	@$(call expect_failure,$(MAKE) --no-print-directory eco-src ECO_WORK=$(ECO_SELFTEST)/stale ECO_PATCHES=$(ECO_CASES)/stale.patch,$(ECO_SELFTEST)/stale.log,eco-src,does not apply to the frozen sources)
	@$(call expect_failure,$(MAKE) --no-print-directory eco-src ECO_WORK=$(ECO_SELFTEST)/bench_data ECO_PATCHES=$(ECO_CASES)/bench_data.patch,$(ECO_SELFTEST)/bench_data.log,eco-src,a patch changes tests/cases)
	@$(call expect_failure,$(MAKE) --no-print-directory eco-src ECO_WORK=$(ECO_SELFTEST)/none ECO_PATCHES=,$(ECO_SELFTEST)/none.log,eco-src,no patch in eco/)
	@$(ECO_COMPARE) --eco $(ECO_CASES)/eco.def --config $(ECO_CASES)/bound_1.toml > $(ECO_SELFTEST)/good.log 2>&1 \
	  || { cat $(ECO_SELFTEST)/good.log; echo "selftest: the ECO net check failed its good case"; exit 1; }
	@echo "selftest: the ECO net check passes its good case"
	@$(call expect_failure,$(ECO_COMPARE) --eco $(ECO_CASES)/eco_moved_wire.def,$(ECO_SELFTEST)/moved_wire.log,ECO net check,net data_in changed but is not listed)
	@$(call expect_failure,$(ECO_COMPARE) --eco $(ECO_CASES)/eco_moved_cell.def,$(ECO_SELFTEST)/moved_cell.log,ECO net check,components spare_c00_nand2_0 changed)
	@$(call expect_failure,$(ECO_COMPARE) --eco $(ECO_CASES)/eco.def --config $(ECO_CASES)/bound_2.toml,$(ECO_SELFTEST)/bound.log,ECO net check,bounds the rerouted nets at 2$(comma) and the edit touches 1)
	@$(PYTHON) scripts/eco_def.py splice --design $(ECO_CASES)/unrouted.def --routed $(ECO_CASES)/eco.def \
	  --nets $(ECO_CASES)/nets.txt --out $(ECO_SELFTEST)/spliced.def > $(ECO_SELFTEST)/splice.log 2>&1 \
	  && cmp -s $(ECO_SELFTEST)/spliced.def $(ECO_CASES)/eco.def \
	  || { cat $(ECO_SELFTEST)/splice.log; echo "selftest: the splice did not give back the routed case"; exit 1; }
	@echo "selftest: the splice gives back the routed case"
	@$(call expect_failure,$(call ROUTE_LOG_CLEAN,$(ROUTE_LOG_CASE)),$(ECO_SELFTEST)/route_log.log,routed log check,metal inside the spacing of a non-default rule)
	@$(call expect_failure,$(PYTHON) scripts/eco_def.py splice --design $(ECO_CASES)/unrouted.def --routed $(ECO_CASES)/routed_without_mid.def --nets $(ECO_CASES)/nets.txt --out $(ECO_SELFTEST)/spliced_bad.def,$(ECO_SELFTEST)/splice_bad.log,splice,net mid was not routed)
