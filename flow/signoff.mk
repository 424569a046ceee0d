# Whole sign-off: both levels from their sources to GDS, ECOs included, one
# whole sign-off run a level (not in parts), the project's own checks on the
# final netlists, and the hand-off views. Each verdict is printed at the end.
# The target fails unless the tile is signed off, the top is signed off or
# open on 'tool:' rows alone, and the checks and the views pass.

SIGNOFF_OUT := $(CURDIR)/build/signoff

# With TOP_SIGNOFF_ECO=0 the top is signed off as the flow routed it,
# without its ECO
TOP_SIGNOFF_ECO ?= 1
TOP_SIGNOFF_TARGET := $(if $(filter 1,$(TOP_SIGNOFF_ECO)),top-eco,top-final)
TOP_FINAL_LAYOUT := build/erft_dfe/results/asap7/erft_dfe/$(if $(filter 1,$(TOP_SIGNOFF_ECO)),eco,base)

# Thread counts are fixed, since the router's result depends on them. The
# tile is placed and its placement abstract written first. Then the tile's
# routing, ECO, final abstract and sign-off run go on beside the top's
# synthesis, floorplan and placement, which need only the tile's pins; the
# top's clock tree waits for the tile's final abstract. The top's sign-off
# run shares the machine with the project's checks and the hand-off views,
# which read only the final databases.
SIGNOFF_TILE_CORES := 14
SIGNOFF_PLACE_CORES := 8
SIGNOFF_TOP_CORES := 14
SIGNOFF_TILE_JOBS := 3
SIGNOFF_TOP_JOBS := 8

.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/*.status
	date -u +%FT%TZ > $(SIGNOFF_OUT)/start
	echo "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')" > $(SIGNOFF_OUT)/commit
	$(MAKE) tile-place-abstract NUM_CORES=$(SIGNOFF_TILE_CORES)
	{ $(MAKE) tile-eco tile-abstract NUM_CORES=$(SIGNOFF_TILE_CORES) > $(SIGNOFF_OUT)/tile_build.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/tile_build.status; date -u +%FT%TZ > $(SIGNOFF_OUT)/tile_built; \
	    if [ "$$(cat $(SIGNOFF_OUT)/tile_build.status)" = 0 ]; then \
	      signoff run signoff/erft_tile.toml -j $(SIGNOFF_TILE_JOBS) --record --out $(SIGNOFF_OUT)/erft_tile \
	        > $(SIGNOFF_OUT)/erft_tile.log 2>&1; echo $$? > $(SIGNOFF_OUT)/erft_tile.status; \
	    else \
	      echo "no sign-off run: the tile's build failed, see $(SIGNOFF_OUT)/tile_build.log" > $(SIGNOFF_OUT)/erft_tile.log; \
	      echo 1 > $(SIGNOFF_OUT)/erft_tile.status; \
	    fi; } & \
	  $(MAKE) top-place NUM_CORES=$(SIGNOFF_PLACE_CORES) && date -u +%FT%TZ > $(SIGNOFF_OUT)/top_placed && \
	  { while [ ! -s $(SIGNOFF_OUT)/tile_build.status ]; do sleep 20; done; \
	    test "$$(cat $(SIGNOFF_OUT)/tile_build.status)" = 0 || \
	      { echo "signoff: the tile's build failed, see $(SIGNOFF_OUT)/tile_build.log"; false; }; } && \
	  $(MAKE) $(TOP_SIGNOFF_TARGET) NUM_CORES=$(SIGNOFF_TOP_CORES); top=$$?; wait; exit $$top
	date -u +%FT%TZ > $(SIGNOFF_OUT)/built
	{ scripts/final_checks.sh $(TOP_FINAL_LAYOUT) > $(SIGNOFF_OUT)/final_checks.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/final_checks.status; } & \
	  { $(MAKE) handoff > $(SIGNOFF_OUT)/handoff.log 2>&1; echo $$? > $(SIGNOFF_OUT)/handoff.status; } & \
	  signoff run signoff/erft_dfe.toml -D layout=$(TOP_FINAL_LAYOUT) -j $(SIGNOFF_TOP_JOBS) --record \
	    --out $(SIGNOFF_OUT)/erft_dfe > $(SIGNOFF_OUT)/erft_dfe.log 2>&1; echo $$? > $(SIGNOFF_OUT)/erft_dfe.status; wait
	date -u +%FT%TZ > $(SIGNOFF_OUT)/end
	@echo "Commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')," \
	  "from $$(cat $(SIGNOFF_OUT)/start) to $$(cat $(SIGNOFF_OUT)/end)"
	@for level in erft_tile erft_dfe; do \
	  grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log || echo "SIGNOFF ERROR $$level: no verdict, see $(SIGNOFF_OUT)/$$level.log"; \
	done
	@tail -n 1 $(SIGNOFF_OUT)/final_checks.log
	@echo "handoff: exit $$(cat $(SIGNOFF_OUT)/handoff.status), views in build/handoff"
	@grep -q '^SIGNOFF PASS erft_tile' $(SIGNOFF_OUT)/erft_tile.log
	@grep -q '^SIGNOFF PASS erft_dfe' $(SIGNOFF_OUT)/erft_dfe.log || \
	  { grep -q '^SIGNOFF OPEN erft_dfe' $(SIGNOFF_OUT)/erft_dfe.log && \
	    ! grep -E '^erft_dfe:' signoff/pending | grep -qvE '^\S+\s+tool:' && \
	    echo "erft_dfe is open on 'tool:' rows alone"; }
	@test "$$(cat $(SIGNOFF_OUT)/final_checks.status)" = 0
	@test "$$(cat $(SIGNOFF_OUT)/handoff.status)" = 0

# The integration notes' table of measured figures, from the build folder that
# `make signoff` left: make figures RUN=name (the run's name in runs/)
.PHONY: figures
figures:
	@test -n "$(RUN)" || { echo "figures: give RUN=name"; exit 1; }
	@test -s $(SIGNOFF_OUT)/commit || { echo "figures: no $(SIGNOFF_OUT)/commit, so no make signoff run to read"; exit 1; }
	python3 scripts/measured_figures.py --run $(RUN) --commit "$$(cat $(SIGNOFF_OUT)/commit)" --out doc/measured_figures.rst
