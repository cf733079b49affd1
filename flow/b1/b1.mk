# B1 REVISION
# B1 is B0's routed top with ECO-1 connected in spare cells. Its reference is the frozen RTL with the
# patch in eco/b1, synthesized as A0's top is. The targets are absolute paths, so that none of them
# matches A0's pattern rules under $(BUILD).
B1_BUILD ?= $(BUILD)/b1
B1_DIR := $(abspath $(B1_BUILD))
B1_RTL := $(B1_DIR)/rtl

.PHONY: b1-rtl b1-synth
b1-rtl: $(B1_RTL)/.patched
b1-synth: $(B1_DIR)/bfc_top/synth/1_2_yosys.v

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
	RESULTS_DIR=$(B1_DIR)/bfc_top/synth \
	LOG_DIR=$(B1_DIR)/bfc_top/synth/logs \
	REPORTS_DIR=$(B1_DIR)/bfc_top/synth/reports \
	OBJECTS_DIR=$(B1_DIR)/bfc_top/synth/objects \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

$(B1_DIR)/bfc_top/synth/1_2_yosys.v: $(B1_RTL)/.patched flow/bfc_top/config.mk constraints/bfc_top.sdc $(ABSTRACT_VIEWS)
	rm -f $(B1_DIR)/bfc_top/synth/1_*
	$(B1_ORFS) $@
	$(B1_ORFS) vars
	touch $@
