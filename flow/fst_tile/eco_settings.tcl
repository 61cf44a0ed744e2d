# =============================================================================
# eco_settings.tcl  fst_tile repair on the routed database
# =============================================================================
# Setup misses are met by faster flavours first, which change no layout.
# The route stage's repair leaves test_mode under case analysis, so the
# clock gates' SE pins keep the port's slew, over the limit in shift mode;
# the round puts a buffer beside the port that drives the whole net.
# Clock leaf nets whose sinks break the 60 ps slew limit at TT are not
# routed again: a rule of double width on M2 and M3, where the global
# router keeps leaf nets, breaks the kit's width rules there (run tile-12,
# 1,234 markers of the held route's check on one leaf net), so the stage's
# eco_clock_slew_limit stays unset. The two nets of the M1 spacing pair that sign-off's routing
# check found in run tile-12 (none in the router's own check) are routed
# again too.
# The round's nets are routed with every other net held (eco_route_held,
# flow/common/held_route.tcl), since the incremental detailed route left 18
# shorts around them that no pass cleared (run tile-12). The clock nets of
# the tree builder's rules (CTS_NDR_*) are therefore not lifted; their
# wires are compared with the routed database's and the gaps from the new
# wires to them measured (flow/common/eco_wires.py). The held route's
# router counts hundreds of markers between held nets that it cannot move,
# so its passes are bounded at four and the stage's check of the spliced
# database judges the new wires.
set eco_repair           1
set eco_rounds           1
set eco_droute_end_iter  30
set eco_lift_rules       {CTS_NDR_*}
set eco_port_buffers     {test_mode}
set eco_reroute_nets     {_027295_ _000058_}
set eco_route_held       1
set eco_held_end_iter    4
