# Checks that run on every landing, one target each, so that .ci/run can count them

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 6

.PHONY: ci-cases ci-function-rudp_channel ci-function-rudp_sender ci-place ci-equiv ci-early ci-floorplan ci-assertions

ci-cases: check-cases model-test

ci-function-rudp_channel:
	signoff run signoff/rudp_channel.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_rudp_channel

ci-function-rudp_sender:
	signoff run signoff/rudp_sender.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_rudp_sender

ci-place: place-rudp_channel

ci-equiv: equiv-rudp_channel

ci-early: early

ci-floorplan: check-floorplan

ci-assertions: assertions-selftest assertions

.PHONY: ci-checks
ci-checks: checks-selftest clock-gates-selftest power-report-selftest enable-mutants-selftest scan-shift-rudp_channel power-sources-selftest bus-plan-selftest budgets-selftest docs-update-selftest handoff-selftest eco-selftest
