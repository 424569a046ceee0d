# Hand-off views of the macro, from the final databases of both levels

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work

# The macro, from the eco variant when the top has one
HANDOFF_DESIGN ?= erft_dfe
HANDOFF_VARIANT ?= $(if $(wildcard $(TOP_BUILD)/results/asap7/erft_dfe/eco/6_final.odb),eco,base)
HANDOFF_RESULTS ?= $(TOP_BUILD)/results/asap7/erft_dfe/$(HANDOFF_VARIANT)
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints/$(HANDOFF_DESIGN)
HANDOFF_MODES ?= func shift capture mbist
HANDOFF_CORNERS = slow typical fast

# Timing views of the blocks inside, CORNER standing for the corner's name.
# The kit's SRAMs have a typical view only.
HANDOFF_SRAMS = fakeram_256x128 fakeram_256x64
HANDOFF_MACRO_LIBS ?= $(TILE_ABSTRACT)/erft_tile_CORNER.lib \
  $(foreach sram,$(HANDOFF_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# The tile, for reference; empty leaves its views out
HANDOFF_TILE ?= erft_tile
HANDOFF_TILE_RESULTS ?= $(TILE_ECO_RESULTS)
handoff_tile = $(filter-out $(HANDOFF_DESIGN),$(HANDOFF_TILE))

# Inputs of each level
handoff_results_$(HANDOFF_DESIGN) := $(HANDOFF_RESULTS)
handoff_inputs_$(HANDOFF_DESIGN) := $(addprefix $(HANDOFF_RESULTS)/6_final.,odb v spef gds) \
  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_MACRO_LIBS)))
ifneq ($(handoff_tile),)
handoff_results_$(handoff_tile) := $(HANDOFF_TILE_RESULTS)
handoff_inputs_$(handoff_tile) := $(addprefix $(HANDOFF_TILE_RESULTS)/6_final.,odb v spef)
endif

HANDOFF_CHAINS = $(HANDOFF_DIR)/scan/$(if $(filter erft_dfe,$(HANDOFF_DESIGN)),erft_dfe_macro_chains.json,$(HANDOFF_DESIGN)_chains.json)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN).,gds lef v spef) $(HANDOFF_LIBS) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc) $(HANDOFF_CHAINS) \
  $(if $(handoff_tile),$(addprefix $(HANDOFF_DIR)/$(handoff_tile).,lef v spef))

# One thread a session, so that the three corners can run side by side
HANDOFF_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HANDOFF_WORK=$(HANDOFF_WORK) \
  openroad -exit -no_init -threads 1

.PHONY: handoff handoff-clean
handoff: $(HANDOFF_VIEWS)

# Input check and stamps
# The databases are checked here and never built. top.mk and tile.mk have
# rules for them that would start a level's flow again once its stamps
# change, so the views depend on a stamp of the content of each level's
# inputs instead. Both are done only when a hand-off view is asked for.
handoff_levels = $(HANDOFF_DESIGN) $(handoff_tile)
handoff_inputs = $(foreach level,$(handoff_levels),$(handoff_inputs_$(level)))
ifneq ($(filter handoff $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
handoff_missing := $(filter-out $(wildcard $(handoff_inputs)),$(handoff_inputs))
ifneq ($(handoff_missing),)
$(error Hand-off inputs missing: $(handoff_missing))
endif
handoff_stamps := $(foreach level,$(handoff_levels), \
  $(shell flow/stamp.sh $(HANDOFF_WORK)/$(level).inputs $(handoff_inputs_$(level))))
endif

# GDS, checked for the tiles merged in before it is copied
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(HANDOFF_WORK)/$(HANDOFF_DESIGN).inputs flow/handoff/check_gds.py
	klayout -b -r flow/handoff/check_gds.py -rd gds=$(HANDOFF_RESULTS)/6_final.gds -rd design=$(HANDOFF_DESIGN) \
	  -rd blocks="$(handoff_tile)"
	cp $(HANDOFF_RESULTS)/6_final.gds $@

# Netlists and SPEF
# The kit has one extraction rule file (rcx_patterns.rules), for a single
# corner, so each level has one SPEF and it serves all three corners.
$(HANDOFF_DIR)/%.v: $(HANDOFF_WORK)/%.inputs
	cp $(handoff_results_$*)/6_final.v $@

$(HANDOFF_DIR)/%.spef: $(HANDOFF_WORK)/%.inputs
	cp $(handoff_results_$*)/6_final.spef $@

# LEF
$(HANDOFF_DIR)/%.lef: $(HANDOFF_WORK)/%.inputs flow/handoff/lef.tcl
	HANDOFF_ODB=$(handoff_results_$*)/6_final.odb HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$*_lef.log flow/handoff/lef.tcl || { rm -f $@; exit 1; }
	test -s $@

# Timing model, one session a corner, from the func mode without drivers
$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc: $(HANDOFF_CONSTRAINTS)/func.sdc flow/handoff/model_sdc.py
	python3 flow/handoff/model_sdc.py $< $@

$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_WORK)/$(HANDOFF_DESIGN).inputs \
  $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc flow/handoff/timing_model.tcl
	HANDOFF_CORNER=$* HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_MACRO_LIBS="$(subst CORNER,$*,$(HANDOFF_MACRO_LIBS))" \
	  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(HANDOFF_DESIGN)_model.sdc HANDOFF_OUT=$@ \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(HANDOFF_DESIGN)_$*.log flow/handoff/timing_model.tcl || { rm -f $@; exit 1; }
	test -s $@

# Constraints of every mode
# mbist.sdc sources func.sdc from its own folder, so the names are kept.
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Scan chains and stagger groups, traced on the netlists handed off
$(HANDOFF_CHAINS): $(HANDOFF_DIR)/$(HANDOFF_DESIGN).v $(if $(handoff_tile),$(HANDOFF_DIR)/$(handoff_tile).v) scripts/scan_chains.py
	(cd $(HANDOFF_DIR) && python3 $(CURDIR)/scripts/scan_chains.py $(HANDOFF_DESIGN) $(HANDOFF_DESIGN).v \
	  $(if $(handoff_tile),--tile $(handoff_tile).v) --out scan) || { rm -f $@; exit 1; }
	test -s $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)
