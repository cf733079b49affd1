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

# B0 PROJECT CHECKS
# The same scripts as A0's, on B0's databases, netlists, SPEF and sign-off reports, with clk at B0's
# period where timing is read. No prerequisites, as above.
B0_CHECK_BUILD ?= $(B0_BUILD)
.PHONY: flat-timing-b0 scan-shift-b0 check-slvt-b0 check-ir-sum-b0 project-checks-b0
flat-timing-b0:
	CORE_PERIOD_PS=888.9 FLAT_OUT=$(BUILD)/flat_b0 FLAT_SIGNOFF_REPORT=$(SIGNOFF_REPORTS)/bfc_top_b0/report.json \
	  BFC_PIPE_NETLIST=$(B0_CHECK_BUILD)/bfc_pipe/8_route.v BFC_PIPE_SPEF=$(B0_CHECK_BUILD)/bfc_pipe/9_final.spef \
	  BFC_REBUILD_NETLIST=$(B0_CHECK_BUILD)/bfc_rebuild/8_route.v BFC_REBUILD_SPEF=$(B0_CHECK_BUILD)/bfc_rebuild/9_final.spef \
	  BFC_TOP_NETLIST=$(B0_CHECK_BUILD)/bfc_top/8_route.v BFC_TOP_SPEF=$(B0_CHECK_BUILD)/bfc_top/9_final.spef \
	  scripts/flat_timing.sh

scan-shift-b0:
	scripts/scan_shift.sh $(B0_CHECK_BUILD)/bfc_pipe/8_route.v $(B0_CHECK_BUILD)/bfc_rebuild/8_route.v $(B0_CHECK_BUILD)/bfc_top/8_route.v

check-slvt-b0:
	scripts/checks/layout_check.sh slvt $(B0_CHECK_BUILD)/bfc_pipe/8_route.odb $(B0_CHECK_BUILD)/bfc_rebuild/8_route.odb \
	  $(B0_CHECK_BUILD)/bfc_top/8_route.odb

check-ir-sum-b0:
	tclsh scripts/checks/ir_sum.tcl --stepping B0 --top $(SIGNOFF_REPORTS)/bfc_top_b0/report.json \
	  --pipe $(SIGNOFF_REPORTS)/bfc_pipe_b0/report.json --rebuild $(SIGNOFF_REPORTS)/bfc_rebuild_b0/report.json

project-checks-b0: check-eco-budget check-grid-unchanged flat-timing-b0 scan-shift-b0 check-slvt-b0 check-ir-sum-b0
