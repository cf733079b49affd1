SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD := build
LEVELS := bfc_pipe bfc_rebuild bfc_top
PARTITIONS := bfc_pipe bfc_rebuild

export FLOW_HOME NUM_CORES

# THREADS
# A run repeats exactly only at the thread count that made it, so each level's OpenROAD stages are
# pinned here, whatever NUM_CORES says: the stages get it as -threads and as NUM_CORES, which the
# detailed router's set_thread_count reads. NUM_CORES sets synthesis; SIGNOFF_CORES the sign-off runs.
FLOW_THREADS_bfc_pipe := 4
FLOW_THREADS_bfc_rebuild := 4
FLOW_THREADS_bfc_top := 8
B0_THREADS := 4
VIEW_THREADS := 4
SIGNOFF_CORES ?= $(NUM_CORES)

# The platform resets DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is barred
# because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/$*/synth \
	LOG_DIR=$(CURDIR)/$(BUILD)/$*/synth/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/$*/synth/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/$*/synth/objects \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

OPENROAD = BUILD_DIR=$(CURDIR)/$(BUILD)/$* PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS_$*) \
	nice openroad -threads $(FLOW_THREADS_$*) -no_init -exit

stage = mkdir -p $(BUILD)/$*/logs && $(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(BUILD)/$*/logs/$(1).log

.PHONY: all ci flow-ci sim model
all: $(addprefix place-,$(PARTITIONS))

# SYNTHESIS
.PHONY: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(PARTITIONS)): synth-%: $(BUILD)/%/synth/1_synth.odb

# A partition depends on its own sources and the shared ones, and the top on every source.
SHARED_SOURCES := rtl/bfc_pkg.sv rtl/bfc_hash.sv rtl/bfc_clock_gate.sv $(wildcard rtl/bfc_sram_*.sv)

# ORFS decides on its own whether to synthesize and does not see a changed config.mk, so its results
# are removed first.
$(BUILD)/%/synth/1_synth.odb: flow/%/config.mk constraints/%.sdc $(SHARED_SOURCES) rtl/%.sv $$(wildcard rtl/$$*_*.sv)
	rm -f $(BUILD)/$*/synth/1_*
	$(ORFS) synth
	$(ORFS) vars
	touch $@

# The top links against the partitions' abstracts, which come later, so its synthesis stops at the netlist.
synth-bfc_top: $(BUILD)/bfc_top/synth/1_2_yosys.v

