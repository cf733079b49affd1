export DESIGN_NAME = bfc_rebuild
export DESIGN_NICKNAME = bfc_rebuild
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
PACKAGE_FILE ?= $(PROJECT_ROOT)/rtl/bfc_pkg.sv
export VERILOG_FILES = $(PACKAGE_FILE) \
                       $(PROJECT_ROOT)/rtl/bfc_rebuild_pkg.sv \
                       $(PROJECT_ROOT)/rtl/bfc_hash.sv \
                       $(PROJECT_ROOT)/rtl/bfc_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/bfc_sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/bfc_sram_256x64.sv \
                       $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/bfc_rebuild_*.sv)) \
                       $(PROJECT_ROOT)/rtl/bfc_rebuild.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/bfc_rebuild.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# Mapping is done at the slow corner with three Vt flavours. LVT comes first, so flops and clock
# buffers are LVT and SLVT is left to the cells that need it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM extraction is off. It treats the unused state codes as free, which drops the recovery to
# idle that the RTL's default branch gives and makes the netlist differ from the RTL there.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 925.9

# MACROS
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# FLOOR PLAN
export DIE_AREA = 0 0 137.16 152.28
export CORE_AREA = 1.08 1.08 136.08 151.20
export MAX_ROUTING_LAYER = M6
export MACRO_KEEPOUT = 2.16
export PIN_SIDES = cmd_*:west rsp_*:west epoch:west flip_*:west stat_*:west upd_*:south clk:south rst_n:south scan_*:south
export UTILIZATION_TARGET = 54

# PLACEMENT
# Spare cells take this share of the standard cells' area at global placement.
export SPARE_PERCENT = 1.5
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 50
export HOLD_MARGIN = 10
export REPAIR_UTILIZATION = 80
# The first routed engine had a data pin 1% over the slew limit and ten token-register clock pins at
# 68 ps (typical), so it repairs with 20% slew margin and clusters its leaves tighter.
export SLEW_MARGIN = 20
export GRT_INCREMENTAL = 1
export CTS_LEAF_DIAMETER = 30
export CTS_LEAF_SIZE = 16
# At 50 ps the master-list banks came out 134 ps early once routed (r08d), which cost 29 ps of setup
# into their write data, so the engine aims at 20 ps.
export SRAM_CLOCK_EARLY = 20
export SETUP_SCAN_EN_LOW = 0
