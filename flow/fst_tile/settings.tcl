# =============================================================================
# settings.tcl  fst_tile settings shared by the physical stages
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization         0.60
set aspect_ratio        2.0
set die_width_step      0.432
set die_height_step     0.270
set core_margin         1.080
set tap_distance        25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set chain_pin_layer     M4
set chain_pin_pitch     0.480
set chain_pin_start     3.000
set south_pin_layer     M3

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M5

# The incremental global routes after repair hand what overflow is left to
# the detailed router. After the timing repair of run tile-11 (738 hold
# buffers, cells legalized up to 22.9 um away) the stage stopped there with
# GRT-0232 at 40% usage overall.
set groute_allow_congestion 1
set supply_pin_layer    M5

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.68
set scan_chains         4
set spare_flops         1

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_spine_buffer     BUFx16f_ASAP7_75t_SL
set clock_tap_south_y      25.0
set clock_tap_middle_y     70.0
set clock_band_south       50.0
set clock_band_north       115.0
set clock_south_gates      {u_internal.u_value_gate.u_icg}
# A leaf cluster 40 um across left 31 sinks on 69 um of M2 and M3, with
# 71.8 ps at its far sinks at TT against the kit's 60 ps (run tile-12).
# The tighter diameter splits such sparse clusters, at the cost of more
# leaf buffers.
set clock_cluster_size     30
set clock_cluster_diameter 25