$(BUILD)/%/synth/1_2_yosys.v: flow/%/config.mk constraints/%.sdc $(wildcard rtl/*.sv)
	rm -f $(BUILD)/$*/synth/1_*
	$(ORFS) $(CURDIR)/$@
	$(ORFS) vars
	touch $@

# FLOOR PLAN AND POWER GRID
.PHONY: $(addprefix floorplan-,$(PARTITIONS))
$(addprefix floorplan-,$(PARTITIONS)): floorplan-%: $(BUILD)/%/3_pdn.odb

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/synth/1_synth.odb flow/scripts/floorplan.tcl flow/scripts/open.tcl \
  flow/scripts/pins.tcl flow/scripts/straps.tcl flow/%/floorplan.tcl
	$(call stage,floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb flow/scripts/pdn.tcl flow/scripts/straps.tcl
	$(call stage,pdn)

# SCAN AND PLACEMENT
.PHONY: $(addprefix place-,$(PARTITIONS)) $(addprefix global-place-,$(PARTITIONS))
$(addprefix place-,$(PARTITIONS)): place-%: $(BUILD)/%/5_place.odb
$(addprefix global-place-,$(PARTITIONS)): global-place-%: $(BUILD)/%/5_1_global.odb

$(BUILD)/%/4_scan.odb: $(BUILD)/%/3_pdn.odb flow/scripts/scan.tcl
	$(call stage,scan)

$(BUILD)/%/5_1_global.odb: $(BUILD)/%/4_scan.odb flow/scripts/global_place.tcl flow/scripts/spares.tcl
	$(call stage,global_place)

$(BUILD)/%/5_place.odb: $(BUILD)/%/5_1_global.odb flow/scripts/place.tcl
	$(call stage,place)

# CLOCK TREE, ROUTING AND FINAL DATABASE
.PHONY: $(addprefix cts-,$(PARTITIONS)) $(addprefix route-,$(PARTITIONS)) $(addprefix gds-,$(PARTITIONS)) \
  $(addprefix final-,$(PARTITIONS))
$(addprefix cts-,$(PARTITIONS)): cts-%: $(BUILD)/%/6_cts.odb
$(addprefix route-,$(PARTITIONS)): route-%: $(BUILD)/%/8_route.odb
$(addprefix final-,$(PARTITIONS)): final-%: $(BUILD)/%/9_final.spef
$(addprefix gds-,$(PARTITIONS)): gds-%: $(BUILD)/%/8_route.gds

$(BUILD)/%/6_cts.odb: $(BUILD)/%/5_place.odb flow/scripts/cts.tcl flow/scripts/cts_mirror.tcl flow/scripts/restitch.tcl
	$(call stage,cts)
	$(call stage,cts_mirror)

$(BUILD)/%/7_grt.odb: $(BUILD)/%/6_cts.odb flow/scripts/global_route.tcl
	$(call stage,global_route)

$(BUILD)/%/8_0_route.odb: $(BUILD)/%/7_grt.odb flow/scripts/route.tcl
	$(call stage,route)

# The timing ECO on the routed database keeps its layout only if it improves, else copies the route.
$(BUILD)/%/8_route.odb: $(BUILD)/%/8_0_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl
	$(call stage,extract)
	$(call stage,eco)

$(BUILD)/%/9_final.spef: $(BUILD)/%/8_route.odb flow/scripts/final.tcl
	$(call stage,final)

# GDS
# KLayout streams the routed DEF with the kit's cell layouts (and, at the top, the partitions'). The
# technology file names its LEFs relative to the DEF's folder, so it is written there.
$(BUILD)/%/8_route.gds: $(BUILD)/%/8_route.odb scripts/stream_gds.sh
	scripts/stream_gds.sh $(BUILD)/$* $* $(PARTITION_GDS_$*)

# REPORTS AND CHECKS
.PHONY: $(addprefix report-,$(PARTITIONS)) $(addprefix check-floorplan-,$(PARTITIONS))
$(addprefix report-,$(PARTITIONS)): report-%: $(BUILD)/%/5_place.odb
	$(call stage,report)

$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%: $(BUILD)/%/5_place.odb
	BUILD_DIR=$(CURDIR)/$(BUILD)/$* PROJECT_ROOT=$(CURDIR) CHECK_DATABASE=$(CURDIR)/$< \
	  openroad -threads $(NUM_CORES) -no_init -exit scripts/check_floorplan.tcl

# PICTURES
.PHONY: $(addprefix image-,$(PARTITIONS))
$(addprefix image-,$(PARTITIONS)): image-%: $(BUILD)/%/5_place.png

$(BUILD)/%/5_place.png: $(BUILD)/%/5_place.odb flow/scripts/layout_image.py
	source $(BUILD)/$*/synth/objects/vars.sh && \
	  $${PYTHON_EXE:-python3} flow/scripts/layout_image.py $(BUILD)/$*/5_place.def $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

$(BUILD)/%/8_route.png: $(BUILD)/%/8_route.odb flow/scripts/layout_image.py
	source $(BUILD)/$*/synth/objects/vars.sh && \
	  $${PYTHON_EXE:-python3} flow/scripts/layout_image.py $(BUILD)/$*/8_route.def $@ $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

# TOP LEVEL
include flow/bfc_top/top.mk
include flow/b0/b0.mk
include flow/b1/b1.mk
include flow/checks_b0.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
# CI builds the top's abstracts from the partitions' global placement, so it need not place them fully.
flow-ci: synth-bfc_pipe synth-bfc_rebuild global-place-bfc_pipe global-place-bfc_rebuild
	$(MAKE) --no-print-directory ABSTRACT_STAGE=5_1_global synth-bfc_top

ci:
	scripts/ci.sh

# SCAN SHIFT
# Shifts a pattern through every chain of the routed netlists, then shows that a cut chain fails.
.PHONY: scan-shift
scan-shift: $(BUILD)/bfc_pipe/8_route.odb $(BUILD)/bfc_rebuild/8_route.odb $(TOP)/8_route.odb
	scripts/scan_shift.sh $(BUILD)/bfc_pipe/8_route.v $(BUILD)/bfc_rebuild/8_route.v $(TOP)/8_route.v
	scripts/scan_shift.sh --self-test $(BUILD)/bfc_rebuild/8_route.v

# FLAT TIMING
# The whole hierarchy from the routed netlists and their SPEF, one sta session per mode and corner.
.PHONY: flat-timing
flat-timing:
	scripts/flat_timing.sh

# B0 HEADROOM
# Each level's routed netlist and SPEF with clk at B0's period, worst paths by path class.
.PHONY: b0-headroom
b0-headroom:
	scripts/b0_headroom.sh

# PROJECT CHECKS
# No prerequisites, so a missing database fails the check instead of starting the flow.
.PHONY: check-slvt check-utilization check-channels check-ir-sum check-nested-drc check-self-tests project-checks
check-slvt:
	scripts/checks/layout_check.sh slvt $(BUILD)/bfc_pipe/8_route.odb $(BUILD)/bfc_rebuild/8_route.odb $(TOP)/8_route.odb

check-utilization:
	scripts/checks/layout_check.sh utilization $(BUILD)/bfc_pipe/8_route.odb $(BUILD)/bfc_rebuild/8_route.odb

check-channels:
	scripts/checks/layout_check.sh channels $(TOP)/8_route.odb

check-ir-sum:
	tclsh scripts/checks/ir_sum.tcl --stepping A0 --top $(BUILD)/signoff/bfc_top/report.json \
	  --pipe $(BUILD)/signoff/bfc_pipe/report.json --rebuild $(BUILD)/signoff/bfc_rebuild/report.json

# IR DROP AT BUMP SITES
# The top's power and IR checks once more with each rail fed at bumps IR_BUMP_PITCH um apart instead of
# along its M9 straps, then the sums with the partitions' own drop. A measure of the grid's margin,
# outside the release.
IR_BUMP_PITCH ?= 50
IR_BUMPS = $(BUILD)/ir_bumps_$(IR_BUMP_PITCH)
.PHONY: ir-bumps
ir-bumps:
	mkdir -p $(IR_BUMPS)
	python3 scripts/bump_sources.py --def $(TOP)/8_route.def --config signoff/bfc_top.toml \
	  --pitch $(IR_BUMP_PITCH) --pad 16 --out $(IR_BUMPS)/bfc_top.toml
	signoff run $(IR_BUMPS)/bfc_top.toml --only power,ir --out $(IR_BUMPS)/signoff
	tclsh scripts/checks/ir_sum.tcl --stepping A0 --top $(IR_BUMPS)/signoff/report.json \
	  --pipe $(BUILD)/signoff/bfc_pipe/report.json --rebuild $(BUILD)/signoff/bfc_rebuild/report.json

# Stood in for the top's drc rule items at memories inside a partition, which the sign-off command did not
# take as their LEF pins when top12 was routed (a 'tool:' row of signoff/pending until r13; the top's drc
# check has passed in every release run). Kept as a check of its own; reads the top's whole run.
NESTED_MEMORY_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram_256x128.lef fakeram_256x64.lef)
check-nested-drc:
	python3 scripts/checks/nested_macro_drc.py --report $(BUILD)/signoff/bfc_top/report.json \
	  --violations $(BUILD)/signoff/bfc_top/drc/violations.txt --top-def $(TOP)/8_route.def \
	  --partition bfc_pipe=$(BUILD)/bfc_pipe/8_route.def --partition bfc_rebuild=$(BUILD)/bfc_rebuild/8_route.def \
	  $(addprefix --lef ,$(NESTED_MEMORY_LEFS))

check-self-tests:
	scripts/checks/run_self_tests.sh
	scripts/fourstate.sh --self-test
	scripts/flat_timing.sh --self-test

project-checks: check-slvt check-utilization check-channels check-ir-sum check-nested-drc scan-shift flat-timing fourstate

# HOOKS
sim:
	scripts/sim.sh

model:
	murphi/run.sh

fourstate:
	scripts/fourstate.sh

# SIGN-OFF
SIGNOFF_FLAGS ?= --record
# A whole run of each level, partitions first: the top's run reads their verdicts. Each level's
# report goes to build/signoff/LEVEL.
.PHONY: signoff signoff-runs $(addprefix signoff-,$(LEVELS))
signoff-bfc_pipe signoff-bfc_rebuild: signoff-%: $(BUILD)/%/8_route.gds $(BUILD)/%/9_final.spef
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$* || true
	grep -q '"verdict"' $(BUILD)/signoff/$*/report.json

signoff-bfc_top: $(TOP)/8_route.gds $(TOP)/9_final.spef signoff-bfc_pipe signoff-bfc_rebuild
	signoff run signoff/bfc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bfc_top || true
	grep -q '"verdict"' $(BUILD)/signoff/bfc_top/report.json

# B0's runs read B0's databases, which its ECO flow makes from A0's (flow/b0/b0.mk).
.PHONY: signoff-b0 $(addprefix signoff-b0-,$(LEVELS))
signoff-b0-bfc_pipe signoff-b0-bfc_rebuild: signoff-b0-%: b0-%
	signoff run signoff/$*_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*_b0 || true
	grep -q '"verdict"' $(BUILD)/signoff/$*_b0/report.json

signoff-b0-bfc_top: b0-bfc_top signoff-b0-bfc_pipe signoff-b0-bfc_rebuild
	signoff run signoff/bfc_top_b0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bfc_top_b0 || true
	grep -q '"verdict"' $(BUILD)/signoff/bfc_top_b0/report.json

signoff-b0: signoff-b0-bfc_top

# B1's run reads B0's partition runs, since B1 keeps B0's partitions.
.PHONY: signoff-b1 signoff-b1-bfc_top
signoff-b1-bfc_top: b1-bfc_top signoff-b0-bfc_pipe signoff-b0-bfc_rebuild
	signoff run signoff/bfc_top_b1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/bfc_top_b1 || true
	grep -q '"verdict"' $(BUILD)/signoff/bfc_top_b1/report.json

signoff-b1: signoff-b1-bfc_top
signoff-runs: signoff-bfc_top signoff-b0 signoff-b1

# RELEASE RUNS
# The command refuses --release beside --record, and a release compares its figures with the record,
# so each configuration's release run follows its own recorded run, into build/release/NAME.
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix _b0,$(LEVELS)) bfc_top_b1
RELEASE_RUNS := $(addprefix release-,$(SIGNOFF_CONFIGS))
.PHONY: release-runs $(RELEASE_RUNS)
$(addprefix release-,$(LEVELS)): release-%: signoff-%
$(addprefix release-,$(addsuffix _b0,$(LEVELS))): release-%_b0: signoff-b0-%
release-bfc_top_b1: signoff-b1-bfc_top
$(RELEASE_RUNS):
	signoff run signoff/$(@:release-%=%).toml --release -j $(SIGNOFF_CORES) --out $(BUILD)/release/$(@:release-%=%) || true
	grep -q '"verdict"' $(BUILD)/release/$(@:release-%=%)/report.json
