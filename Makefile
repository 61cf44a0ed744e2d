# =============================================================================
# Makefile  MONAL-FST build, views and sign-off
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
include eco/eco.mk

# -----------------------------------------------------------------------------
# Top-level targets
# -----------------------------------------------------------------------------
all: views tile-check top-check

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# GDS, LEF, netlist, Liberty per corner, SPEF per corner and the SDC of
# each mode, for the tile and the top, gathered under build/views.
VIEWS_DIR := build/views

.PHONY: views top-views
top-views: $(foreach suffix,.lef .v _ss.lib _tt.lib _ff.lib,$(monal_fst_DIR)/monal_fst$(suffix))

# $(call gather_views,ROOT,DIR): the views of both levels from ROOT/fst_tile
# and ROOT/monal_fst into DIR, listed with their size and SHA-256 in
# DIR/manifest.txt (release 1.1's change uses it too, see eco/eco.mk)
define gather_views
	@for block in fst_tile monal_fst; do \
	  mkdir -p $(2)/$$block; \
	  cp $(1)/$$block/6_final.gds $(2)/$$block/$$block.gds; \
	  cp $(1)/$$block/$$block.lef $(1)/$$block/$$block.v $(2)/$$block/; \
	  for corner in ss tt ff; do \
	    cp $(1)/$$block/$${block}_$$corner.lib $(2)/$$block/; \
	    cp $(1)/$$block/6_final_$$corner.spef $(2)/$$block/$${block}_$$corner.spef; \
	  done; \
	  cp constraints/$$block.sdc constraints/$${block}_shift.sdc $(2)/$$block/; \
	done
	@cd $(2) && find fst_tile monal_fst -type f | sort | \
	  while read -r file; do \
	    printf '%-32s %12s  %s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum "$$file" | cut -c1-64)"; \
	  done > manifest.txt
	@cat $(2)/manifest.txt
endef

views: tile-abstract top-final top-views
	$(call gather_views,$(BUILD_DIR),$(VIEWS_DIR))

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Both levels through signoff with the release bars, then the project's own
# checks. Every check runs, and the target fails if any one of them fails.
# make signoff builds and signs off release 1.1, make signoff-1.0 release 1.0.
# Run as make -j3 signoff: the tile's sign-off then runs beside the top's
# flow, and the own checks beside the top's sign-off. The thread counts of
# the flows (NUM_CORES) fix their results; those of the sign-off runs only
# their speed.
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_TOP_CORES  ?= 10
export SIGNOFF_TILE_CORES SIGNOFF_TOP_CORES

# Release 1.1: release 1.0's tile as released and the top with the
# CONFIG layout revision, from the change's folder and the patched sources.
RELEASE_11_ENV := TILE_DIR=$(ECO_TILE) TOP_DIR=$(ECO_TOP) SOURCE_DIR=$(ECO_SRC) \
                  TOP_CONFIG=eco/$(ECO)/monal_fst.toml CHECKS_DIR=build/signoff/checks-1.1 WORK_DIR=$(ECO_DIR)
RELEASE_10_ENV := CHECKS_DIR=build/signoff/checks-1.0

.PHONY: signoff signoff-tile signoff-top signoff-checks
signoff-tile: eco-views
	env $(RELEASE_11_ENV) bash scripts/signoff.sh tile

# The top's levels check reads the tile's run in its default folder.
signoff-top: eco-views signoff-tile
	env $(RELEASE_11_ENV) bash scripts/signoff.sh top

signoff-checks: eco-views
	env $(RELEASE_11_ENV) bash scripts/signoff.sh checks

signoff: signoff-tile signoff-top signoff-checks
	env $(RELEASE_11_ENV) bash scripts/signoff.sh summary

# Release 1.0, rebuilt by its own stages from the frozen RTL and scripts
.PHONY: signoff-1.0 signoff-1.0-tile signoff-1.0-top signoff-1.0-checks
signoff-1.0-tile: tile-abstract
	env $(RELEASE_10_ENV) bash scripts/signoff.sh tile

signoff-1.0-top: views signoff-1.0-tile
	env $(RELEASE_10_ENV) bash scripts/signoff.sh top

signoff-1.0-checks: views
	env $(RELEASE_10_ENV) bash scripts/signoff.sh checks

signoff-1.0: signoff-1.0-tile signoff-1.0-top signoff-1.0-checks
	env $(RELEASE_10_ENV) bash scripts/signoff.sh summary

# CI runs the tile through global placement and holds it to the floorplan
# and scan targets.
ci-flow: tile-place tile-check check-selftest

check-selftest:
	python3 scripts/check_floorplan.py --selftest

# The routed top's clock trunk on M6 and M7. It needs the routed database,
# so it stands apart from top-check, which runs after placement.
.PHONY: top-check-routed
top-check-routed: $(monal_fst_DIR)/7_eco.odb
	openroad -python -exit scripts/check_floorplan.py --level monal_fst --routed $(monal_fst_DIR)/7_eco.odb

# Landing checks of .ci/run: model, benches and mutants of both levels,
# the tile through global placement, and early sign-off of both levels.
.PHONY: ci
ci:
	bash scripts/ci.sh
