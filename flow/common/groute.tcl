# =============================================================================
# groute.tcl  Trial global route of the placed database
# =============================================================================
# The routes are not kept. The overflow shows whether the placement can
# route before the clock tree is built.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $block_dir/reports/4_place_congestion.rpt
