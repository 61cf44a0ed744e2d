# =============================================================================
# pdn.tcl  fst_tile power grid, M1 and M2 rails with M5 straps
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the tile's supply pins. The top reaches them from M6.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 \
  -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $block_dir/3_pdn.odb
