# erft_tile in OpenROAD-flow-scripts, asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
include $(TILE_FLOW)/sources.mk

export DESIGN_NAME = erft_tile
export DESIGN_NICKNAME = erft_tile
export PLATFORM = asap7

# Fixed thread count, so that runs repeat exactly
export NUM_CORES = 8

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_SOURCES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/erft_tile/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Corners
# Synthesis maps at the slow corner. Placement and the later stages time
# both corners. DONT_USE_CELLS is given on make's command line by
# flow/tile.mk, because the platform overwrites any value set here.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
# LVT comes first, so that flops and clock buffers are LVT. The stock
# adder map (FAx1, HAxp5) and synthesis' own ABC pass are left out,
# because both gave slow logic at this size. ABC's speed script gave a
# smaller tile than its area script (4,481 against 5,634 um2 of cells on
# the first RTL). netlist.tcl moves ABC's SLVT cells to LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# The die below is the plan's estimate. The floorplan hook replaces it with
# one sized from the cell area after the scan swap, so that the routed tile
# lands at the specification's 52% +- 1. From the floorplan to the routed
# tile, the cells grew by 8.6% in a trial of the tree and hold repair below
# on run tile-6's placement (3,983.3 um2 to 4,313.4 um2 after the tree, and
# run tile-6 added 10.4 um2 more at global routing).
export DIE_AREA = 0 0 62.1 93.15
export CORE_AREA = 1.08 1.08 61.02 92.07
export TILE_ROUTED_UTILIZATION = 52
export TILE_AREA_GROWTH = 1.086
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/netlist.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/common/check_flow.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/place.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# Clock tree
# Timing is repaired in POST_CTS_TCL, after the SDC has been read again
# against the built tree, and the scan chains are first put in runs of one
# clock leaf (flow/common/scan_stitch.tcl). The hold margin covers the
# difference between the repair's estimate and the routed tile on the
# endpoints that the repair brought to its margin (run tile-6, 748 scan
# links: at most 3.2 ps worse routed, median 1.4 ps better) and the 4 to
# 6 ps by which flat timing across the levels reads hold inside a tile worse
# than the tile alone. In a trial on run tile-6's placement, the chain order
# took the hold buffers from 5,500 to 4,232 at the old 20 ps margin, and the
# order with this margin to 1,125.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SCAN_REORDER_CHAINS = 10

# Routing and finishing
export QT_QPA_PLATFORM = offscreen
