# =============================================================================
# place.tcl  fst_tile global placement, scan chains and repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/place_finish.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/3_pdn.odb
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
spare_place 30 30

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chain j takes the j-th quarter of the flops from the west, so its pins
# lie under that quarter.
scan_stitch_chains [scan_order_columns $scan_chains] {} $block_dir/reports/4_place_scan_chains.csv
flow_check_constraints

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Leaves of 24 SE pins, branches of 12, the root beside the port
source $::env(FLOW_DIR)/common/enable_tree.tcl
enable_tree_build scan_en 24 12 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Ports and electrical repair
# -----------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design -verbose

# -----------------------------------------------------------------------------
# Setup repair, legalization and reports
# -----------------------------------------------------------------------------
flow_place_finish $block_dir

