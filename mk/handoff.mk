# Hand-off views of both levels, built from their final layouts, each read
# back once by the tool that uses it. The rules read each level's final files
# and, for the chain lengths, its placement log, so a stage added in front of
# final needs no change here.

HANDOFF := build/handoff
# The hand-off is the base release's top with its partition; a metal-only
# change hands off its own top with HANDOFF_TOP=$(ECO_BUILD)
HANDOFF_TOP ?= build/rudp_sender
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 3
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF)/selftest
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_VIEWS := $(HANDOFF_TOP)/views
TOP_LIBS := $(foreach corner,$(CORNERS),$(TOP_VIEWS)/rudp_sender.$(corner).lib)
KIT_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
HANDOFF_LAYOUT := build/rudp_channel/final.odb build/rudp_channel/final.gds \
  $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.gds

.PHONY: handoff handoff-files handoff-sdc handoff-gds handoff-lef handoff-netlist handoff-views \
  handoff-constraints handoff-model handoff-selftest

# The top's abstract and one timing view per corner, each in a session of
# its own, with the partitions as cells

$(TOP_VIEWS)/rudp_sender.lef: $(HANDOFF_TOP)/final.odb $(BLOCK_VIEWS_rudp_sender) FORCE
	@mkdir -p $(TOP_VIEWS)
	$(STAMP) $(TOP_VIEWS)/lef.stamp --log $(HANDOFF_TOP)/logs/views_lef.log \
	  --inputs flow/write_views.tcl $(FLOW_COMMON) flow/settings/rudp_sender.tcl $(HANDOFF_TOP)/final.odb \
	     $(BLOCK_VIEWS_rudp_sender) \
	  --outputs $@ \
	  -- env LEVEL=rudp_sender BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
	     BLOCK_LEFS=$(CHANNEL_VIEWS)/rudp_channel.lef VIEW=lef $(PNR_RUN) flow/write_views.tcl

$(TOP_VIEWS)/rudp_sender.%.lib: $(HANDOFF_TOP)/final.odb $(BLOCK_VIEWS_rudp_sender) FORCE
	@mkdir -p $(TOP_VIEWS)
	$(STAMP) $(TOP_VIEWS)/$*.stamp --log $(HANDOFF_TOP)/logs/views_$*.log \
	  --inputs flow/write_views.tcl $(FLOW_COMMON) flow/settings/rudp_sender.tcl $(SDC_rudp_sender) \
	     $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(BLOCK_VIEWS_rudp_sender) \
	  --outputs $@ \
	  -- env LEVEL=rudp_sender BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
	     BLOCK_LEFS=$(CHANNEL_VIEWS)/rudp_channel.lef VIEW=$* $(PNR_RUN) flow/write_views.tcl

# Copies of the final files, and the flat netlist with the partition's
# module ahead of the top

