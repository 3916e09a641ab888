# Per-gate clock gating report of each level after the tree and after
# routing, and the cases of its script and of the clone merge

GATE_CASES := tests/cases/clock_gates
GATE_STAGES := 6_cts 9_eco

# Level, suffix of its product's targets
define clock_gate_rules
.PHONY: clock-gates$(2) clock-gates-$(1)
checks$(2): clock-gates$(2)
clock-gates$(2): clock-gates-$(1)
clock-gates-$(1): build/$(1)/9_eco.odb
	$$(PYTHON) scripts/clock_gates.py $$(foreach stage,$$(GATE_STAGES),build/$(1)/reports/$$(stage)_gates.tsv) \
	  --out build/$(1)/reports/clock_gates.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call clock_gate_rules,$(level),$(call target_suffix,$(level)))))

.PHONY: clock-gates-selftest

clock-gates-selftest:
	@mkdir -p build/clock_gates_selftest
	$(PYTHON) scripts/clock_gates.py $(GATE_CASES)/good.tsv > build/clock_gates_selftest/good.log
	@$(call expect_failure,$(PYTHON) scripts/clock_gates.py $(GATE_CASES)/flagged.tsv,build/clock_gates_selftest/flagged.log,clock_gates,FLAGGED clockgate\$$_9: enable slack -0.050)
	@$(call expect_failure,$(PYTHON) scripts/clock_gates.py $(GATE_CASES)/short_row.tsv,build/clock_gates_selftest/short_row.log,clock_gates,7 fields$(comma) not 8)
	@$(call expect_failure,$(PYTHON) scripts/clock_gates.py $(GATE_CASES)/missing_figure.tsv,build/clock_gates_selftest/missing_figure.log,clock_gates,figure mean_insertion_fast is missing)
	$(PYTHON) scripts/merge_gate_clones.py $(GATE_CASES)/clones.v build/clock_gates_selftest/clones.v
	@grep -q 'CLK(gated_clk)' build/clock_gates_selftest/clones.v && ! grep -q 'clone1 ' build/clock_gates_selftest/clones.v \
	  || { echo "selftest: merge_gate_clones left the clone in place"; exit 1; }
	@$(call expect_failure,$(PYTHON) scripts/merge_gate_clones.py $(GATE_CASES)/clone_other_enable.v build/clock_gates_selftest/other.v,build/clock_gates_selftest/other.log,merge_gate_clones,differs from u_gate.u_cell at GATE)
	@$(call expect_failure,$(PYTHON) scripts/merge_gate_clones.py $(GATE_CASES)/clone_without_gate.v build/clock_gates_selftest/orphan.v,build/clock_gates_selftest/orphan.log,merge_gate_clones,has no gate u_other.u_cell)
