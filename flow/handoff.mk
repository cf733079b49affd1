# The main Makefile sets these too. They are repeated so that the file also works when it is read first.
.SECONDEXPANSION:
BUILD ?= build
LEVELS ?= bfc_pipe bfc_rebuild bfc_top
PARTITIONS ?= bfc_pipe bfc_rebuild

# SOURCES BY REVISION
# Every folder can be moved, for a run on copies. B0's folders are written by its ECO flow.
HANDOFF_DIR ?= $(BUILD)/handoff
A0_BUILD ?= $(BUILD)
A0_ABSTRACTS ?= $(BUILD)/abstracts
B0_BUILD ?= $(BUILD)/b0
B1_BUILD ?= $(BUILD)/b1
B0_CORE_PERIOD_PS := 888.9

# B0's flow names its files by absolute path, so that none of them matches A0's pattern rules under
# $(BUILD). Its inputs are named the same way here, or make would look for them through A0's rules.
HANDOFF_A0_BUILD = $(A0_BUILD)
HANDOFF_B0_BUILD := $(abspath $(B0_BUILD))
B0_ABSTRACTS ?= $(HANDOFF_B0_BUILD)/abstracts

# B1 changes the top alone. Its partitions are B0's, and so are their views.
HANDOFF_B1_BUILD := $(abspath $(B1_BUILD))
B1_ABSTRACTS ?= $(B0_ABSTRACTS)

HANDOFF_REVISIONS := A0 B0 B1
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_OPENROAD = nice openroad -threads 1 -no_init -no_splash -exit

# A stem is REVISION/LEVEL/NAME, or REVISION/LEVEL for a folder's own files.
revision_of = $(word 1,$(subst /, ,$(1)))
level_of = $(word 2,$(subst /, ,$(1)))
build_of = $(if $(and $(filter B1,$(call revision_of,$(1))),$(filter-out bfc_top,$(call level_of,$(1)))),$(HANDOFF_B0_BUILD),$(HANDOFF_$(call revision_of,$(1))_BUILD))/$(call level_of,$(1))
abstracts_of = $($(call revision_of,$(1))_ABSTRACTS)/$(call level_of,$(1))
last_word_of = $(lastword $(subst _, ,$(1)))
log_of = $(HANDOFF_DIR)/logs/$(1).log
b0_period_of = $(if $(filter B0 B1,$(call revision_of,$(1))),CORE_PERIOD_PS=$(B0_CORE_PERIOD_PS))

# B0 is an ECO on A0's databases, so A0's synthesis settings name the kit's libraries for both.
vars_of = $(A0_BUILD)/$(call level_of,$(1))/synth/objects/vars.tcl

# The top is timed on the partitions' own views of the same revision.
partition_folders_of = $(if $(filter bfc_top,$(call level_of,$(1))),$(addprefix $($(call revision_of,$(1))_ABSTRACTS)/,$(PARTITIONS)))
partition_libs_of = $(foreach folder,$(call partition_folders_of,$(1)),$(foreach corner,$(2),$(folder)/$(notdir $(folder))_$(corner).lib))

handoff_views = $(foreach revision,$(1),$(foreach level,$(2),$(addprefix $(HANDOFF_DIR)/$(revision)/$(level)/$(level),$(3))))

HANDOFF_GDS := $(call handoff_views,$(HANDOFF_REVISIONS),$(LEVELS),.gds)
HANDOFF_NETLISTS := $(call handoff_views,$(HANDOFF_REVISIONS),$(LEVELS),.v)
HANDOFF_SPEF := $(call handoff_views,$(HANDOFF_REVISIONS),$(LEVELS),$(HANDOFF_CORNERS:%=_%.spef))
HANDOFF_SDC := $(call handoff_views,$(HANDOFF_REVISIONS),$(LEVELS),$(HANDOFF_MODES:%=_%.sdc))
HANDOFF_PARTITION_VIEWS := $(call handoff_views,$(HANDOFF_REVISIONS),$(PARTITIONS),.lef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_TOP_LEF := $(call handoff_views,$(HANDOFF_REVISIONS),bfc_top,.lef)
HANDOFF_TOP_LIBERTY := $(call handoff_views,$(HANDOFF_REVISIONS),bfc_top,$(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_READMES := $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(revision)/$(level)/README.txt))
HANDOFF_FILES := $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_PARTITION_VIEWS) \
	$(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBERTY) $(HANDOFF_READMES)
revision_files = $(filter $(HANDOFF_DIR)/$(1)/%,$(HANDOFF_FILES))

