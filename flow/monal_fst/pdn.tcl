# =============================================================================
# pdn.tcl  monal_fst power grid, strip rails and M6/M7 mesh
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/pdn.tcl
source $::env(FLOW_DIR)/monal_fst/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/2_floorplan.odb

# Strip rails and die mesh
# M5 straps are cut away over the tiles, whose own M5 straps take their
# place. M6 and M7 run over the whole core, and only M7 reaches the die
# edge, since a strap that reaches it becomes a supply pin.
pdn_core_grid top
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {M5 M6}
# The kit's via rule wants 45 nm between V6 cuts, which pdngen's default
# array breaks.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Tiles
# The tiles' M5 strap pins join the M6 straps that cross them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells fst_tile \
  -orient {R0 MX} -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid tiles -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $block_dir/3_pdn.odb
