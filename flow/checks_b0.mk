# The main Makefile sets these too. They are repeated so that the file also works when it is read first.
BUILD ?= build
LEVELS ?= bfc_pipe bfc_rebuild bfc_top
A0_BUILD ?= $(BUILD)
B0_BUILD ?= $(BUILD)/b0
SIGNOFF_REPORTS ?= $(BUILD)/signoff

# B0 CHECKS
# No prerequisites, so a missing report or database fails the check instead of starting a flow.
.PHONY: check-eco-budget check-grid-unchanged
.PHONY: $(addprefix check-eco-budget-,$(LEVELS)) $(addprefix check-grid-unchanged-,$(LEVELS))
check-eco-budget: $(addprefix check-eco-budget-,$(LEVELS))
check-grid-unchanged: $(addprefix check-grid-unchanged-,$(LEVELS))

# The [frozen] figures of B0's sign-off run count every round against A0's routed database.
$(addprefix check-eco-budget-,$(LEVELS)): check-eco-budget-%:
	python3 scripts/checks/eco_budget.py --level $* --b0-report $(SIGNOFF_REPORTS)/$*_b0/report.json \
	  --a0-report $(SIGNOFF_REPORTS)/$*/report.json

# A partition's signal routes share its strap layers, so [frozen] layers cannot hold the grid.
$(addprefix check-grid-unchanged-,$(LEVELS)): check-grid-unchanged-%:
	GRID_A0_DATABASE=$(A0_BUILD)/$*/8_route.odb GRID_B0_DATABASE=$(B0_BUILD)/$*/8_route.odb \
	  nice openroad -no_splash -no_init -threads 1 -exit scripts/checks/grid_unchanged.tcl