.PHONY: handoff handoff-a0 handoff-b0 handoff-b1
handoff: handoff-a0 handoff-b0 handoff-b1
handoff-a0: $(HANDOFF_DIR)/A0/MANIFEST.txt
handoff-b0: $(HANDOFF_DIR)/B0/MANIFEST.txt
handoff-b1: $(HANDOFF_DIR)/B1/MANIFEST.txt

# LAYOUT, NETLIST AND PARASITICS
# ASAP7 has one extraction rule set, so each corner's SPEF is a copy of the one extraction.
$(HANDOFF_GDS): $(HANDOFF_DIR)/%.gds: $$(call build_of,$$*)/8_route.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLISTS): $(HANDOFF_DIR)/%.v: $$(call build_of,$$*)/8_route.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_SPEF): $(HANDOFF_DIR)/%.spef: $$(call build_of,$$*)/9_final.spef
	mkdir -p $(@D)
	cp $< $@

# PARTITION VIEWS
$(HANDOFF_PARTITION_VIEWS): $(HANDOFF_DIR)/%: $$(call abstracts_of,$$*)/$$(notdir $$*)
	mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# The top has no abstract of its own in the flow, so its views are written here, one corner a session.
$(HANDOFF_TOP_LEF): $(HANDOFF_DIR)/%.lef: $$(call build_of,$$*)/8_route.odb flow/handoff/top_lef.tcl
	mkdir -p $(@D) $(dir $(call log_of,$*))
	HANDOFF_DATABASE=$< HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/top_lef.tcl 2>&1 | tee $(call log_of,$*)

$(HANDOFF_TOP_LIBERTY): $(HANDOFF_DIR)/%.lib: $$(call build_of,$$*)/8_route.odb $$(call build_of,$$*)/9_final.spef \
		$$(call partition_libs_of,$$*,$$(call last_word_of,$$*)) constraints/bfc_top.sdc \
		flow/handoff/top_liberty.tcl flow/handoff/session.tcl flow/scripts/slew_views.tcl flow/scripts/merge_slew_views.py
	mkdir -p $(@D) $(dir $(call log_of,$*))
	HANDOFF_VARS=$(call vars_of,$*) HANDOFF_DATABASE=$< HANDOFF_SPEF=$(word 2,$^) \
	  HANDOFF_PARTITIONS="$(call partition_folders_of,$*)" HANDOFF_CONSTRAINTS=constraints/bfc_top.sdc \
	  HANDOFF_CORNER=$(call last_word_of,$*) HANDOFF_WORK=$(HANDOFF_DIR)/logs/$(dir $*) HANDOFF_LIBERTY=$@ $(call b0_period_of,$*) \
	  $(HANDOFF_OPENROAD) flow/handoff/top_liberty.tcl 2>&1 | tee $(call log_of,$*)

# CONSTRAINTS BY MODE
$(HANDOFF_SDC): $(HANDOFF_DIR)/%.sdc: $$(call build_of,$$*)/8_route.odb $$(call build_of,$$*)/9_final.spef \
		$$(call partition_libs_of,$$*,slow fast) constraints/$$(call level_of,$$*).sdc \
		flow/handoff/sdc.tcl flow/handoff/session.tcl
	mkdir -p $(@D) $(dir $(call log_of,$*))
	HANDOFF_VARS=$(call vars_of,$*) HANDOFF_DATABASE=$< HANDOFF_SPEF=$(word 2,$^) \
	  HANDOFF_PARTITIONS="$(call partition_folders_of,$*)" HANDOFF_CONSTRAINTS=constraints/$(call level_of,$*).sdc \
	  SIGNOFF_MODE=$(call last_word_of,$*) HANDOFF_SDC=$@ $(if $(filter %_func,$*),$(call b0_period_of,$*)) \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl 2>&1 | tee $(call log_of,$*)

# NOTES AND MANIFEST
$(HANDOFF_READMES): $(HANDOFF_DIR)/%/README.txt: $$(HANDOFF_DIR)/$$*/$$(call level_of,$$*)_func.sdc flow/handoff/readme.sh
	$(call b0_period_of,$*) flow/handoff/readme.sh $(@D) $(call revision_of,$*) $(call level_of,$*) \
	  $(call build_of,$*)/8_route.odb constraints/$(call level_of,$*).sdc $(if $(filter-out bfc_top,$(call level_of,$*)),$(call abstracts_of,$*))

$(HANDOFF_REVISIONS:%=$(HANDOFF_DIR)/%/MANIFEST.txt): $(HANDOFF_DIR)/%/MANIFEST.txt: $$(call revision_files,$$*) flow/handoff/manifest.sh
	flow/handoff/manifest.sh $(@D) $(patsubst $(@D)/%,%,$(filter $(@D)/%,$^))
