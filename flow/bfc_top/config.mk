export DESIGN_NAME = bfc_top
export DESIGN_NICKNAME = bfc_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/abstracts

# SOURCES
# The partitions are read as hardened macros only. Their RTL stays out of this list. B1 points
# RTL_DIR at its patched copy of the RTL.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
PACKAGE_FILE ?= $(RTL_DIR)/bfc_pkg.sv
export VERILOG_FILES = $(PACKAGE_FILE) \
                       $(RTL_DIR)/bfc_clock_gate.sv \
                       $(RTL_DIR)/bfc_sync.sv \
                       $(RTL_DIR)/bfc_reset_sync.sv \
                       $(RTL_DIR)/bfc_spine_tap.sv \
                       $(RTL_DIR)/bfc_epoch_ctrl.sv \
                       $(RTL_DIR)/bfc_counters.sv \
                       $(RTL_DIR)/bfc_cmd_crossing.sv \
                       $(RTL_DIR)/bfc_rsp_crossing.sv \
                       $(RTL_DIR)/bfc_core_dispatch.sv \
                       $(RTL_DIR)/bfc_ring_node.sv \
                       $(RTL_DIR)/bfc_top.sv
TOP_SDC ?= $(PROJECT_ROOT)/constraints/bfc_top.sdc
export SDC_FILE = $(TOP_SDC)
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# FSM extraction is off. It treats the unused state codes as free, which drops the recovery to
# idle that the RTL's default branch gives and makes the netlist differ from the RTL there.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 925.9

# PARTITIONS
# The slow views serve synthesis and setup repair. The fast views are for hold, and the stages read
# them from FAST_ADDITIONAL_LIBS where they support it.
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/bfc_pipe/bfc_pipe.lef \
                         $(ABSTRACT_DIR)/bfc_rebuild/bfc_rebuild.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/bfc_pipe/bfc_pipe_slow.lib \
                         $(ABSTRACT_DIR)/bfc_rebuild/bfc_rebuild_slow.lib
export FAST_ADDITIONAL_LIBS = $(ABSTRACT_DIR)/bfc_pipe/bfc_pipe_fast.lib \
                              $(ABSTRACT_DIR)/bfc_rebuild/bfc_rebuild_fast.lib

# FLOOR PLAN
# The outline is not set here. outline.tcl derives it from the partitions' LEF sizes and these
# margins, and hands DIE_AREA and CORE_AREA to the floorplan stage.
export EDGE_MARGIN = 1.08
# The ring column holds the ring node, both crossings and the epoch controller, with about 3,400 cells
# and the command, response and status nets to the engine's west pins. At 8.64 um (top04) its tracks
# ran short, the global router sent ring_clk nets on detours of about 120 fF, and hold at the ring
# node read -1.35 ns. It is twice that now. The column is not a channel between partitions.
export RING_COLUMN_WIDTH = 17.28
export SOUTH_STRIP = 9.72
export NORTH_BAND = 2.16
export MACRO_KEEPOUT = 1.08
export PIN_SIDES = key*:north res*:south clk:south rst_n:south ring_*:west rst_ring_n:west scan_*:west
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
# Slack moved by up to 20 ps between the global-route repair and the detailed route's own global
# route (top07, top08), so the top repairs with that much in hand.
export SETUP_MARGIN = 30
# At 20 ps one scan-input path read -0.04 ps of hold in sign-off (top12).
export HOLD_MARGIN = 30
# The partitions cover about nine tenths of the core, so repair is not capped by utilization. Setup
# repair holds scan_en low, since its paths into the partitions only need the shift period.
export REPAIR_UTILIZATION = 100
# At a 10% margin four pins of the spine read 0.339 ns in sign-off's extraction against 0.32 (top10),
# and at 20% six pins in the ring column and the strip read up to 0.350 ns (top12).
export SLEW_MARGIN = 30
export GRT_INCREMENTAL = 0
export SRAM_CLOCK_EARLY = 0
export SETUP_SCAN_EN_LOW = 1
# The timing ECO after the detailed route repairs on the extracted layout with these margins (ps).
# Hold on the partitions' views read 11.3 ps better than flat timing on the key inputs of pipe 3
# (top19: +9.8 ps in sign-off, -1.5 ps flat at FF), so the ECO keeps 20 ps of hold in hand.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 20
# Each key ready port comes from its pipe's reset register through an AND gate, so the ECO's search
# for port registers passes logic gates here.
export ECO_PORT_LOGIC = 1
