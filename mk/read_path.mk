# SRAM read path, macro clock lead and macro input timing of each routed level

READ_PATH = $(CHECKS)/read_path
READ_PATH_CASES := tests/cases/read_path
READ_PATH_LEVELS := $(LEVELS)
READ_PATH_THREADS ?= 4

# A level's final files. Another routed layout of the level can be named on
# the command line, read only.
$(foreach level,$(LEVELS),$(eval READ_PATH_BUILD_$(level) ?= build/$(level)))

# Sign-off's capacitance scaling of its slow and fast corners
READ_PATH_C_SCALE_slow := 1.12
READ_PATH_C_SCALE_fast := 0.88
READ_PATH_CELL_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
READ_PATH_CELL_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
READ_PATH_SRAM_CORNER_slow := slow_1p08V_125C
READ_PATH_SRAM_CORNER_fast := fast_1p32V_m55C

# SRAMs that each level's own netlist holds, for its design description's
# masters: four 512 x 32 in each of release 1.4's partitions, two 1024 x 32
# in the derivative's, and the intake FIFO's two 512 x 32 in either top
READ_PATH_EXPECT_rudp_channel := RM_IHPSG13_2P_512x32_c2_bm_bist=4
READ_PATH_EXPECT_rudp_channel_1k := RM_IHPSG13_2P_1024x32_c2_bm_bist=2
READ_PATH_EXPECT_rudp_sender := RM_IHPSG13_2P_512x32_c2_bm_bist=2
READ_PATH_EXPECT_rudp_sender_1k := RM_IHPSG13_2P_512x32_c2_bm_bist=2 RM_IHPSG13_2P_1024x32_c2_bm_bist=0

# The derivative's lead is bound. Release 1.4's and the tops' plan of 0.5
# to 0.8 ns is only reported, since release 1.4 was signed off without it.
READ_PATH_MARGIN := 0.2
READ_PATH_LEAD_rudp_channel := --lead-plan 0.5 0.8
READ_PATH_LEAD_rudp_channel_1k := --lead 0.6 0.9
READ_PATH_LEAD_rudp_sender := --lead-plan 0.5 0.8
READ_PATH_LEAD_rudp_sender_1k := --lead-plan 0.5 0.8

# A top links its partition from the partition level's timing views
read_path_libs = $(READ_PATH_CELL_LIB_$(2)) \
  $(foreach master,$(SRAMS_$(1)),$(SRAM_REF)/lib/$(master)_$(READ_PATH_SRAM_CORNER_$(2)).lib) \
  $(if $(PARTITION_OF_$(1)),$(READ_PATH_BUILD_$(PARTITION_OF_$(1)))/views/$(MODULE_$(PARTITION_OF_$(1))).$(2).lib)

# Level, corner
define read_path_session
sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(READ_PATH_C_SCALE_$(2)) PF/' $(READ_PATH_BUILD_$(1))/final.spef \
  > $(READ_PATH)/$(1)/final.$(2).spef && \
grep -q '^\*C_UNIT $(READ_PATH_C_SCALE_$(2)) PF$$' $(READ_PATH)/$(1)/final.$(2).spef \
  || { echo "read-path $(1): $(READ_PATH_BUILD_$(1))/final.spef has no *C_UNIT 1 PF line to scale"; exit 1; }; \
env THREADS=$(READ_PATH_THREADS) LEVEL=$(1) CORNER=$(2) TOP=$(MODULE_$(1)) SRAMS="$(SRAMS_$(1))" \
  LIBS="$(call read_path_libs,$(1),$(2))" NETLIST=$(READ_PATH_BUILD_$(1))/final.v \
  SDC=constraints/$(MODULE_$(1)).func.sdc SPEF=$(READ_PATH)/$(1)/final.$(2).spef \
  TABLE=$(READ_PATH)/$(1)/$(2).txt $(CHECKS_TIMER) scripts/read_path.tcl > $(READ_PATH)/$(1)/$(2).log 2>&1 \
  || { tail -n 20 $(READ_PATH)/$(1)/$(2).log; echo "read-path $(1): the $(2) corner was not timed"; exit 1; }; \
rm -f $(READ_PATH)/$(1)/final.$(2).spef
endef

# Level, slow table, fast table
read_path_judge = $(PYTHON) scripts/check_read_path.py --level $(1) --slow $(2) --fast $(3) \
  --srams $(SRAMS_$(1)) --expect $(READ_PATH_EXPECT_$(1)) --margin $(READ_PATH_MARGIN) $(READ_PATH_LEAD_$(1))

