# Erft-DFE build

.DEFAULT_GOAL := help

# A target whose recipe fails is removed, so that a stage stopped after it
# wrote its database is not taken as done (run top-14's tree stage stopped in
# its capture session with 4_cts.odb already written by the flow's do-cts).
.DELETE_ON_ERROR:

# New sessions that an ECO may start for its route before a last one that
# routes every signal net again (flow/eco_run.sh)
ECO_RESTARTS ?= 1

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
