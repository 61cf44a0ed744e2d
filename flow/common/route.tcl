# =============================================================================
# route.tcl  Global and detailed routing, repair and fill
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set block_dir $::env(BLOCK_DIR)
set reports   $block_dir/reports

flow_load_db $block_dir/5_cts.odb
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {![info exists min_clock_layer]} {
  set min_clock_layer M4
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# A level whose settings allow it keeps the global routes of a few
# overflowing edges and leaves them to the detailed router.
set congestion {}
set iterations 30
set legalize {}
if {[info exists legalize_displacement]} {
  set legalize [list -max_displacement $legalize_displacement]
}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  set congestion -allow_congestion
  set iterations 10
}

# A level whose settings ask for it has its layers chosen by wire
# resistance, on the first route and on every incremental one.
if {[info exists groute_resistance_aware] && $groute_resistance_aware} {
  lappend congestion -resistance_aware
}
pin_access
global_route -congestion_iterations $iterations -verbose {*}$congestion \
  -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing
flow_report 6_groute

# -----------------------------------------------------------------------------
# Repair on the global routes
# -----------------------------------------------------------------------------
# On the 20 worst endpoints, the extraction reads setup 13 ps (tile) and
# 27 ps (top) worse than this estimate, and hold 9 and 21 ps worse, at the
# 90th percentile (runs tile-08 and top-10). Most of the top's share is skew
# on its clock trunk, because the extraction gives the triple-width wire
# the resistance of a single one and the estimate does not.
set setup_margin [dict get {fst_tile 15 monal_fst 30} $::env(BLOCK)]
set hold_margin  [dict get {fst_tile 12 monal_fst 25} $::env(BLOCK)]
flow_repair_design
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental {*}$congestion -congestion_report_file $reports/6_groute_repair_design.rpt

estimate_parasitics -global_routing
flow_repair_timing $setup_margin $hold_margin
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental {*}$congestion -congestion_report_file $reports/6_groute_repair_timing.rpt

# Slew repair after timing repair
# Setup repair removes buffers and the incremental routes then detour some
# nets, so slews passed the limit after the only electrical repair (22 pins
# in run top-08). This round keeps 30% inside the slew limit and 20% inside
# the capacitance limit. On pins over 200 ps the extraction reads slews up
# to 42% above this estimate, and on nets over 10 fF loads up to 20% above
# (90th percentiles, runs tile-08 and top-10).
estimate_parasitics -global_routing
flow_repair_design 30 20
global_route -start_incremental
detailed_placement {*}$legalize
global_route -end_incremental {*}$congestion -congestion_report_file $reports/6_groute_repair_final.rpt

estimate_parasitics -global_routing
flow_report 6_groute_repaired

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 10
check_antennas -report_file $reports/6_route_antennas.txt
if {![grt::have_routes]} {
  error "global routes are missing after detailed routing"
}

write_db $block_dir/6_droute.odb

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Decaps first where they fit, then plain fillers close every gap. Each
# threshold flavour has its own, so that a gap takes its neighbours'
# implant.
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $block_dir/6_route.odb
