# Whole sign-off: both levels from their sources to GDS, ECOs included, one
# whole sign-off run a level (not in parts), and the project's own checks on
# the final netlists. Each verdict is printed at the end, and the target
# fails unless both levels are signed off and the checks pass.

SIGNOFF_OUT := $(CURDIR)/build/signoff
SIGNOFF_JOBS ?= 4
TOP_FINAL_LAYOUT := build/erft_dfe/results/asap7/erft_dfe/eco

.PHONY: signoff
signoff:
	$(MAKE) tile-eco tile-abstract
	$(MAKE) top-eco
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/erft_tile.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/erft_tile \
	  > $(SIGNOFF_OUT)/erft_tile.log 2>&1; echo $$? > $(SIGNOFF_OUT)/erft_tile.status
	signoff run signoff/erft_dfe.toml -D layout=$(TOP_FINAL_LAYOUT) -j $(SIGNOFF_JOBS) --record \
	  --out $(SIGNOFF_OUT)/erft_dfe > $(SIGNOFF_OUT)/erft_dfe.log 2>&1; echo $$? > $(SIGNOFF_OUT)/erft_dfe.status
	scripts/final_checks.sh $(TOP_FINAL_LAYOUT) > $(SIGNOFF_OUT)/final_checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/final_checks.status
	@echo "Commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with local changes')"
	@for level in erft_tile erft_dfe; do \
	  grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log || echo "SIGNOFF ERROR $$level: no verdict, see $(SIGNOFF_OUT)/$$level.log"; \
	done
	@tail -n 1 $(SIGNOFF_OUT)/final_checks.log
	@grep -q '^SIGNOFF PASS erft_tile' $(SIGNOFF_OUT)/erft_tile.log && \
	  grep -q '^SIGNOFF PASS erft_dfe' $(SIGNOFF_OUT)/erft_dfe.log && \
	  test "$$(cat $(SIGNOFF_OUT)/final_checks.status)" = 0
