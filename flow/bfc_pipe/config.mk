export DESIGN_NAME = bfc_pipe
export DESIGN_NICKNAME = bfc_pipe
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# SOURCES
PACKAGE_FILE ?= $(PROJECT_ROOT)/rtl/bfc_pkg.sv
export VERILOG_FILES = $(PACKAGE_FILE) \
                       $(PROJECT_ROOT)/rtl/bfc_hash.sv \
                       $(PROJECT_ROOT)/rtl/bfc_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/bfc_sram_256x32.sv \
                       $(PROJECT_ROOT)/rtl/bfc_sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/bfc_pipe_update.sv \
                       $(PROJECT_ROOT)/rtl/bfc_pipe_spill.sv \
                       $(PROJECT_ROOT)/rtl/bfc_pipe_key_queue.sv \
                       $(PROJECT_ROOT)/rtl/bfc_pipe.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/bfc_pipe.sdc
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
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram7_256x32.lef \
                         $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOOR PLAN
export DIE_AREA = 0 0 152.874 152.28
export CORE_AREA = 1.08 1.08 151.794 151.20
export MAX_ROUTING_LAYER = M6
export MACRO_KEEPOUT = 2.16
export PIN_SIDES = key_*:north res_*:south upd_*:south clk:south rst_n:south scan_*:south
export UTILIZATION_TARGET = 52

# PLACEMENT
# Spare cells take this share of the standard cells' area at global placement.
export SPARE_PERCENT = 1.5
export PLACE_DENSITY = 0.60
export SETUP_MARGIN = 50
export HOLD_MARGIN = 10
export REPAIR_UTILIZATION = 80
export SLEW_MARGIN = 10
export GRT_INCREMENTAL = 1
export SRAM_CLOCK_EARLY = 50
export SETUP_SCAN_EN_LOW = 0
