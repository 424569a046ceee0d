# erft_tile through OpenROAD-flow-scripts: synthesis, floorplan, placement
# and the abstract for the top level

include flow/erft_tile/sources.mk

TILE_BUILD = $(CURDIR)/build/erft_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/erft_tile/base
TILE_REPORTS = $(TILE_BUILD)/reports/asap7/erft_tile/base
TILE_ABSTRACT = $(TILE_BUILD)/abstract
TILE_STAMPS = $(TILE_BUILD)/stamps

# DFFHQx4 has no scan twin, so synthesis must not map flops to it. The
# platform sets DONT_USE_CELLS after the design's config, so the whole list
# goes on make's command line.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/erft_tile/config.mk \
  WORK_HOME=$(TILE_BUILD) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

# Stage inputs by content
# stamp.sh rewrites a stamp only when the content of its inputs changes, so
# a stage is redone after an edit and not after a checkout or a touch.
tile_stamp = $(shell echo "$(TILE_DONT_USE)" | flow/stamp.sh $(TILE_STAMPS)/$(1) /dev/stdin $(2))

TILE_SYNTH_STAMP := $(call tile_stamp,synth, \
  $(TILE_SOURCES) flow/erft_tile/sources.mk flow/erft_tile/config.mk \
  constraints/erft_tile/flow.sdc)
TILE_FLOORPLAN_STAMP := $(call tile_stamp,floorplan, \
  flow/erft_tile/config.mk flow/erft_tile/floorplan.tcl flow/erft_tile/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/check_flow.tcl)
TILE_PLACE_STAMP := $(call tile_stamp,place, \
  flow/erft_tile/config.mk flow/erft_tile/pins.tcl flow/erft_tile/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
  flow/common/check_flow.tcl)
TILE_TIMING_STAMP := $(call tile_stamp,timing, \
  flow/erft_tile/report_place.tcl constraints/erft_tile/func.sdc)
TILE_CTS_STAMP := $(call tile_stamp,cts, \
  flow/erft_tile/config.mk flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/common/clock_balance.tcl flow/common/scan_stitch.tcl \
  constraints/erft_tile/flow.sdc)
TILE_GRT_STAMP := $(call tile_stamp,grt,flow/erft_tile/config.mk)
TILE_ROUTE_STAMP := $(call tile_stamp,route,flow/erft_tile/config.mk)
TILE_FINAL_STAMP := $(call tile_stamp,final,flow/erft_tile/config.mk)

# Two abstracts. The final one (abstract/) comes from the eco variant's final
# layout and gives the top its timing from the clock tree on. The placement
# one (abstract_place/, ideal clocks) is written as soon as the tile is
# placed: its pins are fixed there and its LEF covers M1 to M6 already, so
# the top's synthesis, floorplan and placement run on it beside the tile's
# routing (flow/signoff.mk), and scripts/compare_lef.py holds the two LEFs
# to the same pins and routing obstructions before the top's clock tree.
TILE_PLACE_ABSTRACT = $(TILE_BUILD)/abstract_place
tile_abstract_stamp = $(shell echo "$(1) $(2)" | flow/stamp.sh $(TILE_STAMPS)/$(3) \
  /dev/stdin flow/erft_tile/abstract.tcl constraints/erft_tile/abstract.sdc)
TILE_ECO_RESULTS = $(TILE_BUILD)/results/asap7/erft_tile/eco
TILE_ECO_STAMP := $(call tile_stamp,eco,flow/erft_tile/config.mk flow/common/eco.tcl flow/eco_run.sh)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-place-abstract tile-clean

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_REPORTS)/3_timing.rpt
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-abstract: $(TILE_ABSTRACT)/erft_tile.lef \
  $(foreach corner,slow typical fast,$(TILE_ABSTRACT)/erft_tile_$(corner).lib $(TILE_ABSTRACT)/erft_tile_$(corner).latency)
tile-place-abstract: $(TILE_PLACE_ABSTRACT)/erft_tile.lef \
  $(foreach corner,slow typical fast,$(TILE_PLACE_ABSTRACT)/erft_tile_$(corner).lib)

# Synthesis
$(TILE_RESULTS)/1_synth.odb: $(TILE_SYNTH_STAMP)
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, scan swap and power grid
$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_STAMP)
	$(TILE_ORFS) do-floorplan

# Global and detailed placement
$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_STAMP)
	$(TILE_ORFS) do-place

# Placed timing in the func mode at the slow corner
$(TILE_REPORTS)/3_timing.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_TIMING_STAMP)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/erft_tile/report_place.tcl RUN_LOG_NAME_STEM=3_timing

# Clock tree, with timing repair against the built tree
$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_CTS_STAMP)
	$(TILE_ORFS) do-cts

# Global routing, repair and antennas
$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_GRT_STAMP)
	$(TILE_ORFS) do-grt

# Detailed routing and filler cells
$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_ROUTE_STAMP)
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction, netlist and GDS
$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb $(TILE_FINAL_STAMP)
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds

# Slew and hold ECO on the routed tile, finished and streamed out as the eco
# variant. Run tile-6 left a scan-enable branch of 85 SE pins at 386 ps of
# slew against 320, which the flow's repair had estimated below the limit.
# The flow's run target pipes its log through tee, so the rule checks for the
# database itself. The hold margin of 6 ps is the largest difference by which
# flat timing across the levels reads hold inside a tile worse than the tile
# alone; the routed database's own parasitics leave no other difference.
.PHONY: tile-eco
tile-eco: $(TILE_ECO_RESULTS)/6_final.gds

$(TILE_ECO_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_route.odb $(TILE_ECO_STAMP)
	rm -f $@
	flow/eco_run.sh $(TILE_ECO_RESULTS) 5_4_eco $(ECO_RESTARTS) \
	  env ECO_RESULTS=$(TILE_ECO_RESULTS) ECO_HOLD_MARGIN=6 ECO_DESIGN=1 ECO_SETUP=0 \
	  $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl
	test -f $@

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/5_route.odb $(TILE_FINAL_STAMP)
	$(TILE_ORFS) FLOW_VARIANT=eco do-finish
	$(TILE_ORFS) FLOW_VARIANT=eco do-gds

$(TILE_ECO_RESULTS)/6_final.odb: $(TILE_ECO_RESULTS)/6_final.gds ;

# Abstracts, one session a corner: $(1) folder, $(2) database, $(3) variant,
# $(4) stamp and log name
define tile_abstract_rules
$(1)/erft_tile_%.lib: $(TILE_BUILD)/results/asap7/erft_tile/$(3)/$(2).odb $(call tile_abstract_stamp,$(2),$(3),$(4))
	mkdir -p $(1)
	ABSTRACT_CORNER=$$* ABSTRACT_DIR=$(1) ABSTRACT_FROM=$(2) \
	  $$(TILE_ORFS) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/erft_tile/abstract.tcl \
	  RUN_LOG_NAME_STEM=$(4)_$$*

$(1)/erft_tile.lef: $(1)/erft_tile_slow.lib ;
$(1)/erft_tile_%.latency: $(1)/erft_tile_%.lib ;
endef
$(eval $(call tile_abstract_rules,$(TILE_ABSTRACT),6_final,eco,abstract))
$(eval $(call tile_abstract_rules,$(TILE_PLACE_ABSTRACT),3_place,base,abstract_place))

tile-clean:
	rm -rf $(TILE_BUILD)

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/6_final.gds ;
