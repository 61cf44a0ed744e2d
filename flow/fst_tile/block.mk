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
# Abstract for the top
# -----------------------------------------------------------------------------
# LEF, netlist and one Liberty view per corner from the routed database. Each corner
# is written in a session of its own, since a session with both gives the
# fast view the slow clock-to-output.
fst_tile_ABSTRACT := $(fst_tile_DIR)/fst_tile

$(fst_tile_DIR)/abstract.stamp: $(fst_tile_DIR)/6_final_ss.spef FORCE
	@$(STAMP) $@ $(fst_tile_DIR)/6_route.odb $(fst_tile_DIR)/6_final_ss.spef $(fst_tile_SDC) \
	  flow/common/platform.tcl flow/fst_tile/abstract.tcl

$(fst_tile_ABSTRACT).lef $(fst_tile_ABSTRACT)_ss.lib $(fst_tile_ABSTRACT)_tt.lib $(fst_tile_ABSTRACT)_ff.lib &: $(fst_tile_DIR)/abstract.stamp
	@$(RUN) $(fst_tile_DIR) 6_abstract_ss env $(fst_tile_ENV) FLOW_CORNERS=ss \
	  $(OPENROAD) flow/fst_tile/abstract.tcl
	@$(RUN) $(fst_tile_DIR) 6_abstract_tt env $(fst_tile_ENV) FLOW_CORNERS=tt \
	  $(OPENROAD) flow/fst_tile/abstract.tcl
	@$(RUN) $(fst_tile_DIR) 6_abstract_ff env $(fst_tile_ENV) FLOW_CORNERS=ff \
	  $(OPENROAD) flow/fst_tile/abstract.tcl

$(fst_tile_ABSTRACT).gds: $(fst_tile_DIR)/6_final.gds
	cp $< $@

.PHONY: tile-abstract
tile-abstract: $(fst_tile_ABSTRACT).gds $(fst_tile_ABSTRACT).lef $(fst_tile_ABSTRACT)_ss.lib $(fst_tile_ABSTRACT)_tt.lib $(fst_tile_ABSTRACT)_ff.lib
