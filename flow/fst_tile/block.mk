# =============================================================================
# block.mk  fst_tile sources and synthesis settings
# =============================================================================

# ABC maps with the kit's script that maps for delay. The other script
# left ripple chains on port paths, since ABC sees no input arrival times.
# The tile's outline follows its synthesized area, so it maps with the
# kit's smallest drives and Han-Carlson carry trees, which take about half
# the cells of Kogge-Stone for one more level. Placement repair sizes up
# where a path needs it.
# The top's own modules are left out, so that a change to them leaves the
# tile's stages as they are.
fst_tile_TOP_ONLY    := monal_fst fst_challenge_packer fst_dispatch fst_query_sampler \
                        fst_register_port fst_reset_control fst_revision_bit fst_row_end fst_sequencer fst_sync
fst_tile_VERILOG     := $(filter-out $(patsubst %,$(RTL_DIR)/%.sv,$(fst_tile_TOP_ONLY)), \
                          $(sort $(wildcard $(RTL_DIR)/*.sv)))
fst_tile_BLACKBOXES  :=
fst_tile_PERIOD_PS   := 941
fst_tile_ABC_SCRIPT  := $(FLOW_HOME)/scripts/abc_area.script
fst_tile_ADDER_MAP   := flow/common/lcu_han_carlson.v
fst_tile_SMALL_CELLS := 1
fst_tile_KEEP_MODULES :=
fst_tile_SDC         := constraints/fst_tile.sdc
fst_tile_MACRO_VIEWS :=

$(eval $(call flow_block,fst_tile,tile))

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------
# The routed tile's views come from the shared stages. Those of the placed
# tile serve only the top's early checks in CI.
fst_tile_ABSTRACT := $(fst_tile_DIR)/fst_tile
fst_tile_PLACED   := $(fst_tile_DIR)/placed/fst_tile


$(eval $(call flow_views,fst_tile,4_place,$(fst_tile_DIR)/placed,$(fst_tile_DIR)/4_place.odb))

$(fst_tile_ABSTRACT).gds: $(fst_tile_DIR)/6_final.gds
	cp $< $@

.PHONY: tile-abstract tile-abstract-placed
tile-abstract: $(foreach suffix,.gds .lef .v _ss.lib _tt.lib _ff.lib,$(fst_tile_ABSTRACT)$(suffix))
tile-abstract-placed: $(foreach suffix,.lef .v _ss.lib _tt.lib _ff.lib,$(fst_tile_PLACED)$(suffix))
