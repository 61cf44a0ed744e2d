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

# Layers by resistance keep the strip's 100 um nets off M2. They did not
# hold the clock trunk on M6 and M7: half of it went to M4 in run top-09,
# and an 86 um piece in run top-10, so the clock range below confines it.
set groute_resistance_aware 1

# Repair buffers on the wires to the tiles' pins start over the tiles and
# channels, where there are no rows, and are legalized into the strip.
set legalize_displacement {150 200}
set supply_pin_layer    M7

# Trunk routed first
# The clock range alone still let the detailed router jog the trunk onto
# M4 and M5 among the signal wires (run top-13). The step in route.tcl of
# this folder routes the trunk by itself and holds it as special wiring
# while the other nets are routed. It left shorts against the held trunk in
# run top-trunk-1, so block.mk does not use it yet.
set trunk_net_pattern     clock_trunk_*
set trunk_route_layers    M6-M7
set trunk_droute_end_iter 20

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density       0.68
set spare_flops         2

# The clock trunk runs in the strip's middle row, which no spare line may
# take. A denser cluster of groups stands over the register port's read
# multiplexer and decode, which the placer puts between x 80 and 116 um on
# the 2.0 die (release 1.1's change reached three groups of the main grid
# from there).
set spare_clear_middle_row 1
set spare_cluster_x     {80.0 116.0}
set spare_cluster_pitch {12.0 2.0}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The router has no layer range for single nets. Its clock range holds
# every clock net that drives no register clock pin, which it types as a
# clock itself: the trunk, and with it the delay chains, the upper levels
# of the register trees and the port's net. The range keeps the trunk on
# M6 and M7, where it runs at the rule's width.
set min_clock_layer     M6
