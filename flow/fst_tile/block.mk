# =============================================================================
# block.mk  fst_tile sources and synthesis settings
# =============================================================================

# ABC maps with the kit's script that maps for delay. The other script
# left ripple chains on port paths, since ABC sees no input arrival times.
fst_tile_VERILOG     := $(sort $(wildcard $(RTL_DIR)/*.sv))
fst_tile_BLACKBOXES  :=
fst_tile_PERIOD_PS   := 941
fst_tile_ABC_SCRIPT  := $(FLOW_HOME)/scripts/abc_area.script
fst_tile_SDC         := constraints/fst_tile.sdc
fst_tile_MACRO_VIEWS :=

$(eval $(call flow_block,fst_tile,tile))

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# LEF, netlist and one Liberty view per corner. Each corner is written in a
# session of its own, since a session with both gives the fast view the
# slow clock-to-output. The views of the placed tile serve only the top's
# early checks in CI.
fst_tile_ABSTRACT := $(fst_tile_DIR)/fst_tile
fst_tile_PLACED   := $(fst_tile_DIR)/placed/fst_tile

define tile_views
$(2)/views.stamp: $(3) FORCE
	@mkdir -p $(2)
	@$(STAMP) $$@ $(3) $(fst_tile_SDC) flow/common/platform.tcl flow/fst_tile/abstract.tcl

$(2)/fst_tile.lef $(2)/fst_tile.v $(2)/fst_tile_ss.lib $(2)/fst_tile_tt.lib $(2)/fst_tile_ff.lib &: $(2)/views.stamp
	@$(RUN) $(fst_tile_DIR) $(1)_views_ss env $(fst_tile_ENV) STAGE=$(1) VIEW_DIR=$(2) FLOW_CORNERS=ss \
	  $(OPENROAD) flow/fst_tile/abstract.tcl
	@$(RUN) $(fst_tile_DIR) $(1)_views_tt env $(fst_tile_ENV) STAGE=$(1) VIEW_DIR=$(2) FLOW_CORNERS=tt \
	  $(OPENROAD) flow/fst_tile/abstract.tcl
	@$(RUN) $(fst_tile_DIR) $(1)_views_ff env $(fst_tile_ENV) STAGE=$(1) VIEW_DIR=$(2) FLOW_CORNERS=ff \
	  $(OPENROAD) flow/fst_tile/abstract.tcl
endef

$(eval $(call tile_views,6_route,$(fst_tile_DIR),$(fst_tile_DIR)/6_route.odb $(fst_tile_DIR)/6_final_ss.spef))
$(eval $(call tile_views,4_place,$(fst_tile_DIR)/placed,$(fst_tile_DIR)/4_place.odb))

$(fst_tile_ABSTRACT).gds: $(fst_tile_DIR)/6_final.gds
	cp $< $@

.PHONY: tile-abstract tile-abstract-placed
tile-abstract: $(foreach suffix,.gds .lef .v _ss.lib _tt.lib _ff.lib,$(fst_tile_ABSTRACT)$(suffix))
tile-abstract-placed: $(foreach suffix,.lef .v _ss.lib _tt.lib _ff.lib,$(fst_tile_PLACED)$(suffix))
