# Banchory-RUDP build

.DEFAULT_GOAL := help

include tools/tools.mk
include mk/levels.mk
-include $(filter-out mk/levels.mk,$(wildcard mk/*.mk))

.PHONY: help FORCE
help:
	@echo "Targets: layout signoff handoff checks bench assertions pictures model"
	@echo "         synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL grt-LEVEL route-LEVEL repair-LEVEL final-LEVEL trial-LEVEL"
	@echo "         (LEVEL = rudp_channel, rudp_sender, rudp_channel_1k or rudp_sender_1k), views-PARTITION equiv-PARTITION"
	@echo "         layout-1_4 layout-1k checks-1k read-path check-srams check-floorplan early"
	@echo "         checks and assertions run both products; checks-1k, assertions-1k, flat-timing-1k and the like the 1K derivative alone"
	@echo "         enable-tree-LEVEL scan-enable-slack-LEVEL (scan_en's tree and its slack at a level alone)"
	@echo "         budgets bus-plan (into build/docs), docs-update RUN_NAME=NAME (into doc/), docs-update-eco RUN_NAME=NAME and macro-power-eco (from the changed levels)"
	@echo "         macro-power (power with each SRAM access counted once, after signoff), sram-gds check-sram-gds"
	@echo "         eco eco-LEVEL synth-LEVEL_eco eco-src eco-cases checks-eco pictures-eco (the metal-only change of every level, with its files in eco/)"
	@echo "         signoff-LEVEL_eco (one changed level), signoff-base (the base levels, outside make signoff)"

FORCE:
