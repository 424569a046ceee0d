# Top level erft_dfe through placement
#
# Each stage starts from the database that the stage before saved, and is
# redone when the content of its own inputs changes (flow/stamp.sh keeps a
# stamp that changes only with content).

TOP_BUILD ?= $(CURDIR)/build/erft_dfe
TOP_CONFIG := $(CURDIR)/flow/erft_dfe/config.mk
TOP_RESULTS := $(TOP_BUILD)/results/asap7/erft_dfe/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/erft_dfe/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/erft_dfe/base
TOP_STAMPS := $(TOP_BUILD)/stamps

# Views of the tile, from its abstracts unless given on the command line.
# The LEF and the libraries of synthesis, floorplan and placement come from
# the placement abstract, since the tile's pins are fixed at its placement;
# the libraries and the insertion delay from the clock tree on come from the
# final abstract. scripts/compare_lef.py holds the two LEFs to the same pins
# and routing obstructions before the tree.
TILE_ABSTRACT ?= $(CURDIR)/build/erft_tile/abstract
TILE_PLACE_ABSTRACT ?= $(CURDIR)/build/erft_tile/abstract_place
TILE_LEF ?= $(TILE_PLACE_ABSTRACT)/erft_tile.lef
TILE_FINAL_LEF ?= $(TILE_ABSTRACT)/erft_tile.lef
TILE_LIB_SLOW ?= $(TILE_ABSTRACT)/erft_tile_slow.lib
TILE_LIB_FAST ?= $(TILE_ABSTRACT)/erft_tile_fast.lib
TILE_LIB_TYPICAL ?= $(TILE_ABSTRACT)/erft_tile_typical.lib
TILE_PLACE_LIB_SLOW ?= $(TILE_PLACE_ABSTRACT)/erft_tile_slow.lib
TILE_PLACE_LIB_FAST ?= $(TILE_PLACE_ABSTRACT)/erft_tile_fast.lib
TILE_PLACE_LIB_TYPICAL ?= $(TILE_PLACE_ABSTRACT)/erft_tile_typical.lib
TILE_GDS ?= $(CURDIR)/build/erft_tile/results/asap7/erft_tile/eco/6_final.gds
TOP_VERILOG ?= $(filter-out %/erft_tile.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))

# The platform sets DONT_USE_CELLS after the design's settings, so it goes on
# the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The sequential cells' Liberty files as sign-off reads their clock gates
# (flow/common/icg_libs.sh), written before any rule runs and rewritten only
# where their content changes. The flow reads them in place of the kit's only
# with TOP_ICG_VIEW=signoff, which no routed layout has been built with yet;
# by default it reads the kit's files, as release 1.0 did.
TOP_ICG_VIEW ?= kit
# The tree stage's hold repairs in shift and capture read the copies whatever
# TOP_ICG_VIEW is: with the kit's files the timer passes no clock through a
# gate whose SE is held at 1, so those sessions never saw the registers behind
# the clock gates, and sign-off then missed hold on them in both test modes
# (runs/top-route.rst, "Causes of the test-mode hold misses, read on run
# top-18", cause 2). In func, SE is 0 and the two views time alike.
TOP_TEST_HOLD_ICG_VIEW ?= signoff
TOP_ICG_LIB_DIR := $(TOP_BUILD)/lib_icg
TOP_ICG_SOURCES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib))
TOP_ICG_LIBS := $(shell flow/common/icg_libs.sh $(TOP_ICG_LIB_DIR) $(TOP_ICG_SOURCES) || echo FAILED)
ifneq ($(filter FAILED,$(TOP_ICG_LIBS)),)
$(error flow/common/icg_libs.sh failed on $(TOP_ICG_SOURCES))
endif
ifeq ($(TOP_ICG_SOURCES),)
$(error no sequential Liberty files under $(FLOW_HOME)/platforms/asap7/lib/NLDM)
endif

# The flow and own sessions with a given set of tile libraries: $(1) slow,
# $(2) fast, $(3) typical; $(4), where given, is the clock-gate view
top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
  TOP_ICG_LIB_DIR=$(if $(filter signoff,$(or $(4),$(TOP_ICG_VIEW))),$(TOP_ICG_LIB_DIR)) \
  TILE_LEF=$(TILE_LEF) TILE_LIB_SLOW=$(1) TILE_LIB_FAST=$(2) \
  TILE_GDS=$(TILE_GDS) TILE_LATENCY=$(TILE_ABSTRACT)/erft_tile_slow.latency \
  VERILOG_FILES="$(TOP_VERILOG)" DONT_USE_CELLS="$(TOP_DONT_USE)"
top_openroad = cd $(TOP_BUILD) && TOP_BUILD=$(TOP_BUILD) TOP_RESULTS=$(TOP_RESULTS) TOP_REPORTS=$(TOP_REPORTS) \
  PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TILE_LIB_TYPICAL=$(3) \
  TILE_LIB_SLOW=$(1) TILE_LIB_FAST=$(2) QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init -threads 8
TOP_ORFS = $(call top_orfs,$(TILE_LIB_SLOW),$(TILE_LIB_FAST))
TOP_ORFS_PLACE = $(call top_orfs,$(TILE_PLACE_LIB_SLOW),$(TILE_PLACE_LIB_FAST))
TOP_ORFS_TEST_HOLD = $(call top_orfs,$(TILE_LIB_SLOW),$(TILE_LIB_FAST),,$(TOP_TEST_HOLD_ICG_VIEW))
TOP_OPENROAD = $(call top_openroad,$(TILE_LIB_SLOW),$(TILE_LIB_FAST),$(TILE_LIB_TYPICAL))
TOP_OPENROAD_PLACE = $(call top_openroad,$(TILE_PLACE_LIB_SLOW),$(TILE_PLACE_LIB_FAST),$(TILE_PLACE_LIB_TYPICAL))

TOP_SCRIPTS := $(CURDIR)/flow/erft_dfe
TOP_SDC := $(wildcard $(CURDIR)/constraints/erft_dfe/*.sdc)
# The tile's timing views enter at the clock tree, where the top is first
# repaired against them, so a new tile abstract with the same pins redoes
# the top from there.
TOP_SYNTH_INPUTS := $(TOP_CONFIG) $(TOP_VERILOG) constraints/erft_dfe/func.sdc constraints/erft_dfe/flow.sdc $(TILE_LEF)
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(TILE_LEF) $(addprefix $(TOP_SCRIPTS)/,die.tcl floorplan.tcl bumps.tcl pdn.tcl) \
  $(addprefix flow/common/,scan_swap.tcl vt_swap.tcl check_flow.tcl)
TOP_PLACE_INPUTS := $(TOP_CONFIG) $(TOP_SCRIPTS)/ports.tcl $(TOP_SCRIPTS)/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl \
  flow/common/check_flow.tcl

TOP_SYNTH_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/synth $(TOP_SYNTH_INPUTS))
TOP_FLOORPLAN_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/floorplan $(TOP_FLOORPLAN_INPUTS))
TOP_PLACE_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/place $(TOP_PLACE_INPUTS))
TOP_IR_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/ir $(addprefix $(TOP_SCRIPTS)/,ir.tcl bumps.tcl) $(TILE_PLACE_LIB_TYPICAL))
TOP_CHECK_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/check $(TOP_SCRIPTS)/check.tcl)
TOP_TIMING_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/timing $(TOP_SCRIPTS)/timing.tcl $(TOP_SDC))
TOP_IMAGE_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/image $(TOP_SCRIPTS)/image.tcl)
TOP_CTS_STAMP := $(shell echo '$(TOP_TEST_HOLD_ICG_VIEW)' | flow/stamp.sh $(TOP_STAMPS)/cts /dev/stdin $(TOP_CONFIG) $(TOP_SCRIPTS)/cts_pre.tcl $(TOP_SCRIPTS)/cts_post.tcl \
  flow/common/cts_pre.tcl flow/common/clock_balance.tcl flow/common/scan_stitch.tcl $(TOP_SCRIPTS)/test_hold.tcl $(TOP_SCRIPTS)/clock_routed.tcl $(TOP_SCRIPTS)/clock_slew.tcl $(TOP_SDC) $(TILE_ABSTRACT)/erft_tile_slow.latency \
  $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_FINAL_LEF) scripts/compare_lef.py)
# The stage's settings are stamped as text, so that other edits of this file
# leave it standing.
TOP_GRT_STAMP = $(shell echo '$(TOP_GRT_SETTINGS)' | flow/stamp.sh $(TOP_STAMPS)/grt /dev/stdin $(TOP_CONFIG) \
  $(addprefix $(TOP_SCRIPTS)/,grt_pre.tcl grt_post.tcl untimed_nets.tcl clock_slew.tcl aging.tcl) \
  constraints/erft_dfe/func.sdc)
TOP_ROUTE_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/route $(TOP_CONFIG))
TOP_FINAL_STAMP := $(shell flow/stamp.sh $(TOP_STAMPS)/final $(TOP_CONFIG) $(TILE_GDS))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-ir top-clean

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_REPORTS)/3_check.rpt $(TOP_BUILD)/place.png \
  $(foreach mode,func shift capture mbist,$(TOP_REPORTS)/3_timing_$(mode).rpt)
top-ir: $(TOP_REPORTS)/ir_floorplan.rpt
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_STAMP)
	$(TOP_ORFS_PLACE) clean_synth
	$(TOP_ORFS_PLACE) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_STAMP)
	$(TOP_ORFS_PLACE) do-floorplan

# A report stays only when its check passed
$(TOP_REPORTS)/ir_floorplan.rpt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_IR_STAMP)
	$(TOP_OPENROAD_PLACE) -log $(TOP_LOGS)/2_5_ir.log $(TOP_SCRIPTS)/ir.tcl || { rm -f $@; exit 1; }

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_STAMP)
	$(TOP_ORFS_PLACE) do-place

# Checks, timing in every mode and the picture of the placed top
$(TOP_REPORTS)/3_check.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_CHECK_STAMP)
	$(TOP_OPENROAD_PLACE) -log $(TOP_LOGS)/3_6_check.log $(TOP_SCRIPTS)/check.tcl || { rm -f $@; exit 1; }

$(TOP_REPORTS)/3_timing_%.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_TIMING_STAMP)
	export TIMING_MODE=$*; $(TOP_OPENROAD_PLACE) -log $(TOP_LOGS)/3_7_timing_$*.log $(TOP_SCRIPTS)/timing.tcl \
	  || { rm -f $@; exit 1; }

$(TOP_BUILD)/place.png: $(TOP_RESULTS)/3_place.odb $(TOP_IMAGE_STAMP)
	$(TOP_OPENROAD_PLACE) -log $(TOP_LOGS)/3_8_image.log $(TOP_SCRIPTS)/image.tcl

# Clock tree, balanced against the tiles' own insertion delay, then repair
# in func, the balance again on global routes, and hold repair in shift and
# capture, a session each
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_STAMP)
	python3 scripts/compare_lef.py $(TILE_LEF) $(TILE_FINAL_LEF)
	$(TOP_ORFS) do-cts
	rm -f $(TOP_RESULTS)/4_cts_routed.odb $(TOP_RESULTS)/4_cts_shift.odb $(TOP_RESULTS)/4_cts_capture.odb
	CLOCK_ROUTED_FROM=4_cts.odb CLOCK_ROUTED_TO=4_cts_routed.odb \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPTS)/clock_routed.tcl RUN_LOG_NAME_STEM=4_1b_clock_routed
	test -f $(TOP_RESULTS)/4_cts_routed.odb || { rm -f $@; exit 1; }
	TEST_MODE=shift TEST_HOLD_FROM=4_cts_routed.odb TEST_HOLD_TO=4_cts_shift.odb \
	  $(TOP_ORFS_TEST_HOLD) run RUN_SCRIPT=$(TOP_SCRIPTS)/test_hold.tcl RUN_LOG_NAME_STEM=4_2_hold_shift
	test -f $(TOP_RESULTS)/4_cts_shift.odb || { rm -f $@; exit 1; }
	TEST_MODE=capture TEST_HOLD_FROM=4_cts_shift.odb TEST_HOLD_TO=4_cts_capture.odb \
	  $(TOP_ORFS_TEST_HOLD) run RUN_SCRIPT=$(TOP_SCRIPTS)/test_hold.tcl RUN_LOG_NAME_STEM=4_3_hold_capture
	test -f $(TOP_RESULTS)/4_cts_capture.odb || { rm -f $@; exit 1; }
	mv $(TOP_RESULTS)/4_cts_capture.odb $@

# Global routing, repair and antennas
# Run top-3 left about 800 gcells over capacity by one or two tracks after
# 90 extra iterations, all in the column at x = 80 to 120 um where the west
# pins and the capture data pass the eye monitor's SRAMs on M6 alone. The
# router now stops after 10 and keeps that overflow, and detailed routing,
# which has the exact tracks, resolves it or leaves markers that sign-off's
# routing and DRC checks report.
#
# The stage's repair_design keeps a slew margin of 20%: on run top-10's
# routed layout sign-off read 37 pins at SS between 320 and 406 ps (limit
# 320) that the repair on global routes had left under the limit. After the
# stage, the long nets that the timer does not reach get buffers
# (flow/erft_dfe/grt_post.tcl).
TOP_UNTIMED_SETTINGS := UNTIMED_CHAIN_STEP=80 UNTIMED_SLEW_SHARE=0.8 UNTIMED_BUFFER=BUFx4f_ASAP7_75t_R
#
# The stage's repairs, and the func ECO's, read the parked clock branches
# aged by TOP_CLOCK_AGING of their cells' delay, as scripts/clock_aging.py
# times them (flow/erft_dfe/aging.tcl).
TOP_CLOCK_AGING := 0.10
TOP_GRT_SETTINGS := GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose" \
  SLEW_MARGIN=20 POST_GLOBAL_ROUTE_TCL=$(TOP_SCRIPTS)/grt_post.tcl $(TOP_UNTIMED_SETTINGS) TOP_CLOCK_AGING=$(TOP_CLOCK_AGING)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_STAMP)
	$(TOP_ORFS) do-grt $(TOP_GRT_SETTINGS)

# Detailed routing and filler cells
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_STAMP)
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction, netlist and the GDS with the tiles' own
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL_STAMP)
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_final.gds ;

# Timing ECO on the routed database, finished and streamed out as the eco
# variant. The flow's run target pipes its log through tee, so each rule
# checks for the database itself.
#
# Sessions, each a target of its own. func comes first, in two rounds:
# run top-17's single round met setup on its own estimate (+0.7 ps at SS)
# and read -35.0 ps on the extraction of its route, the figure that sign-off
# then gave, on a slew buffer whose new wire it had not seen. Then, where
# TOP_ECO_PORT_CLOCK is 1, the output registers' clock
# (flow/erft_dfe/port_clock.tcl, one func round), since sign-off's
# port-register skew read 89.4 ps against 47.1 on top-17; it is off (below).
# Then capture and shift, a session each: the flow's constraints time func
# alone, so after the tree's test-mode repairs on global routes nothing read
# the test modes on the routed layout, and run top-17's sign-off missed hold
# there by up to 80.5 ps at SS (scan links and scan-in ports, on SI pins,
# which capture times too) and 44.8 ps at FF. The test modes come last
# because the func sessions change their paths: the slew repair halved
# u_axi_regs.step_h[0]'s clock-to-output at FF (68.7 to 34.9 ps), which took
# capture hold into u_adapt.step_h_core[0] from -16.4 ps before top-17's ECO
# to -44.8 ps after it. Their delay cells cost func little: on top-17's final
# top the capture misses' endpoints had at least 273 ps of func setup at SS.
# Their margin, 20 ps, covers the aged clock: the aging check on that top
# read hold on two SI pins 17.3 and 12.4 ps worse aged than fresh.
TOP_ECO_RESULTS := $(TOP_BUILD)/results/asap7/erft_dfe/eco
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_TEST_HOLD_MARGIN ?= 20
TOP_ECO_ROUNDS ?= 2
TOP_ECO_STAMP := $(shell echo "$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_ROUNDS) $(ECO_RESTARTS) $(TOP_UNTIMED_SETTINGS) $(TOP_CLOCK_AGING)" | \
  flow/stamp.sh $(TOP_STAMPS)/eco /dev/stdin flow/common/eco.tcl flow/eco_run.sh constraints/erft_dfe/func.sdc \
  $(addprefix $(TOP_SCRIPTS)/,eco.tcl untimed_nets.tcl eco_aging.tcl aging.tcl))
TOP_ECO_TEST_STAMP := $(shell echo "$(TOP_ECO_TEST_HOLD_MARGIN)" | flow/stamp.sh $(TOP_STAMPS)/eco_test /dev/stdin \
  flow/common/eco.tcl flow/eco_run.sh $(TOP_SCRIPTS)/eco.tcl constraints/erft_dfe/shift.sdc constraints/erft_dfe/capture.sdc)
# The port registers' clock (flow/erft_dfe/port_clock.tcl): the output
# registers of core_clk, the specification's 5% of the period from their mean
# less a guard of 15 ps, and 10 ps of setup kept at each register whose leaf
# loses a delay cell.
TOP_PORT_CLOCK_SETTINGS := ECO_PORT_BALANCE="fec_symbol* fec_valid" ECO_PORT_SKEW_LIMIT=47.06 ECO_PORT_SKEW_GUARD=15 \
  ECO_PORT_SETUP_MARGIN=10
TOP_ECO_CLOCK_STAMP := $(shell echo '$(TOP_ECO_HOLD_MARGIN) $(TOP_PORT_CLOCK_SETTINGS)' | flow/stamp.sh $(TOP_STAMPS)/eco_clock /dev/stdin \
  flow/common/eco.tcl flow/eco_run.sh $(addprefix $(TOP_SCRIPTS)/,eco.tcl eco_clock.tcl port_clock.tcl untimed_nets.tcl))
TOP_ECO = ECO_RESULTS=$(TOP_ECO_RESULTS) $(TOP_ORFS) $(TOP_UNTIMED_SETTINGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco.tcl

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/5_route_func.odb: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_STAMP)
	rm -f $@
	flow/eco_run.sh $(TOP_ECO_RESULTS) 5_4_eco $(ECO_RESTARTS) \
	  env ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_DESIGN=1 ECO_SETUP=1 ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_TO=5_route_func \
	  ECO_LOAD_TCL=$(TOP_SCRIPTS)/eco_aging.tcl TOP_CLOCK_AGING=$(TOP_CLOCK_AGING) $(TOP_ECO)
	test -f $@

$(TOP_ECO_RESULTS)/5_route_clock.odb: $(TOP_ECO_RESULTS)/5_route_func.odb $(TOP_ECO_CLOCK_STAMP)
	rm -f $@
	flow/eco_run.sh $(TOP_ECO_RESULTS) 5_5_eco_clock $(ECO_RESTARTS) \
	  env ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_DESIGN=0 ECO_SETUP=1 ECO_ROUNDS=1 ECO_FROM=$< \
	  ECO_SDC=$(TOP_ECO_RESULTS)/5_route_func.sdc ECO_TO=5_route_clock $(TOP_PORT_CLOCK_SETTINGS) \
	  ECO_RESULTS=$(TOP_ECO_RESULTS) $(TOP_ORFS) $(TOP_UNTIMED_SETTINGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_clock.tcl
	test -f $@

# The AXI registers' clock in the test modes (flow/erft_dfe/test_clock.tcl,
# one func round): delay cells ahead of the AXI clock mux's test input and
# ahead of the TDR's done synchronizer. The counts are those of the timing
# session on run top-18's final top that the script's header tabulates.
TOP_TEST_CLOCK_SETTINGS := ECO_TEST_CLOCK_CELLS=6 ECO_TEST_SYNC_CELLS=2
TOP_ECO_TEST_CLOCK_STAMP := $(shell echo '$(TOP_ECO_HOLD_MARGIN) $(TOP_TEST_CLOCK_SETTINGS)' | \
  flow/stamp.sh $(TOP_STAMPS)/eco_test_clock /dev/stdin \
  flow/common/eco.tcl flow/eco_run.sh $(addprefix $(TOP_SCRIPTS)/,eco.tcl eco_test_clock.tcl test_clock.tcl untimed_nets.tcl))

$(TOP_ECO_RESULTS)/5_route_test_clock.odb: $(TOP_ECO_RESULTS)/5_route_func.odb $(TOP_ECO_TEST_CLOCK_STAMP)
	rm -f $@
	flow/eco_run.sh $(TOP_ECO_RESULTS) 5_5_eco_test_clock $(ECO_RESTARTS) \
	  env ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_DESIGN=0 ECO_SETUP=0 ECO_ROUNDS=1 ECO_FROM=$< \
	  ECO_SDC=$(TOP_ECO_RESULTS)/5_route_func.sdc ECO_TO=5_route_test_clock $(TOP_TEST_CLOCK_SETTINGS) \
	  ECO_RESULTS=$(TOP_ECO_RESULTS) $(TOP_ORFS) $(TOP_UNTIMED_SETTINGS) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_test_clock.tcl
	test -f $@

# The port registers' balance is left out unless TOP_ECO_PORT_CLOCK=1, and
# capture then starts from the func session. In run top-18 the session's
# route did not converge twice, with 68 and then 109 markers left after
# every pass, most of them on stat_h2[116], a net from tile 7's pins
# (runs/eco.rst).
TOP_ECO_PORT_CLOCK ?= 0
TOP_ECO_BEFORE_TEST := $(TOP_ECO_RESULTS)/$(if $(filter 1,$(TOP_ECO_PORT_CLOCK)),5_route_clock,5_route_func).odb

$(TOP_ECO_RESULTS)/5_route_capture.odb: $(TOP_ECO_BEFORE_TEST) $(TOP_ECO_TEST_STAMP)
	rm -f $@
	flow/eco_run.sh $(TOP_ECO_RESULTS) 5_6_eco_capture $(ECO_RESTARTS) \
	  env ECO_HOLD_MARGIN=$(TOP_ECO_TEST_HOLD_MARGIN) ECO_DESIGN=0 ECO_SETUP=0 ECO_FROM=$< \
	  ECO_SDC=$(CURDIR)/constraints/erft_dfe/capture.sdc ECO_TO=5_route_capture \
	  $(TOP_ECO)
	test -f $@

# The test-mode sessions are left out unless TOP_ECO_TEST=1, and the func
# session's database is then the eco variant's. In run top-18 both test
# sessions that started from the func session's database stopped: the
# router found no access point at u_word_prefix.prefix_map[57] SE, the ECO
# then routed that pin's whole net again (net15483), and 128 markers stayed
# after every pass, as in the port clock session's two tries from the same
# database. From the flow's routed database the same capture session had
# converged with no restart (runs/eco.rst).
TOP_ECO_TEST ?= 0
# The AXI registers' test-mode clock session is left out unless
# TOP_ECO_TEST_CLOCK=1: it has not yet run through `make signoff`.
TOP_ECO_TEST_CLOCK ?= 0
ifeq ($(TOP_ECO_TEST),1)
# The last session writes the eco variant's routed database, with the flow's
# constraints, which the finishing stages read.
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/5_route_capture.odb $(TOP_ECO_TEST_STAMP)
	rm -f $@ $(TOP_ECO_RESULTS)/5_route_shift.odb
	flow/eco_run.sh $(TOP_ECO_RESULTS) 5_7_eco_shift $(ECO_RESTARTS) \
	  env ECO_HOLD_MARGIN=$(TOP_ECO_TEST_HOLD_MARGIN) ECO_DESIGN=0 ECO_SETUP=0 ECO_FROM=$< \
	  ECO_SDC=$(CURDIR)/constraints/erft_dfe/shift.sdc ECO_TO=5_route_shift \
	  $(TOP_ECO)
	test -f $(TOP_ECO_RESULTS)/5_route_shift.odb
	mv $(TOP_ECO_RESULTS)/5_route_shift.odb $@
	cp $(TOP_ECO_RESULTS)/5_route_func.sdc $(TOP_ECO_RESULTS)/5_route.sdc
else ifeq ($(TOP_ECO_TEST_CLOCK),1)
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/5_route_test_clock.odb
	cp $(TOP_ECO_RESULTS)/5_route_func.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $< $@
else
$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/5_route_func.odb
	cp $(TOP_ECO_RESULTS)/5_route_func.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $< $@
endif

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_FINAL_STAMP)
	$(TOP_ORFS) FLOW_VARIANT=eco do-finish
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_STAMPS)
