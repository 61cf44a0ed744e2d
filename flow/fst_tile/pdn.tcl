# =============================================================================
# pdn.tcl  fst_tile power grid, M1 and M2 rails with M5 straps
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/pdn.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/2_floorplan.odb

# Rails and straps
# The M5 straps are the tile's supply pins. The top reaches them from M6.
pdn_core_grid tile -extend_to_boundary

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $block_dir/3_pdn.odb
