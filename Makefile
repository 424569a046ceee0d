# Erft-DFE build

.DEFAULT_GOAL := help

include flow/tile.mk
include flow/top.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include flow/signoff.mk
include flow/handoff.mk

help:
	@echo "make tile-place top-place   flow through placement"
	@echo "make test                   sign-off checks that CI runs"
	@echo "make signoff                both levels to GDS, whole sign-off of each and the project's checks"

.PHONY: test
test:
	scripts/run_tests.sh
