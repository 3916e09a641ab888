# Levels of both products. Release 1.4 is rudp_channel under rudp_sender;
# the 1K derivative is rudp_channel_1k under rudp_sender_1k. A level's name
# sets its build folder, settings, limits and pins; its top module, SRAM
# masters and defines come from its design description.

PYTHON ?= python3
PARTITION_LEVELS := rudp_channel rudp_channel_1k
TOP_LEVELS := rudp_sender rudp_sender_1k
LEVELS := rudp_channel rudp_sender rudp_channel_1k rudp_sender_1k
PARTITION_OF_rudp_sender := rudp_channel
PARTITION_OF_rudp_sender_1k := rudp_channel_1k

# Level, field
design_field = $(shell $(PYTHON) scripts/design_info.py designs/$(1).json $(2) || echo DESIGN_INFO_FAILED)
# The derivative partition's description also lists the intake FIFO's
# 512 x 32, because its testbench builds the whole top; its layout holds
# none of them
BENCH_ONLY_SRAMS_rudp_channel_1k := RM_IHPSG13_2P_512x32_c2_bm_bist

define level_design
MODULE_$(1) := $$(call design_field,$(1),top)
SRAMS_$(1) := $$(filter-out $$(BENCH_ONLY_SRAMS_$(1)),$$(call design_field,$(1),srams))
DEFINES_$(1) := $$(call design_field,$(1),defines)
ifneq ($$(findstring DESIGN_INFO_FAILED,$$(MODULE_$(1)) $$(SRAMS_$(1)) $$(DEFINES_$(1))),)
$$(error designs/$(1).json could not be read)
endif
endef
$(foreach level,$(LEVELS),$(eval $(call level_design,$(level))))

# Kit views of a level's SRAM masters
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lefs = $(foreach master,$(SRAMS_$(1)),$(SRAM_REF)/lef/$(master).lef)
# The SRAMs' layouts come from build/srams, where the kit's cells that two
# masters name alike but draw differently carry their master's size
# (flow/sram_gds.py). Release 1.4's master comes first and keeps every name.
unique_words = $(if $(1),$(firstword $(1)) $(call unique_words,$(filter-out $(firstword $(1)),$(1))))
PROJECT_SRAMS := $(call unique_words,$(foreach level,$(LEVELS),$(SRAMS_$(level))))
SRAM_GDS_DIR := build/srams
sram_gds = $(foreach master,$(SRAMS_$(1)),$(SRAM_GDS_DIR)/$(master).gds)
sram_slow_libs = $(foreach master,$(SRAMS_$(1)),$(SRAM_REF)/lib/$(master)_slow_1p08V_125C.lib)
sram_models = $(foreach master,$(SRAMS_$(1)),$(SRAM_REF)/verilog/$(master).v)

# What every layout step of a level is told
level_env = LEVEL=$(1) DESIGN_TOP=$(MODULE_$(1)) SRAMS="$(SRAMS_$(1))"

# What a level's name adds to its module's name: nothing for release 1.4,
# _1k for the derivative. A product's report folders end in it
# (build/checks_1k), and its check targets in the same with a hyphen, as
# the flow's product targets do (checks-1k, layout-1k).
level_suffix = $(patsubst $(MODULE_$(1))%,%,$(1))
target_suffix = $(subst _,-,$(call level_suffix,$(1)))
