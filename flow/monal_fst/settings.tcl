# =============================================================================
# settings.tcl  monal_fst settings shared by the physical stages
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set utilization         0.60
set strip_allowance     2.00
set tile_channel        4.032
set end_channel         10.080
set edge_channel        2.160
set core_margin         0.540
set tap_distance        25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_span            60.0
set pin_layers          {M6}
set port_keepout        30.0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set min_routing_layer   M2
set max_routing_layer   M7
set groute_allow_congestion 1

# Layers by resistance keep the strip's 100 um nets off M2 and the whole
# clock trunk on M6 and M7. Without it half the trunk went to M4 and setup
# missed by 105 ps at the first global route (run top-09).
set groute_resistance_aware 1

# Repair buffers on the wires to the tiles' pins start over the tiles and
# channels, where there are no rows, and are legalized into the strip.
set legalize_displacement {150 200}
set supply_pin_layer    M7

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.68

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set min_clock_layer     M4
