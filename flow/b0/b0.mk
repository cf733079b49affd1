# B0 REVISION
A0_BUILD ?= $(BUILD)
B0_BUILD ?= $(BUILD)/b0
B0_CORE_PERIOD_PS := 888.9

# B0 targets are absolute paths, so that none of them matches A0's pattern rules under $(BUILD).
B0_DIR := $(abspath $(B0_BUILD))
B0_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(B0_DIR)/abstracts/$(level)/$(level),.lef _slow.lib _typical.lib _fast.lib))

B0_OPENROAD = BUILD_DIR=$(B0_DIR)/$(1) PROJECT_ROOT=$(CURDIR) CORE_PERIOD_PS=$(B0_CORE_PERIOD_PS) \
	ECO_ROUND=$(CURDIR)/eco/$(1).tcl NUM_CORES=$(B0_THREADS) nice openroad -threads $(B0_THREADS) -no_init -exit

b0_stage = mkdir -p $(B0_DIR)/$(1)/logs && $(call B0_OPENROAD,$(1)) flow/scripts/$(2).tcl 2>&1 | tee $(B0_DIR)/$(1)/logs/$(2).log

.PHONY: b0 $(addprefix b0-,$(LEVELS))
b0: $(addprefix b0-,$(LEVELS))
$(addprefix b0-,$(PARTITIONS)): b0-%: $(B0_DIR)/%/8_route.gds $(B0_DIR)/%/9_final.spef \
  $$(addprefix $(B0_DIR)/abstracts/$$*/$$*,.lef _slow.lib _typical.lib _fast.lib)
b0-bfc_top: $(B0_DIR)/bfc_top/8_route.gds $(B0_DIR)/bfc_top/9_final.spef

# ECO INPUTS
# A0's routed layout is copied in as the level's 8_0_route, which the extraction and eco.tcl read.
# A partition keeps A0's flow variables. The top's are written again with B0's partition views,
# through the ABSTRACT_DIR of its config.mk. The stages read their libraries from vars.tcl alone,
# which sets every variable outright, so the top's copy is checked for B0's views.
$(addprefix $(B0_DIR)/,$(addsuffix /8_0_route.odb,$(PARTITIONS))): $(B0_DIR)/%/8_0_route.odb: $(A0_BUILD)/%/8_route.odb
	mkdir -p $(B0_DIR)/$*/synth/objects
	cp $(A0_BUILD)/$*/synth/objects/vars.tcl $(A0_BUILD)/$*/synth/objects/vars.sh $(B0_DIR)/$*/synth/objects/
	cp $(A0_BUILD)/$*/synth/1_2_yosys.v $(B0_DIR)/$*/synth/
	cp $(A0_BUILD)/$*/8_route.def $(B0_DIR)/$*/8_0_route.def
	cp $(A0_BUILD)/$*/8_route.v $(B0_DIR)/$*/8_0_route.v
	cp $< $@

$(B0_DIR)/bfc_top/8_0_route.odb: $(A0_BUILD)/bfc_top/8_route.odb $(B0_VIEWS) flow/bfc_top/config.mk
	mkdir -p $(B0_DIR)/bfc_top/synth/objects
	rm -f $(B0_DIR)/bfc_top/synth/objects/vars.*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/bfc_top/config.mk ABSTRACT_DIR=$(B0_DIR)/abstracts \
	  RESULTS_DIR=$(B0_DIR)/bfc_top/synth LOG_DIR=$(B0_DIR)/bfc_top/synth/logs \
	  REPORTS_DIR=$(B0_DIR)/bfc_top/synth/reports OBJECTS_DIR=$(B0_DIR)/bfc_top/synth/objects \
	  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' vars
	grep -q '$(B0_DIR)/abstracts/bfc_pipe/bfc_pipe_fast.lib' $(B0_DIR)/bfc_top/synth/objects/vars.tcl
	cp $(A0_BUILD)/bfc_top/synth/1_2_yosys.v $(B0_DIR)/bfc_top/synth/
	cp $(A0_BUILD)/bfc_top/8_route.def $(B0_DIR)/bfc_top/8_0_route.def
	cp $(A0_BUILD)/bfc_top/8_route.v $(B0_DIR)/bfc_top/8_0_route.v
	cp $< $@

# TIMING ECO
# Every B0 stage times the core clock at 888.9 ps. The ECO keeps A0's layout, with its eco_result
# property, where it improves nothing.
$(addprefix $(B0_DIR)/,$(addsuffix /8_route.odb,$(LEVELS))): $(B0_DIR)/%/8_route.odb: $(B0_DIR)/%/8_0_route.odb \
  flow/scripts/extract.tcl flow/scripts/eco.tcl eco/%.tcl
	$(call b0_stage,$*,extract)
	$(call b0_stage,$*,eco)
	test -s $(B0_DIR)/$*/8_route.v

# FINAL DATABASE AND GDS
$(addprefix $(B0_DIR)/,$(addsuffix /9_final.spef,$(LEVELS))): $(B0_DIR)/%/9_final.spef: $(B0_DIR)/%/8_route.odb \
  flow/scripts/final.tcl
	$(call b0_stage,$*,final)

$(addprefix $(B0_DIR)/,$(addsuffix /8_route.gds,$(PARTITIONS))): $(B0_DIR)/%/8_route.gds: $(B0_DIR)/%/8_route.odb \
  scripts/stream_gds.sh
	scripts/stream_gds.sh $(B0_DIR)/$* $*

B0_PARTITION_GDS := $(addprefix $(B0_DIR)/,$(addsuffix /8_route.gds,$(PARTITIONS)))
$(B0_DIR)/bfc_top/8_route.gds: $(B0_DIR)/bfc_top/8_route.odb $(B0_PARTITION_GDS) scripts/stream_gds.sh
	scripts/stream_gds.sh $(B0_DIR)/bfc_top bfc_top $(B0_PARTITION_GDS)

# PARTITION VIEWS
# As A0's, one openroad session for each corner, from the routed partition and its final SPEF. The
# LEF comes with the slow session.
$(B0_DIR)/abstracts/%.lef $(B0_DIR)/abstracts/%_slow.lib $(B0_DIR)/abstracts/%_typical.lib $(B0_DIR)/abstracts/%_fast.lib: \
		$(B0_DIR)/$$(notdir $$*)/8_route.odb $(B0_DIR)/$$(notdir $$*)/9_final.spef \
		constraints/$$(notdir $$*).sdc flow/bfc_top/abstract.tcl flow/scripts/slew_views.tcl flow/scripts/merge_slew_views.py
	mkdir -p $(dir $@)
	for corner in slow typical fast; do \
	  BUILD_DIR=$(B0_DIR)/$(notdir $*) PROJECT_ROOT=$(CURDIR) CORE_PERIOD_PS=$(B0_CORE_PERIOD_PS) \
	  ABSTRACT_DATABASE=$< ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(dir $@) \
	  ABSTRACT_SPEF=$(B0_DIR)/$(notdir $*)/9_final.spef \
	  nice openroad -threads $(VIEW_THREADS) -no_init -exit flow/bfc_top/abstract.tcl \
	    2>&1 | tee $(dir $@)abstract_$$corner.log || exit 1; \
	done
