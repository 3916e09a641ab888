# Metal-only ECO of the top on a base release's routed top. The change's
# patch, edit and configuration are its own (eco/README.rst); a base
# release has none, and then eco-src stops.

ECO_WORK := build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_BUILD := build/rudp_sender_eco
ECO_BASE ?= build/rudp_sender
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_EDITS ?= $(sort $(wildcard eco/*.tcl))
ECO_CONFIG ?= signoff/rudp_sender_eco.toml
# Everything that the bench, the model, synthesis and the project's own
# checks of the sources read
ECO_COPIED := Makefile mk tools scripts rtl tb model tests doc designs constraints
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SETTINGS := flow/settings/rudp_sender.tcl flow/settings/rudp_sender_eco.tcl
ECO_ENV = LEVEL=rudp_sender_eco DESIGN_TOP=$(MODULE_rudp_sender) SRAMS="$(SRAMS_rudp_sender)" BUILD_DIR=$(ECO_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) BLOCK_LEFS="$(BLOCK_LEFS_rudp_sender)"

.PHONY: eco-src eco-cases synth-rudp_sender_eco eco-rudp_sender eco-check checks-eco check-floorplan-eco eco-selftest

# Patched copy of the sources. The frozen sources stay as they are, so that
# make still rebuilds the base. The bench reads its expected data from
# tests/cases under the project's root, so a patch may not change them.

eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	    > $(ECO_WORK)/$$(basename $$patch).log 2>&1 || \
	    { cat $(ECO_WORK)/$$(basename $$patch).log; echo "eco-src: $$patch does not apply to the frozen sources"; exit 1; }; \
	  echo "eco-src: $$patch applied"; done
	@diff -r -q tests/cases $(ECO_SRC)/tests/cases > /dev/null || \
	  { diff -r -q tests/cases $(ECO_SRC)/tests/cases; \
	    echo "eco-src: a patch changes tests/cases, which the bench reads from the project's root"; exit 1; }

# The patched reference model against its own cases
eco-cases: eco-src
	cd $(ECO_SRC) && $(PYTHON) -m unittest model/test_model.py && $(PYTHON) model/make_cases.py --check

# Synthesis of the patched top, with the base top's script and settings

synth-rudp_sender_eco: $(ECO_BUILD)/1_synth.v
# The base top's rules build the partition's views that this one reads
$(ECO_BUILD)/1_synth.v: eco-src $(ECO_BASE)/final.odb FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(STAMP) $(ECO_BUILD)/1_synth.stamp --log $(ECO_BUILD)/logs/1_synth.log --env THREADS \
	  --inputs tools/synth.tcl flow/settings/rudp_sender.tcl $(ECO_RTL) $(SDC_rudp_sender) $(BLOCK_VIEWS_rudp_sender) \
	  --outputs $@ \
	  -- env SYNTH_TOP=rudp_sender SYNTH_OUT=$(ECO_BUILD) SYNTH_THREADS=$(THREADS) \
	     SYNTH_CELL_LIB=$(CELL_LIB_SLOW) SYNTH_MACRO_LIBS=$(SRAM_LIB_SLOW) \
	     SYNTH_BLOCK_LIBS="$(filter %.slow.lib,$(BLOCK_VIEWS_rudp_sender))" \
	     SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEF=$(CELL_LEF) \
	     SYNTH_MACRO_LEFS="$(SRAM_LEF) $(BLOCK_LEFS_rudp_sender)" \
	     SYNTH_BLACKBOXES="$(BLACKBOXES_rudp_sender)" SYNTH_RESETS="$(RESETS_rudp_sender)" SYNTH_RTL="$(ECO_RTL)" \
	     SYNTH_SDC=$(word 1,$(SDC_rudp_sender)) SYNTH_SETTINGS=flow/settings/rudp_sender.tcl $(SYNTH_RUN)
	@$(PYTHON) scripts/count_cells.py $@ | tee $(ECO_BUILD)/reports/1_synth_cells.txt

# The edit on the base's final database, and the list of changed nets

$(ECO_BUILD)/eco_edit.odb: $(ECO_BASE)/final.odb FORCE
	@test -n "$(ECO_EDITS)" || { echo "eco: no edit script in eco/"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(STAMP) $(ECO_BUILD)/eco_edit.stamp --log $(ECO_BUILD)/logs/eco_edit.log --env THREADS \
	  --inputs flow/metal_eco_edit.tcl $(FLOW_COMMON) $(ECO_SETTINGS) $(LAYOUT_HOOKS) $(ECO_EDITS) \
	     $(ECO_BASE)/final.odb $(BLOCK_LEFS_rudp_sender) \
	  --outputs $@ $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_touched_nets.txt $(ECO_BUILD)/eco_trim.txt \
	  -- env $(ECO_ENV) ECO_BASE=$(ECO_BASE) ECO_EDITS="$(ECO_EDITS)" $(PNR_RUN) flow/metal_eco_edit.tcl

# Nets that only lost pins lose the branches to them

$(ECO_BUILD)/eco_trimmed.def: $(ECO_BUILD)/eco_edit.odb FORCE
	$(STAMP) $(ECO_BUILD)/eco_trimmed.stamp --log $(ECO_BUILD)/logs/eco_trimmed.log \
	  --inputs scripts/eco_def.py $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_trim.txt \
	  --outputs $@ \
	  -- $(PYTHON) scripts/eco_def.py trim --design $(ECO_BUILD)/eco_edit.def --pins $(ECO_BUILD)/eco_trim.txt --out $@

# The changed nets routed with every other net held, in a session of their
# own

$(ECO_BUILD)/eco_route.def: $(ECO_BUILD)/eco_trimmed.def FORCE
	$(STAMP) $(ECO_BUILD)/eco_route.stamp --log $(ECO_BUILD)/logs/eco_route.log --env THREADS \
	  --inputs flow/metal_eco_route.tcl $(FLOW_COMMON) $(ECO_SETTINGS) $(LAYOUT_HOOKS) \
	     $(ECO_BUILD)/eco_trimmed.def $(ECO_BUILD)/eco_touched_nets.txt $(BLOCK_LEFS_rudp_sender) \
	  --outputs $@ $(ECO_BUILD)/eco_routed_nets.txt \
	  -- env $(ECO_ENV) $(PNR_RUN) flow/metal_eco_route.tcl

$(ECO_BUILD)/eco_spliced.def: $(ECO_BUILD)/eco_route.def FORCE
	$(STAMP) $(ECO_BUILD)/eco_spliced.stamp --log $(ECO_BUILD)/logs/eco_spliced.log \
	  --inputs scripts/eco_def.py $(ECO_BUILD)/eco_trimmed.def $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/eco_routed_nets.txt \
	  --outputs $@ \
	  -- $(PYTHON) scripts/eco_def.py splice --design $(ECO_BUILD)/eco_trimmed.def --routed $(ECO_BUILD)/eco_route.def \
	     --nets $(ECO_BUILD)/eco_routed_nets.txt --out $@

$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/eco_spliced.def FORCE
	$(STAMP) $(ECO_BUILD)/9_eco.stamp --log $(ECO_BUILD)/logs/9_eco.log --env THREADS \
	  --inputs flow/metal_eco_load.tcl $(FLOW_COMMON) $(ECO_SETTINGS) $(LAYOUT_HOOKS) $< $(BLOCK_LEFS_rudp_sender) \
	  --outputs $@ $(ECO_BUILD)/9_eco.def \
	  -- env $(ECO_ENV) $(PNR_RUN) flow/metal_eco_load.tcl

# Extraction, netlist, views and rule checks as for the base, then the GDS

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/9_eco.odb FORCE
	$(STAMP) $(ECO_BUILD)/final.stamp --log $(ECO_BUILD)/logs/final.log --env THREADS \
	  --inputs flow/final.tcl $(FLOW_COMMON) $(ECO_SETTINGS) $(SDC_rudp_sender) $(LAYOUT_HOOKS) $< $(BLOCK_VIEWS_rudp_sender) \
	  --outputs $@ $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef \
	  -- env $(ECO_ENV) FINAL_INPUT=9_eco $(PNR_RUN) flow/final.tcl

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(ECO_BASE)/final.gds FORCE
	$(STAMP) $(ECO_BUILD)/final_gds.stamp --log $(ECO_BUILD)/logs/final_gds.log \
	  --inputs flow/merge_gds.py $(ECO_BUILD)/final.def $(LEFS) $(BLOCK_LEFS_rudp_sender) $(CELL_GDS) $(BLOCK_GDS_rudp_sender) \
	  --outputs $@ \
	  -- klayout -b -r flow/merge_gds.py -rd def=$(ECO_BUILD)/final.def -rd out=$@ -rd top=rudp_sender \
	     -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(LEFS) $(BLOCK_LEFS_rudp_sender)" \
	     -rd gds="$(CELL_GDS) $(BLOCK_GDS_rudp_sender)"

# Every net whose pins or wires differ from the base is on the touched list,
# the list is as long as the configuration's bound on rerouted nets, and the
# router's own checks of the whole design are clean
eco-check: $(ECO_BUILD)/final.odb
	@$(PYTHON) scripts/eco_def.py compare --base $(ECO_BASE)/final.def --eco $(ECO_BUILD)/final.def \
	  --nets $(ECO_BUILD)/eco_touched_nets.txt --config $(ECO_CONFIG) > $(ECO_BUILD)/reports/eco_nets.rpt; \
	  status=$$?; cat $(ECO_BUILD)/reports/eco_nets.rpt; exit $$status
	@for report in drc antennas; do \
	  test -f $(ECO_BUILD)/reports/9_final_$$report.rpt || { echo "eco: no $$report report of the final stage"; exit 1; }; \
	  test ! -s $(ECO_BUILD)/reports/9_final_$$report.rpt || \
	    { echo "eco: faults in $(ECO_BUILD)/reports/9_final_$$report.rpt"; exit 1; }; done
	@$(call ROUTE_LOG_CLEAN,$(ECO_BUILD)/logs/final.log)

eco-rudp_sender: $(ECO_BUILD)/final.gds synth-rudp_sender_eco eco-check
	@cat $(ECO_BUILD)/reports/eco_edit.rpt
	@cat $(ECO_BUILD)/reports/9_final_timing.rpt

# The project's own checks on the ECO'd top: the layout checks read its
# build folder and the sign-off run of its configuration, the checks of
# the sources run in the patched copy

ECO_CHECK_VARS = CHECK_BUILD_rudp_sender=$(ECO_BUILD) CHECKS=build/checks/eco \
  SIGNOFF_OUT_rudp_sender=build/signoff/rudp_sender_eco DOCS_BUILD=build/docs/eco

checks-eco: check-floorplan-eco
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) scan-shift-rudp_sender flat-timing tm2-spacing \
	  clock-slew-rudp_sender check-power-sources bus-plan
	$(MAKE) --no-print-directory -C $(ECO_SRC) xcheck assertions

# The placed-design check on the ECO'd top, where a spare pin may sit on a
# net that the change touched, and on no other
check-floorplan-eco: $(ECO_BUILD)/final.odb
	$(PYTHON) scripts/check_floorplan.py $(call floorplan_args,rudp_sender) \
	  --placed $(ECO_BUILD)/final.def --routed --touched $(ECO_BUILD)/eco_touched_nets.txt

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
