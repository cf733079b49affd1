TOP := $(BUILD)/bfc_top
PARTITION_BUILD ?= $(BUILD)
ABSTRACT_STAGE ?= 8_route
# Views of a routed partition are timed with its extracted parasitics.
ABSTRACT_SPEF = $(if $(filter 8_route,$(ABSTRACT_STAGE)),$(PARTITION_BUILD)/$(1)/9_final.spef)
ABSTRACT_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(BUILD)/abstracts/$(level)/$(level),.lef _slow.lib _typical.lib _fast.lib))

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/bfc_top/config.mk \
	RESULTS_DIR=$(CURDIR)/$(TOP)/synth \
	LOG_DIR=$(CURDIR)/$(TOP)/synth/logs \
	REPORTS_DIR=$(CURDIR)/$(TOP)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/$(TOP)/synth/objects \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

TOP_OPENROAD = BUILD_DIR=$(CURDIR)/$(TOP) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(FLOW_THREADS_bfc_top) \
	nice openroad -threads $(FLOW_THREADS_bfc_top) -no_init -exit

top_stage = mkdir -p $(TOP)/logs && $(TOP_OPENROAD) $(1) 2>&1 | tee $(TOP)/logs/$(2).log

.PHONY: abstracts synth-bfc_top floorplan-bfc_top place-bfc_top report-bfc_top image-bfc_top

# PARTITION ABSTRACTS
# One openroad session for each corner. The LEF comes with the slow session.
abstracts: $(ABSTRACT_VIEWS)

$(BUILD)/abstracts/%.lef $(BUILD)/abstracts/%_slow.lib $(BUILD)/abstracts/%_typical.lib $(BUILD)/abstracts/%_fast.lib: \
		$(PARTITION_BUILD)/$$(notdir $$*)/$(ABSTRACT_STAGE).odb $$(call ABSTRACT_SPEF,$$(notdir $$*)) \
		constraints/$$(notdir $$*).sdc flow/bfc_top/abstract.tcl flow/scripts/slew_views.tcl flow/scripts/merge_slew_views.py
	mkdir -p $(dir $@)
	for corner in slow typical fast; do \
	  BUILD_DIR=$(CURDIR)/$(PARTITION_BUILD)/$(notdir $*) PROJECT_ROOT=$(CURDIR) \
	  ABSTRACT_DATABASE=$(CURDIR)/$< ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(CURDIR)/$(dir $@) \
	  ABSTRACT_SPEF=$(if $(call ABSTRACT_SPEF,$(notdir $*)),$(CURDIR)/$(call ABSTRACT_SPEF,$(notdir $*))) \
	  nice openroad -threads $(VIEW_THREADS) -no_init -exit flow/bfc_top/abstract.tcl \
	    2>&1 | tee $(dir $@)abstract_$$corner.log || exit 1; \
	done

# SYNTHESIS
# The partitions are black boxes, linked through their abstracts.
synth-bfc_top: $(TOP)/synth/1_synth.odb

$(TOP)/synth/1_2_yosys.v: $(ABSTRACT_VIEWS)

$(TOP)/synth/1_synth.odb: $(TOP)/synth/1_2_yosys.v
	$(TOP_ORFS) $(CURDIR)/$@

# FLOOR PLAN AND POWER GRID
floorplan-bfc_top: $(TOP)/3_pdn.odb

$(TOP)/outline.env: $(TOP)/synth/1_synth.odb flow/bfc_top/outline.tcl flow/bfc_top/config.mk
	OUTLINE_FILE=$(CURDIR)/$@ $(TOP_OPENROAD) flow/bfc_top/outline.tcl

$(TOP)/2_floorplan.odb: $(TOP)/outline.env flow/scripts/floorplan.tcl flow/scripts/open.tcl flow/scripts/pins.tcl flow/scripts/straps.tcl \
		flow/bfc_top/floorplan.tcl
	set -a && . $(TOP)/outline.env && set +a && $(call top_stage,flow/scripts/floorplan.tcl,floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/bfc_top/pdn.tcl
	$(call top_stage,flow/bfc_top/pdn.tcl,pdn)

# SCAN AND PLACEMENT
# Scan insertion is the partitions' stage, through the shared rule. Global placement and repair are
# the top's own, because its chains, port buffers and utilization differ.
place-bfc_top: $(TOP)/5_place.odb

$(TOP)/5_1_global.odb: $(TOP)/4_scan.odb flow/bfc_top/global_place.tcl flow/scripts/spares.tcl flow/bfc_top/spares.tcl
	$(call top_stage,flow/bfc_top/global_place.tcl,global_place)

$(TOP)/5_place.odb: $(TOP)/5_1_global.odb flow/bfc_top/place.tcl
	$(call top_stage,flow/bfc_top/place.tcl,place)

# REPORTS
report-bfc_top: $(TOP)/5_place.odb
	$(call top_stage,flow/scripts/report.tcl,report)

image-bfc_top: $(TOP)/5_place.png

# CLOCK TREE, ROUTING AND GDS
# The partitions' shared stage scripts serve the top too. Its GDS merges the partitions' own.
.PHONY: cts-bfc_top route-bfc_top final-bfc_top gds-bfc_top
cts-bfc_top: $(TOP)/6_cts.odb
route-bfc_top: $(TOP)/8_route.odb
final-bfc_top: $(TOP)/9_final.spef
gds-bfc_top: $(TOP)/8_route.gds

$(TOP)/6_cts.odb: $(TOP)/5_place.odb flow/bfc_top/cts.tcl flow/bfc_top/leaf_groups.tcl flow/bfc_top/balance.tcl \
  flow/scripts/restitch.tcl
	$(call top_stage,flow/bfc_top/cts.tcl,cts)

$(TOP)/7_grt.odb: $(TOP)/6_cts.odb flow/scripts/global_route.tcl
	$(call top_stage,flow/scripts/global_route.tcl,global_route)

$(TOP)/8_0_route.odb: $(TOP)/7_grt.odb flow/scripts/route.tcl
	$(call top_stage,flow/scripts/route.tcl,route)

$(TOP)/8_route.odb: $(TOP)/8_0_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl
	$(call top_stage,flow/scripts/extract.tcl,extract)
	$(call top_stage,flow/scripts/eco.tcl,eco)
	test -s $(TOP)/8_route.v

$(TOP)/9_final.spef: $(TOP)/8_route.odb flow/scripts/final.tcl
	$(call top_stage,flow/scripts/final.tcl,final)

PARTITION_GDS_bfc_top := $(PARTITION_BUILD)/bfc_pipe/8_route.gds $(PARTITION_BUILD)/bfc_rebuild/8_route.gds
$(TOP)/8_route.gds: $(PARTITION_GDS_bfc_top)

# PICTURE
# The top is drawn from its merged GDS, so the partitions show as built.
$(TOP)/8_route.png: $(TOP)/8_route.gds flow/scripts/layout_image.py
	$${PYTHON_EXE:-python3} flow/scripts/layout_image.py $< $@
