# =============================================================================
# cts.tcl  fst_tile clock tree, hold and setup repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um average, since its trunks are routed on M4 and M5.
set_wire_rc -clock -layer M5
repair_clock_inverters

# The clock gates come from the RTL at the smallest drive, which alone
# cost 20 ps at SS in front of 500 to 1,000 sinks, and the free registers
# were then delayed to match. The gates are sized up before the tree is
# built, and the tree uses SLVT buffers to keep insertion under 280 ps.
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "ICGx1_ASAP7_75t_L"} {
    replace_cell $inst ICGx4_ASAP7_75t_L
  }
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew > $block_dir/reports/5_cts_skew.txt
report_clock_latency > $block_dir/reports/5_cts_latency.txt

# -----------------------------------------------------------------------------
# Electrical, setup and hold repair
# -----------------------------------------------------------------------------
# Hold is repaired 10 ps beyond the limit, since flat timing at the top
# reads hold inside a tile a few picoseconds worse than the tile alone.
set setup_margin 10
set hold_margin  10
detailed_placement
estimate_parasitics -placement
flow_repair_design
estimate_parasitics -placement
flow_repair_timing $setup_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
flow_report 5_cts
write_db $block_dir/5_cts.odb
