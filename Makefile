# =============================================================================
# Makefile  MONAL-FST build, tile and top through placement
# =============================================================================
NUM_CORES    ?= 8
RTL_DIR      ?= rtl
BUILD_DIR    ?= build/flow
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export NUM_CORES

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all ci-flow check-selftest FORCE
FORCE:

include flow/common/stages.mk
include flow/fst_tile/block.mk
include flow/monal_fst/block.mk

# -----------------------------------------------------------------------------
# Top-level targets
# -----------------------------------------------------------------------------
all: top-place tile-check top-check

# CI runs the tile through global placement and holds it to the floorplan
# and scan targets.
ci-flow: tile-place tile-check check-selftest

check-selftest:
	python3 scripts/check_floorplan.py --selftest

# Landing checks of .ci/run: model, benches and mutants of both levels,
# the tile through global placement, and early sign-off of both levels.
.PHONY: ci
ci:
	bash scripts/ci.sh
