# =============================================================================
# eco_settings.tcl  fst_tile repair on the routed database
# =============================================================================
# Setup misses are met by faster flavours first, which change no layout.
# The route stage's repair leaves test_mode under case analysis, so the
# clock gates' SE pins keep the port's slew, over the limit in shift mode;
# the round puts a buffer beside the port that drives the whole net.
# Clock leaf nets whose sinks break the 60 ps slew limit at TT are routed
# again under a rule of double width (95% of the limit, 57 ps, selects
# them). The two nets of the M1 spacing pair that sign-off's routing
# check found in run tile-12 (none in the router's own check) are routed
# again too.
# The tree builder's rules (CTS_NDR_*) are lifted for that route, since
# the router judges the route stage's tapered pin shapes of the clock nets
# at the rules' double spacing, and each lifted net's own wire is put back
# afterwards (flow/common/eco_wires.py). The round is the only one: the
# wires put back are in the database as written, not in the session.
set eco_repair           1
set eco_rounds           1
set eco_droute_end_iter  30
set eco_lift_rules       {CTS_NDR_*}
set eco_port_buffers     {test_mode}
set eco_clock_slew_limit 57
set eco_reroute_nets     {_027295_ _000058_}
set eco_route_held     1