handoff-files: $(HANDOFF_LAYOUT) $(TOP_VIEWS)/rudp_sender.lef $(TOP_LIBS) $(BLOCK_VIEWS_rudp_sender)
	@rm -rf $(HANDOFF)/*.gds $(HANDOFF)/*.v $(HANDOFF)/*.lef $(HANDOFF)/*.lib $(HANDOFF)/*.spef \
	  $(HANDOFF)/*.sdc $(HANDOFF)/MANIFEST.rst $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF_LOGS)
	@cp build/rudp_channel/final.gds $(HANDOFF)/rudp_channel.gds
	@cp build/rudp_channel/final.spef $(HANDOFF)/rudp_channel.spef
	@cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/rudp_sender.gds
	@cp $(HANDOFF_TOP)/final.spef $(HANDOFF)/rudp_sender.spef
	@{ echo "// rudp_sender with its partition rudp_channel, joined by make handoff from the final netlists of both levels"; \
	  cat build/rudp_channel/final.v $(HANDOFF_TOP)/final.v; } > $(HANDOFF)/rudp_sender.v
	@cp $(HANDOFF_TOP)/final.v $(HANDOFF)/rudp_sender.top.v
	@cp $(TOP_VIEWS)/rudp_sender.lef $(TOP_LIBS) $(BLOCK_VIEWS_rudp_sender) $(HANDOFF)/
	@echo "handoff: files copied to $(HANDOFF)"

# Standalone SDC of each mode, with the latency of the final layout

handoff-sdc: handoff-files
	@env LEVEL=rudp_sender BUILD_DIR=$(HANDOFF_TOP) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
	  BLOCK_LEFS=$(CHANNEL_VIEWS)/rudp_channel.lef LATENCY_OUT=$(HANDOFF_LOGS)/clock_latency.txt \
	  $(PNR_RUN) flow/clock_latency.tcl > $(HANDOFF_LOGS)/clock_latency.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/clock_latency.log; echo "handoff: the clock latency was not measured"; exit 1; }
	@for mode in func shift; do \
	  $(PYTHON) scripts/handoff_sdc.py constraints/rudp_sender.$$mode.sdc --mode $$mode --top rudp_sender \
	    --latency $(HANDOFF_LOGS)/clock_latency.txt --commit "$(HANDOFF_COMMIT)" \
	    --out $(HANDOFF)/rudp_sender.$$mode.sdc || exit 1; done

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)

# GDS, by KLayout

handoff-gds: handoff-files
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF)/rudp_sender.gds --top rudp_sender \
	  --def $(HANDOFF_TOP)/final.def --instances rudp_channel=4 $(SRAM_MASTER)=2 \
	  --flat rudp_channel=4 $(SRAM_MASTER)=18 > $(HANDOFF_LOGS)/gds_rudp_sender.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/gds_rudp_sender.log; exit $$status
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF)/rudp_channel.gds --top rudp_channel \
	  --def build/rudp_channel/final.def --instances $(SRAM_MASTER)=4 > $(HANDOFF_LOGS)/gds_rudp_channel.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/gds_rudp_channel.log; exit $$status

# LEF of both levels, as written

handoff-lef: handoff-files
	@$(PYTHON) scripts/check_lef_view.py $(HANDOFF)/rudp_sender.lef --macro rudp_sender --supply-layer TopMetal2 \
	  --def $(HANDOFF_TOP)/final.def --netlist $(HANDOFF)/rudp_sender.top.v > $(HANDOFF_LOGS)/lef_rudp_sender.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/lef_rudp_sender.log; exit $$status
	@$(PYTHON) scripts/check_lef_view.py $(HANDOFF)/rudp_channel.lef --macro rudp_channel --supply-layer TopMetal1 \
	  --def build/rudp_channel/final.def --netlist build/rudp_channel/final.v > $(HANDOFF_LOGS)/lef_rudp_channel.log 2>&1; \
	  status=$$?; cat $(HANDOFF_LOGS)/lef_rudp_channel.log; exit $$status

# Flat netlist: linked and annotated in the timer, scan shift in the simulator

handoff-netlist: handoff-files
	@env THREADS=$(HANDOFF_THREADS) LIBS="$(CHECK_LIBERTY_slow)" NETLIST=$(HANDOFF)/rudp_sender.v TOP=rudp_sender \
	  BLOCK=rudp_channel=4 SPEF=$(HANDOFF)/rudp_sender.spef BLOCK_SPEF=$(HANDOFF)/rudp_channel.spef \
	  $(CHECKS_TIMER) scripts/handoff_netlist.tcl > $(HANDOFF_LOGS)/netlist.log 2>&1; \
	  status=$$?; grep '^handoff netlist\|^FAIL' $(HANDOFF_LOGS)/netlist.log; \
	  grep -q '^handoff netlist: PASS' $(HANDOFF_LOGS)/netlist.log && exit $$status; exit 1
	@mkdir -p $(HANDOFF_LOGS)/scan
	@{ $(call scan_shift,rudp_sender,$(HANDOFF)/rudp_sender.v,build/rudp_sender/logs/5_place.log,$(SCAN_BLOCKS_rudp_sender),$(HANDOFF_LOGS)/scan); } \
	  > $(HANDOFF_LOGS)/scan.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/scan.log; exit $$status

# LEF and Liberty of both levels at every corner, in the router and timer,
# each linked into a netlist that places the level as a cell

# Level, netlist, its top, instances, corner
define view_readback
{ env THREADS=$(HANDOFF_THREADS) LEFS="$(KIT_LEFS)" LIBS="$(CHECK_LIBERTY_$(5))" VIEW_LEF=$(HANDOFF)/$(1).lef \
  VIEW_LIB=$(HANDOFF)/$(1).$(5).lib NETLIST=$(2) TOP=$(3) MASTER=$(1) COUNT=$(4) CORNER=$(5) \
  $(PNR_RUN) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/views_$(1)_$(5).log 2>&1; \
  status=$$?; grep '^handoff views\|^FAIL' $(HANDOFF_LOGS)/views_$(1)_$(5).log; \
  grep -q '^handoff views: $(1) at $(5): PASS' $(HANDOFF_LOGS)/views_$(1)_$(5).log && test $$status -eq 0; }
endef

handoff-views: handoff-files
	@$(PYTHON) scripts/handoff_wrapper.py $(HANDOFF)/rudp_sender.top.v --module rudp_sender \
	  --out $(HANDOFF_LOGS)/rudp_sender_placed.v
	@$(foreach corner,$(CORNERS),$(call view_readback,rudp_channel,$(HANDOFF)/rudp_sender.top.v,rudp_sender,4,$(corner)) && \
	  $(call view_readback,rudp_sender,$(HANDOFF_LOGS)/rudp_sender_placed.v,rudp_sender_placed,1,$(corner)) &&) true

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

# Mode, folder of the tables, log, further options
define sdc_verdict
{ $(call sdc_compare,$(1),$(HANDOFF)/rudp_sender.$(1).sdc,$(HANDOFF_LOGS)/clock_latency.txt,$(2),$(4)) > $(3) 2>&1; \
  status=$$?; cat $(3); test $$status -eq 0; }
endef

HANDOFF_TOP_LEFS = $(KIT_LEFS) $(HANDOFF)/rudp_channel.lef
handoff_top_libs = $(CHECK_LIBERTY_$(1)) $(HANDOFF)/rudp_channel.$(1).lib

# The SPEF is handed over at the rules' nominal. Sign-off's slow corner
# reads its capacitance 12% up and its fast corner 12% down, and so do the
# latency in the standalone SDC and the top's timing models, so the tables
# read a copy scaled to the corner.
HANDOFF_C_SCALE_slow := 1.12
HANDOFF_C_SCALE_fast := 0.88

handoff-constraints: handoff-sdc
	@mkdir -p $(HANDOFF_LOGS)/sdc
	@$(foreach corner,slow fast,sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_C_SCALE_$(corner)) PF/' $(HANDOFF)/rudp_sender.spef \
	  > $(HANDOFF_LOGS)/sdc/rudp_sender.$(corner).spef && grep -q '^\*C_UNIT $(HANDOFF_C_SCALE_$(corner)) PF$$' $(HANDOFF_LOGS)/sdc/rudp_sender.$(corner).spef \
	  || { echo "handoff: $(HANDOFF)/rudp_sender.spef has no *C_UNIT 1 PF line to scale"; exit 1; };)
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call sdc_table,$(HANDOFF)/rudp_sender.top.v,rudp_sender,$(HANDOFF_TOP_LEFS),$(call handoff_top_libs,$(corner)),$(HANDOFF_LOGS)/sdc/rudp_sender.$(corner).spef,constraints/rudp_sender.$(mode).sdc,$(HANDOFF_LOGS)/sdc/project_$(mode)_$(corner).txt) && \
	  $(call sdc_table,$(HANDOFF)/rudp_sender.top.v,rudp_sender,$(HANDOFF_TOP_LEFS),$(call handoff_top_libs,$(corner)),$(HANDOFF_LOGS)/sdc/rudp_sender.$(corner).spef,$(HANDOFF)/rudp_sender.$(mode).sdc,$(HANDOFF_LOGS)/sdc/handoff_$(mode)_$(corner).txt) &&)) true
	@$(foreach mode,func shift,$(call sdc_verdict,$(mode),$(HANDOFF_LOGS)/sdc,$(HANDOFF_LOGS)/sdc_$(mode).log,) &&) true

# The top's timing model against its netlist, both under the standalone SDC.
# The model folds the block's clock latency into the arcs of the ports that
# the SDC bounds with -ignore_clock_latency, the two resets and, in shift,
# scan_en, so those read looser in the model and are reported apart.
# Elsewhere the tables agree within 6 ps, and 20 ps is allowed for their
# interpolation.
HANDOFF_MODEL_GAPS := rst_n ring_rst_n scan_en

handoff-model: handoff-views handoff-constraints
	@mkdir -p $(HANDOFF_LOGS)/model
	@$(foreach mode,func shift,$(foreach corner,slow fast, \
	  cp $(HANDOFF_LOGS)/sdc/handoff_$(mode)_$(corner).txt $(HANDOFF_LOGS)/model/project_$(mode)_$(corner).txt && \
	  $(call sdc_table,$(HANDOFF_LOGS)/rudp_sender_placed.v,rudp_sender_placed,$(KIT_LEFS) $(HANDOFF)/rudp_sender.lef,$(CHECK_LIBERTY_$(corner)) $(HANDOFF)/rudp_sender.$(corner).lib,,$(HANDOFF)/rudp_sender.$(mode).sdc,$(HANDOFF_LOGS)/model/handoff_$(mode)_$(corner).txt) &&)) true
	@$(foreach mode,func shift,$(call sdc_verdict,$(mode),$(HANDOFF_LOGS)/model,$(HANDOFF_LOGS)/model_$(mode).log,--labels model netlist --allowed 0.020 --known $(HANDOFF_MODEL_GAPS)) &&) true

# Everything read back, then the manifest

handoff: handoff-gds handoff-lef handoff-netlist handoff-views handoff-constraints handoff-model
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) --commit "$(HANDOFF_COMMIT)" \
	  --latency $(HANDOFF_LOGS)/clock_latency.txt --logs $(HANDOFF_LOGS)
	@echo "handoff: PASS, views and manifest in $(HANDOFF)"

# Bad cases of the hand-off checks

HANDOFF_CASE_LIBS := $(CHECK_LIBERTY_slow)
HANDOFF_CASE_NETLIST := $(HANDOFF_SELFTEST)/flat_case.v

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)/sdc/good $(HANDOFF_SELFTEST)/sdc/unmatched $(HANDOFF_SELFTEST)/sdc/tight
	@$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_good.lef --macro case_block --supply-layer TopMetal2 \
	  > $(HANDOFF_SELFTEST)/lef_good.log 2>&1 || { cat $(HANDOFF_SELFTEST)/lef_good.log; echo "selftest: the LEF check failed its good case"; exit 1; }
	@$(call expect_failure,$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_supply_tm1.lef --macro case_block --supply-layer TopMetal2,$(HANDOFF_SELFTEST)/lef_supply_tm1.log,LEF view,supply pin VDD has no shape on TopMetal2)
	@$(call expect_failure,$(PYTHON) scripts/check_lef_view.py $(HANDOFF_CASES)/lef_pin_inside.lef --macro case_block --supply-layer TopMetal2,$(HANDOFF_SELFTEST)/lef_pin_inside.log,LEF view,pin data_out has no shape on an edge)
	@$(KLAYOUT_PYTHON) $(HANDOFF_CASES)/gds_cases.py $(HANDOFF_SELFTEST)/gds
	@$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/good.gds --top rudp_sender --instances rudp_channel=4 \
	  $(SRAM_MASTER)=2 --flat $(SRAM_MASTER)=18 > $(HANDOFF_SELFTEST)/gds_good.log 2>&1 \
	  || { cat $(HANDOFF_SELFTEST)/gds_good.log; echo "selftest: the GDS check failed its good case"; exit 1; }
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/three_partitions.gds --top rudp_sender --instances rudp_channel=4 $(SRAM_MASTER)=2 --flat $(SRAM_MASTER)=18,$(HANDOFF_SELFTEST)/gds_three.log,GDS,places rudp_channel 3 times)
	@$(call expect_failure,$(KLAYOUT_PYTHON) scripts/check_gds.py $(HANDOFF_SELFTEST)/gds/empty_sram.gds --top rudp_sender --instances rudp_channel=4 $(SRAM_MASTER)=2 --flat $(SRAM_MASTER)=18,$(HANDOFF_SELFTEST)/gds_empty.log,GDS,1 empty cells)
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
	@echo "handoff-selftest: every bad case fails as it should"
