# Whole sign-off: both levels to GDS, the sign-off command on each, then the
# project's own checks. One whole sign-off runs at a time.

SIGNOFF_RUN_JOBS ?= 12
# --record writes the run's figures to runs/signoff.csv in place of
# comparing them, for a run whose layout has changed on purpose
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-rudp_channel signoff-rudp_sender checks-signoff

signoff: signoff-rudp_channel signoff-rudp_sender checks-signoff

signoff-rudp_channel: layout
	signoff run signoff/rudp_channel.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

signoff-rudp_sender: layout signoff-rudp_channel
	signoff run signoff/rudp_sender.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS)

checks-signoff: signoff-rudp_sender
	$(MAKE) --no-print-directory checks checks-selftest assertions

# Feed points of the top's straps, generated from its final DEF
.PHONY: power-sources check-power-sources power-sources-selftest
power-sources: build/rudp_sender/final.def
	python3 scripts/power_sources.py $< > signoff/rudp_sender.sources.toml

check-power-sources: build/rudp_sender/final.def
	@python3 scripts/power_sources.py $< | diff -q - signoff/rudp_sender.sources.toml > /dev/null || \
	  { echo "signoff/rudp_sender.sources.toml is not the one the final DEF gives: run make power-sources"; exit 1; }

power-sources-selftest:
	@mkdir -p build
	@if python3 scripts/power_sources.py tests/cases/power_sources/no_supply.def > build/power_sources_bad.log 2>&1; then \
	  echo "power_sources passed a DEF without supply pins"; exit 1; fi
	@grep -q "no VDD and VSS supply pins" build/power_sources_bad.log && \
	  echo "power_sources: a DEF without supply pins fails as it should"

signoff-rudp_sender: check-power-sources

# Bus plan of the hand-off: routed length, layers, stations and flat slack
.PHONY: bus-plan bus-plan-selftest
bus-plan: flat-timing
	python3 scripts/bus_plan.py build/rudp_sender/final.def build/checks/flat/summary.txt | tee build/checks/bus_plan.txt

bus-plan-selftest:
	@mkdir -p build
	@if python3 scripts/bus_plan.py tests/cases/power_sources/no_supply.def /dev/null > build/bus_plan_bad.log 2>&1; then \
	  echo "bus_plan passed a DEF without nets"; exit 1; fi
	@grep -q "no UNITS, COMPONENTS or NETS section" build/bus_plan_bad.log && \
	  echo "bus_plan: a DEF without nets fails as it should"

checks-signoff: bus-plan