release-runs: $(RELEASE_RUNS)

# THE WHOLE SIGN-OFF
# Every level of A0 from make, of B0 through its ECO scripts and B1's top through its metal-only stage,
# a recorded whole run of each configuration, then its release run, the project's own checks of each
# revision once its runs are in, and the hand-off views. The last step lists every verdict and fails unless all are PASS.
.PHONY: signoff-checks-a0 signoff-checks-b0 signoff-checks-b1 signoff-handoff signoff-verdicts
signoff-checks-a0: signoff-bfc_top
	$(MAKE) --no-print-directory project-checks

signoff-checks-b0: signoff-bfc_top signoff-b0-bfc_top
	$(MAKE) --no-print-directory project-checks-b0

signoff-checks-b1: signoff-b1-bfc_top
	$(MAKE) --no-print-directory project-checks-b1

signoff-handoff: signoff-bfc_top signoff-b0-bfc_top signoff-b1-bfc_top
	$(MAKE) --no-print-directory handoff

signoff-verdicts: release-runs signoff-checks-a0 signoff-checks-b0 signoff-checks-b1 signoff-handoff
	python3 scripts/signoff_verdicts.py $(addprefix $(BUILD)/signoff/,$(SIGNOFF_CONFIGS)) \
	  $(addprefix $(BUILD)/release/,$(SIGNOFF_CONFIGS))

signoff: signoff-verdicts

.PHONY: $(addprefix signoff-early-,$(LEVELS))
signoff-early-bfc_pipe signoff-early-bfc_rebuild: signoff-early-%: $(BUILD)/%/5_1_global.odb
	signoff run signoff/$*.toml --early $< --out $(BUILD)/$*/signoff-early

signoff-early-bfc_top: $(BUILD)/bfc_top/synth/1_2_yosys.v
	signoff run signoff/bfc_top.toml --early $(BUILD)/bfc_top/synth/1_2_yosys.v --out $(BUILD)/bfc_top/signoff-early
