# Erft-DFE top level, OpenROAD-flow-scripts settings by stage

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/erft_dfe

export DESIGN_NAME = erft_dfe
export DESIGN_NICKNAME = erft_dfe
export PLATFORM = asap7
export NUM_CORES = 8

# Views of the hardened tile and the kit's SRAMs
TILE_LEF ?= $(PROJECT_ROOT)/build/erft_tile/abstract/erft_tile.lef
TILE_LIB_SLOW ?= $(PROJECT_ROOT)/build/erft_tile/abstract/erft_tile_slow.lib
TILE_LIB_FAST ?= $(PROJECT_ROOT)/build/erft_tile/abstract/erft_tile_fast.lib
SRAM_NAMES = fakeram_256x128 fakeram_256x64
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW) $(SRAM_LIBS)

# Synthesis at the slow corner
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The flow copies its SDC into the results, so flow.sdc finds func.sdc by
# TOP_SDC_DIR, and synthesis gets the core period here since flow.sdc has
# no clock of its own.
export SDC_FILE = $(PROJECT_ROOT)/constraints/erft_dfe/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export TOP_SDC_DIR = $(PROJECT_ROOT)/constraints/erft_dfe
export ABC_CLOCK_PERIOD_IN_PS = 941.18
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Timing repair at both corners
# With TOP_ICG_LIB_DIR set (TOP_ICG_VIEW=signoff in flow/top.mk), the
# sequential cells' files are read as sign-off reads their clock gates, whose
# ICG cells pass the clock where SE is held at 1, as in shift and capture.
# With the kit's files the test-mode repairs leave every register behind a
# gate untimed (runs/top-route.rst, "Causes of the test-mode hold misses,
# read on run top-18").
erft_icg_libs = $(foreach lib,$(1),$(if $(and $(TOP_ICG_LIB_DIR),$(findstring _SEQ_,$(notdir $(lib)))),$(TOP_ICG_LIB_DIR)/$(notdir $(lib)),$(lib)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call erft_icg_libs,$(WC_NLDM_LIB_FILES)) $(TILE_LIB_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES = $(call erft_icg_libs,$(BC_NLDM_LIB_FILES)) $(TILE_LIB_FAST) $(SRAM_LIBS)
export HOLD_SLACK_MARGIN = 20
# Setup keeps 30 ps at the repairs after the tree and at global routing, and
# hold repair may not take it: run top-6 read -141.5 ps at sign-off on eye
# monitor SRAM address paths that hold buffers had lengthened.
export SETUP_SLACK_MARGIN = 30
export SKIP_REPORT_METRICS = 1

# Floorplan, macros and pins
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_flow.tcl
export GRID_M8_WIDTH ?= 2.0
export GRID_M9_WIDTH ?= 2.0
export GRID_M9_STRAPS ?= 3
export GRID_M9_GAP ?= 1.0

# Placement
export PLACE_DENSITY = 0.55
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/ports.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/check_flow.tcl

# Clock tree
# The SRAMs' clock pins come off the tree builder's macro tree and join the
# register tree afterwards. Timing is repaired in POST_CTS_TCL after the
# branches are balanced against the tiles' own insertion delay.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The builder's own latency balancing is off: with the tiles off the tree
# it would delay the empty group muxes to match the top's tree, and the
# balancing in POST_CTS_TCL does that job against the tiles' real latency.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -delay_buffer_derate 0 \
  -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L"
TILE_LATENCY ?= $(PROJECT_ROOT)/build/erft_tile/abstract/erft_tile_slow.latency
export TILE_LATENCY
# The flow clears MACRO_PLACE_HALO before the clock tree stage
export SRAM_HALO = $(word 1,$(MACRO_PLACE_HALO))
# Register clock-pin slew on global routes at the slow corner, in ps, over
# which a register gets a leaf buffer of its own (flow/erft_dfe/clock_slew.tcl;
# sign-off's limit is 60 ps at the typical corner)
export TOP_CLOCK_PIN_SLEW = 55

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# Finishing
# The flow's own drop analysis is left out: the grid is judged from the bumps
# by sign-off and by the project's IR scripts.
TILE_GDS ?= $(PROJECT_ROOT)/build/erft_tile/results/asap7/erft_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export QT_QPA_PLATFORM = offscreen
