# =============================================================================
# block.mk  monal_fst sources and synthesis settings
# =============================================================================

# The tile is a black box here and a hardened macro in the floorplan. ABC
# maps for delay, as in the tile.
monal_fst_VERILOG     := $(sort $(wildcard $(RTL_DIR)/*.sv))
monal_fst_BLACKBOXES  := fst_tile
monal_fst_PERIOD_PS   := 941
monal_fst_ABC_SCRIPT  := $(FLOW_HOME)/scripts/abc_area.script
monal_fst_ADDER_MAP   := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
monal_fst_SMALL_CELLS := 0
monal_fst_KEEP_MODULES := fst_revision_bit
monal_fst_SDC         := constraints/monal_fst.sdc
monal_fst_MACRO_VIEWS := $(fst_tile_ABSTRACT)

$(eval $(call flow_block,monal_fst,top))
