# =============================================================================
# eco_settings.tcl  fst_tile repair on the routed database
# =============================================================================
# Setup misses are met by faster flavours first, which change no layout.
# A round puts a buffer beside test_mode's port if its net still breaks
# the slew limit, and routes its nets with every other net held
# (eco_route_held, flow/common/held_route.tcl), since the incremental
# detailed route left 18 shorts around them that no pass cleared (run
# tile-12). The clock nets of the tree builder's rules (CTS_NDR_*) are
# therefore not lifted; their wires are compared with the routed
# database's and the gaps from the new wires to them measured
# (flow/common/eco_wires.py). The held route's router counts hundreds of
# markers between held nets that it cannot move, so its passes are bounded
# at four and the stage's check of the spliced database judges the new
# wires. A net whose loads break the slew limit after detailed routing
# gets a copy of its driver for the further half of them
# (eco_split_slew_nets).
set eco_repair           1
set eco_rounds           1
set eco_droute_end_iter  30
set eco_lift_rules       {CTS_NDR_*}
set eco_port_buffers     {test_mode}
set eco_split_nets       1
set eco_route_held       1
set eco_held_end_iter    4
