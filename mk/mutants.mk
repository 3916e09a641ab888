# Hand-written mutants of the clock-gating enables, each run through the
# top's bench in its own copy of the sources under build/mutants/N

ENABLE_MUTANTS_CASES ?= $(sort $(wildcard tests/cases/enable_mutants/*.tsv))
ENABLE_MUTANTS_WORK ?= build/mutants
ENABLE_MUTANTS_CONFIG := signoff/rudp_sender.toml
# Everything that sign-off's design and bench checks read
ENABLE_MUTANTS_COPIED := designs signoff rtl tb tests doc model flow constraints
# Mutants side by side, each with four bench runs at a time
ENABLE_MUTANTS_JOBS ?= 2

ENABLE_MUTANTS = $(PYTHON) scripts/enable_mutants.py --config $(ENABLE_MUTANTS_CONFIG) \
  --copy $(ENABLE_MUTANTS_COPIED) --jobs $(ENABLE_MUTANTS_JOBS) --signoff-jobs 4

.PHONY: enable-mutants enable-mutants-selftest

# Known survivors, each with its reason, pass as listed misses
ENABLE_MUTANTS_PENDING := tests/cases/enable_mutants/pending

enable-mutants:
	$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_WORK) --cases $(ENABLE_MUTANTS_CASES) --pending $(ENABLE_MUTANTS_PENDING)

# Bad cases: text that is missing, text found twice, a short row, a
# survivor row that names no mutant, and a mutant that no bench can catch

ENABLE_MUTANTS_BAD := tests/cases/enable_mutants_bad
ENABLE_MUTANTS_SELFTEST := build/checks/selftest/enable_mutants

enable-mutants-selftest:
	@mkdir -p $(ENABLE_MUTANTS_SELFTEST)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/missing --cases $(ENABLE_MUTANTS_BAD)/missing.tsv,$(ENABLE_MUTANTS_SELFTEST)/missing.log,enable mutants,occurs 0 times)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/twice --cases $(ENABLE_MUTANTS_BAD)/twice.tsv,$(ENABLE_MUTANTS_SELFTEST)/twice.log,enable mutants,occurs 10 times)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/columns --cases $(ENABLE_MUTANTS_BAD)/columns.tsv,$(ENABLE_MUTANTS_SELFTEST)/columns.log,enable mutants,3 columns)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/pending --cases $(ENABLE_MUTANTS_CASES) --pending $(ENABLE_MUTANTS_BAD)/pending_unknown,$(ENABLE_MUTANTS_SELFTEST)/pending.log,enable mutants,matches 0 mutants)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/none --cases,$(ENABLE_MUTANTS_SELFTEST)/none.log,enable mutants,no mutant file given)
	@$(call expect_failure,$(ENABLE_MUTANTS) --work $(ENABLE_MUTANTS_SELFTEST)/uncaught --cases $(ENABLE_MUTANTS_BAD)/uncaught.tsv,$(ENABLE_MUTANTS_SELFTEST)/uncaught.log,enable mutants,mutant 1 survived)
