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
# DIR/manifest.txt (a named metal-only change's hand-off uses it too, see eco/eco.mk)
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
# make signoff builds and signs off release 2.0 from this tree's own stages.
# Run as make -j3 signoff: the tile's sign-off then runs beside the top's
# flow, and the own checks beside the top's sign-off. The thread counts of
# the flows (NUM_CORES) fix their results; those of the sign-off runs only
# their speed.
SIGNOFF_TILE_CORES ?= 6
SIGNOFF_TOP_CORES  ?= 10
export SIGNOFF_TILE_CORES SIGNOFF_TOP_CORES

RELEASE_20_ENV := CHECKS_DIR=build/signoff/checks-2.0

.PHONY: signoff signoff-tile signoff-top signoff-checks
signoff-tile: tile-abstract
	env $(RELEASE_20_ENV) bash scripts/signoff.sh tile

# The top's levels check reads the tile's run in its default folder.
signoff-top: views signoff-tile
	env $(RELEASE_20_ENV) bash scripts/signoff.sh top

signoff-checks: views
	env $(RELEASE_20_ENV) bash scripts/signoff.sh checks

signoff: signoff-tile signoff-top signoff-checks
	env $(RELEASE_20_ENV) bash scripts/signoff.sh summary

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

# -----------------------------------------------------------------------------
# Releases 1.0 and 1.1
# -----------------------------------------------------------------------------
# Each release is built and signed off by make signoff at its own commit,
# in a worktree beside this checkout, where its sign-off finds the same
# lock folder as this checkout's. The worktree keeps its own build folder,
# because the release's configurations and scripts name paths under build/
# that no variable moves.
RELEASE_10_COMMIT := a57ddd2
RELEASE_11_COMMIT := 31e4a72
RELEASE_TREES     ?= $(abspath ..)
RELEASE_10_TREE   ?= $(RELEASE_TREES)/$(notdir $(CURDIR))-release-1.0
RELEASE_11_TREE   ?= $(RELEASE_TREES)/$(notdir $(CURDIR))-release-1.1

# The archive must be passed by absolute path. A relative one resolves
# inside the worktree, where 1.1's metal-only stage finds nothing and
# rebuilds 1.0's tile and top. Release 1.0's commit reads no archive and
# always rebuilds both levels.
RELEASE_ARCHIVE    ?= build/archive/release-1.0
RELEASE_10_ARCHIVE := $(abspath $(RELEASE_ARCHIVE))

# $(call release_tree,DIR,COMMIT): a worktree of COMMIT at DIR, reused
# only while it holds COMMIT with no tracked file changed
define release_tree
	@commit=$$(git rev-parse --verify --quiet $(2)^{commit}) || { echo "[release] no commit $(2) in this clone"; exit 1; }; \
	if [ ! -e $(1) ]; then \
	  git worktree add --detach $(1) $$commit; \
	elif [ "$$(git -C $(1) rev-parse HEAD 2>/dev/null)" != "$$commit" ]; then \
	  echo "[release] $(1) does not hold $(2)"; exit 1; \
	elif [ -n "$$(git -C $(1) status --porcelain --untracked-files=no)" ]; then \
	  echo "[release] $(1) has changed files"; exit 1; \
	else \
	  echo "[release] $(1) holds $(2)"; \
	fi
endef

.PHONY: signoff-1.0 signoff-1.0-tree signoff-1.1 signoff-1.1-tree
signoff-1.0-tree:
	$(call release_tree,$(RELEASE_10_TREE),$(RELEASE_10_COMMIT))

signoff-1.1-tree:
	$(call release_tree,$(RELEASE_11_TREE),$(RELEASE_11_COMMIT))

# Any other variable on this command line reaches the release's make too.
signoff-1.0: signoff-1.0-tree
	$(MAKE) -C $(RELEASE_10_TREE) signoff NUM_CORES=$(NUM_CORES) RELEASE_ARCHIVE=$(RELEASE_10_ARCHIVE)

signoff-1.1: signoff-1.1-tree
	$(MAKE) -C $(RELEASE_11_TREE) signoff NUM_CORES=$(NUM_CORES) RELEASE_ARCHIVE=$(RELEASE_10_ARCHIVE)
