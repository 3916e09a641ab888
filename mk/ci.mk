# Checks that run on every landing, one target each, so that .ci/run can count them

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 6

.PHONY: ci-cases ci-place ci-equiv ci-early ci-floorplan ci-assertions

ci-cases: check-cases model-test eco-cases

# Sources, bench, coverage and mutants of every level of both products, on
# the sources patched by the metal-only change, and the bench of the frozen
# base sources
define ci_function_rules
.PHONY: ci-function-$(1)
ci-function-$(1): eco-src
	signoff run signoff/$(1)_eco.toml --only $$(SIGNOFF_FUNCTION) -j $$(SIGNOFF_JOBS) --out build/signoff/ci_$(1)_eco
	signoff run signoff/$(1).toml --only $$(SIGNOFF_BASE_FUNCTION) -j $$(SIGNOFF_JOBS) --out build/signoff/ci_$(1)
endef
SIGNOFF_BASE_FUNCTION := lock,design,bench
$(foreach level,$(LEVELS),$(eval $(call ci_function_rules,$(level))))

# Both products' partitions, placed and proved equal to their RTL
ci-place: place-rudp_channel place-rudp_channel_1k

ci-equiv: equiv-rudp_channel equiv-rudp_channel_1k

ci-early: early

ci-floorplan: check-floorplan

ci-assertions: assertions-selftest assertions

.PHONY: ci-checks
ci-checks: checks-selftest xcheck xcheck-1k clock-gates-selftest power-report-selftest enable-mutants-selftest scan-shift-rudp_channel \
  scan-shift-rudp_channel_1k check-srams check-srams-selftest check-sram-selftest check-sram-gds power-sources-selftest bus-plan-selftest budgets-selftest macro-power-selftest docs-update-selftest handoff-selftest eco-selftest