define read_path_rules
.PHONY: read-path-$(1)
read-path: read-path-$(1)
read-path-$(1):
	@mkdir -p $(READ_PATH)/$(1)
	@rm -f $(READ_PATH)/$(1)/*.txt
	@for input in $$(READ_PATH_BUILD_$(1))/final.v $$(READ_PATH_BUILD_$(1))/final.spef; do \
	  test -s $$$$input || { echo "read-path $(1): $$$$input is missing"; exit 1; }; done
	@$$(call read_path_session,$(1),slow)
	@$$(call read_path_session,$(1),fast)
	@$$(call read_path_judge,$(1),$(READ_PATH)/$(1)/slow.txt,$(READ_PATH)/$(1)/fast.txt) > $(READ_PATH)/$(1)/summary.txt; \
	  status=$$$$?; cat $(READ_PATH)/$(1)/summary.txt; exit $$$$status
endef

.PHONY: read-path read-path-selftest
checks: read-path
$(foreach level,$(READ_PATH_LEVELS),$(eval $(call read_path_rules,$(level))))

# Bad tables, each judged as the derivative's partition

# Case name, further arguments
read_path_case = $(PYTHON) scripts/check_read_path.py --level case --slow $(READ_PATH_CASES)/$(1).slow.txt \
  --fast $(READ_PATH_CASES)/$(1).fast.txt --srams RM_IHPSG13_2P_1024x32_c2_bm_bist \
  --expect RM_IHPSG13_2P_1024x32_c2_bm_bist=2 --margin $(READ_PATH_MARGIN) --lead 0.6 0.9 $(2)

# A netlist with one macro, timed at both corners: SPEF, table name
define read_path_timer_case
{ $(foreach corner,slow fast,env THREADS=2 LEVEL=case CORNER=$(corner) TOP=read_case \
  SRAMS=RM_IHPSG13_2P_1024x32_c2_bm_bist LIBS="$(call read_path_libs,rudp_channel_1k,$(corner))" \
  NETLIST=$(READ_PATH_CASES)/read_case.v SDC=$(READ_PATH_CASES)/read_case.sdc SPEF=$(1) \
  TABLE=$(READ_PATH)/selftest/$(2).$(corner).txt $(CHECKS_TIMER) scripts/read_path.tcl && ) \
$(PYTHON) scripts/check_read_path.py --level case --slow $(READ_PATH)/selftest/$(2).slow.txt \
  --fast $(READ_PATH)/selftest/$(2).fast.txt --srams RM_IHPSG13_2P_1024x32_c2_bm_bist \
  --expect RM_IHPSG13_2P_1024x32_c2_bm_bist=1 --margin $(READ_PATH_MARGIN); }
endef

checks-selftest: read-path-selftest
read-path-selftest:
	@mkdir -p $(READ_PATH)/selftest
	@rm -f $(READ_PATH)/selftest/*.txt
	@$(call read_path_timer_case,$(READ_PATH_CASES)/read_case.spef,timer) > $(READ_PATH)/selftest/timer.log 2>&1 \
	  || { cat $(READ_PATH)/selftest/timer.log; echo "selftest: the read path timing failed its good case"; exit 1; }
	@echo "selftest: read path timing passes its good case"
	@$(call expect_failure,$(call read_path_timer_case,$(READ_PATH_CASES)/read_case_unread.spef,timer_unread),$(READ_PATH)/selftest/timer_unread.log,read path timing,FAIL: 1 drivers lack parasitics)
	@$(call read_path_case,good) > $(READ_PATH)/selftest/good.log 2>&1 \
	  || { cat $(READ_PATH)/selftest/good.log; echo "selftest: the read path check failed its good case"; exit 1; }
	@echo "selftest: read path passes its good case"
	@$(call expect_failure,$(call read_path_case,margin),$(READ_PATH)/selftest/margin.log,read path,read path margin 0.150 ns. under 0.200 ns)
	@$(call expect_failure,$(call read_path_case,lead),$(READ_PATH)/selftest/lead.log,read path,lead 0.540 ns outside 0.600 to 0.900 ns)
	@$(call expect_failure,$(call read_path_case,input_setup),$(READ_PATH)/selftest/input_setup.log,read path,input setup slack -0.031 ns at the slow corner)
	@$(call expect_failure,$(call read_path_case,input_hold),$(READ_PATH)/selftest/input_hold.log,read path,input hold slack -0.012 ns at the fast corner)
	@$(call expect_failure,$(call read_path_case,missing),$(READ_PATH)/selftest/missing.log,read path,slow: 1 macros of RM_IHPSG13_2P_1024x32_c2_bm_bist. the design description implies 2)
	@$(call expect_failure,$(call read_path_case,extra),$(READ_PATH)/selftest/extra.log,read path,which the level should not have)
	@$(call expect_failure,$(call read_path_case,garbled),$(READ_PATH)/selftest/garbled.log,read path,lead not read)
	@$(call expect_failure,$(call read_path_case,unpathed),$(READ_PATH)/selftest/unpathed.log,read path,the timer found no read_setup)
	@$(call expect_failure,$(call read_path_case,untimed),$(READ_PATH)/selftest/untimed.log,read path,2 input pins neither tied nor timed)
	@$(call expect_failure,$(call read_path_case,good,--srams RM_IHPSG13_2P_512x32_c2_bm_bist),$(READ_PATH)/selftest/description.log,read path,not among the design description)
	@$(call expect_failure,$(PYTHON) scripts/check_read_path.py --level case --slow $(READ_PATH_CASES)/good.slow.txt \
	  --fast $(READ_PATH_CASES)/absent.fast.txt --srams RM_IHPSG13_2P_1024x32_c2_bm_bist \
	  --expect RM_IHPSG13_2P_1024x32_c2_bm_bist=2 --margin $(READ_PATH_MARGIN),$(READ_PATH)/selftest/absent.log,read path,cannot read)
