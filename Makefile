# Banchory-RUDP build

.DEFAULT_GOAL := help

include tools/tools.mk
-include mk/*.mk

.PHONY: help FORCE
help:
	@echo "Targets: synth-LEVEL floorplan-LEVEL place-LEVEL (LEVEL = rudp_channel or rudp_sender),"
	@echo "         views-rudp_channel equiv-rudp_channel check-floorplan early"

FORCE:
