# B1 REVISION
# B1 is B0's routed top with ECO-1 connected in spare cells. Its reference is the frozen RTL with the
# patch in eco/b1, synthesized as A0's top is. The targets are absolute paths, so that none of them
# matches A0's pattern rules under $(BUILD).
B1_BUILD ?= $(BUILD)/b1
B1_DIR := $(abspath $(B1_BUILD))
B1_RTL := $(B1_DIR)/rtl

.PHONY: b1 b1-rtl b1-synth b1-bfc_top
b1-rtl: $(B1_RTL)/.patched
b1-synth: $(B1_DIR)/synth/1_2_yosys_named.v

# PATCHED RTL
# A hunk that needs an offset or fuzz means the frozen RTL is not the one the patch was written
# against, so the copy is refused.
$(B1_RTL)/.patched: $(wildcard rtl/*.sv) eco/b1/rtl.patch
	rm -rf $(B1_RTL)
	mkdir -p $(B1_DIR)
	cp -r rtl $(B1_RTL)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(B1_RTL) -i $(CURDIR)/eco/b1/rtl.patch \
	  > $(B1_DIR)/rtl_patch.log
	! grep -i 'offset\|fuzz\|failed\|reject' $(B1_DIR)/rtl_patch.log
	touch $@

# SYNTHESIS
# The same settings and partition views as A0's top, with the sources taken from the patched copy.
B1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bfc_top/config.mk RTL_DIR=$(B1_RTL) \
	RESULTS_DIR=$(B1_DIR)/synth \
	LOG_DIR=$(B1_DIR)/synth/logs \
	REPORTS_DIR=$(B1_DIR)/synth/reports \
	OBJECTS_DIR=$(B1_DIR)/synth/objects \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

$(B1_DIR)/synth/1_2_yosys.v: $(B1_RTL)/.patched flow/bfc_top/config.mk constraints/bfc_top.sdc $(ABSTRACT_VIEWS)
	rm -f $(B1_DIR)/synth/1_*
	$(B1_ORFS) $@
	$(B1_ORFS) vars
	touch $@

# REGISTER NAMES
# Yosys spells a counter's segment registers as four 12-bit words or as one 48-bit word, and not for
# the same counters in every synthesis. The reference that B1's equivalence proof reads takes the
# spelling of B0's routed top for each of them (flow/b1/register_names.py): names only.
$(B1_DIR)/synth/1_2_yosys_named.v: $(B1_DIR)/synth/1_2_yosys.v $(B0_DIR)/bfc_top/8_route.v flow/b1/register_names.py
	python3 flow/b1/register_names.py --reference $< --guide $(B0_DIR)/bfc_top/8_route.v --out $@.tmp
	mv $@.tmp $@

# METAL-ONLY STAGE
# B0's routed top is the start, with B0's flow variables and partition views. The stage connects the
# hand patch to spare cells, routes only the nets whose pins changed, and fails if any cell was added,
# moved, resized or removed, or if the route leaves a marker. B1's top is then extracted and streamed
# with B0's partitions, which B1 keeps.
B1_TOP := $(B1_DIR)/bfc_top
B1_OPENROAD = BUILD_DIR=$(B1_TOP) PROJECT_ROOT=$(CURDIR) CORE_PERIOD_PS=$(B0_CORE_PERIOD_PS) \
	NUM_CORES=$(FLOW_THREADS_bfc_top) nice openroad -threads $(FLOW_THREADS_bfc_top) -no_init -exit

b1: b1-bfc_top
b1-bfc_top: $(B1_TOP)/8_route.gds $(B1_TOP)/9_final.spef $(B1_DIR)/synth/1_2_yosys_named.v

$(B1_TOP)/8_route.odb: $(B0_DIR)/bfc_top/8_route.odb flow/scripts/metal_eco.tcl eco/b1/bfc_top.tcl
	mkdir -p $(B1_TOP)/synth/objects $(B1_TOP)/logs
	cp $(B0_DIR)/bfc_top/synth/objects/vars.tcl $(B0_DIR)/bfc_top/synth/objects/vars.sh $(B1_TOP)/synth/objects/
	cp $< $(B1_TOP)/8_0_route.odb
	METAL_ECO_START=8_0_route METAL_ECO_PATCH=$(CURDIR)/eco/b1/bfc_top.tcl METAL_ECO_OUTPUT=8_route \
	  $(B1_OPENROAD) flow/scripts/metal_eco.tcl 2>&1 | tee $(B1_TOP)/logs/metal_eco.log
	test -s $(B1_TOP)/8_route.v

$(B1_TOP)/8_route.v: $(B1_TOP)/8_route.odb
	test -s $@

$(B1_TOP)/9_final.spef: $(B1_TOP)/8_route.odb flow/scripts/final.tcl
	$(B1_OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(B1_TOP)/logs/final.log

$(B1_TOP)/8_route.gds: $(B1_TOP)/8_route.odb $(B0_PARTITION_GDS) scripts/stream_gds.sh
	scripts/stream_gds.sh $(B1_TOP) bfc_top $(B0_PARTITION_GDS)

# B1 PROJECT CHECKS
# As B0's, on B1's top with B0's partitions, and clk at B0's period where timing is read. No
# prerequisites, so a missing report or database fails the check instead of starting a flow.
B1_CHECK_BUILD ?= $(B1_BUILD)
B1_PARTITIONS_BUILD ?= $(B0_BUILD)
.PHONY: flat-timing-b1 scan-shift-b1 check-slvt-b1 check-ir-sum-b1 fourstate-b1 counters-netlist-b1 project-checks-b1
flat-timing-b1:
	CORE_PERIOD_PS=888.9 FLAT_OUT=$(BUILD)/flat_b1 FLAT_SIGNOFF_REPORT=$(BUILD)/signoff/bfc_top_b1/report.json \
	  BFC_PIPE_NETLIST=$(B1_PARTITIONS_BUILD)/bfc_pipe/8_route.v BFC_PIPE_SPEF=$(B1_PARTITIONS_BUILD)/bfc_pipe/9_final.spef \
	  BFC_REBUILD_NETLIST=$(B1_PARTITIONS_BUILD)/bfc_rebuild/8_route.v \
	  BFC_REBUILD_SPEF=$(B1_PARTITIONS_BUILD)/bfc_rebuild/9_final.spef \
	  BFC_TOP_NETLIST=$(B1_CHECK_BUILD)/bfc_top/8_route.v BFC_TOP_SPEF=$(B1_CHECK_BUILD)/bfc_top/9_final.spef \
	  scripts/flat_timing.sh

scan-shift-b1:
	scripts/scan_shift.sh $(B1_PARTITIONS_BUILD)/bfc_pipe/8_route.v $(B1_PARTITIONS_BUILD)/bfc_rebuild/8_route.v \
	  $(B1_CHECK_BUILD)/bfc_top/8_route.v

check-slvt-b1:
	scripts/checks/layout_check.sh slvt $(B1_CHECK_BUILD)/bfc_top/8_route.odb

check-ir-sum-b1:
	tclsh scripts/checks/ir_sum.tcl --stepping B0 --top $(BUILD)/signoff/bfc_top_b1/report.json \
	  --pipe $(BUILD)/signoff/bfc_pipe_b0/report.json --rebuild $(BUILD)/signoff/bfc_rebuild_b0/report.json

fourstate-b1:
	FOURSTATE_RTL=$(B1_RTL) FOURSTATE_OUT=$(BUILD)/fourstate_b1 scripts/fourstate.sh

# The counters' unit bench on B1's routed top netlist, its counters driven and preloaded in place.
counters-netlist-b1:
	COUNTERS_OUT=$(BUILD)/counters_b1 scripts/counters_tb.sh netlist $(B1_CHECK_BUILD)/bfc_top/8_route.v

project-checks-b1: flat-timing-b1 scan-shift-b1 check-slvt-b1 check-ir-sum-b1 fourstate-b1 counters-netlist-b1
