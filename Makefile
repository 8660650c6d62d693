# PEWAUKEE-NOC build and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

JOBS ?= 8
export THREADS ?= 4

include flow/common/hash.mk
include flow/common/src.mk
-include flow/noc_router/flow.mk
-include flow/noc_top/flow.mk
-include tests/upset/upset.mk
-include tests/counters/counters.mk
-include tests/survivor/survivor.mk
-include tests/xcheck/xcheck.mk
-include tests/owed/owed.mk
-include tests/flat/flat.mk
-include tests/grid/grid.mk
-include tests/scan/scan.mk
-include tests/gatesim/gatesim.mk
-include tests/antenna/antenna.mk
-include tests/rebuild/rebuild.mk
-include flow/handoff.mk

# Release 1.3's ECO of the released top (flow/noc_top_eco/eco.mk and
# tests/upset/upset_eco.mk) is not part of this build. It runs at the commit
# that the README names for it.

.PHONY: help ci bench model signoff signoff-router signoff-top early-router early-top

help:
	@echo "make ci          checks run on every landing (about 20 minutes)"
	@echo "make bench       both testbenches on the RTL through signoff"
	@echo "make model       protocol models in Murphi (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, the sign-off command and own checks"
	@echo "make hash-seed   stamps for a build made before stages were rebuilt by content (reruns nothing)"

ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/noc_router.toml --only design,bench -j $(JOBS) --out build/signoff/bench_router
	signoff run signoff/noc_top.toml --only design,bench -j $(JOBS) --out build/signoff/bench_top

model:
	$(MAKE) -C model model

signoff-router:
	signoff run signoff/noc_router.toml -j $(JOBS)

signoff-top:
	signoff run signoff/noc_top.toml -j $(JOBS)

# Every level from its sources, the sign-off command and the project's own
# checks; the summary line counts the steps.
signoff:
	LOG_DIR=build/signoff_steps SUMMARY_NAME=signoff CI_STEPS_FILE=scripts/signoff_steps.sh bash scripts/ci.sh
