# =============================================================================
# eco_settings.tcl  fst_tile repair on the routed database
# =============================================================================
# Setup misses are met by faster flavours first, which change no layout.
# The test_mode port drives the clock gates' SE pins from its pin, and the
# slew there breaks the limit in shift mode, so the port gets a buffer and
# the round routes its two nets. The tree builder's rules (CTS_NDR_*) are
# lifted for that route, since the router judges the route stage's tapered
# pin shapes of the clock nets at the rules' double spacing, and each
# lifted net's own wire is put back afterwards (flow/common/eco_wires.py).
# The round is the only one: the wires put back are in the database as
# written, not in the session.
set eco_repair          1
set eco_rounds          1
set eco_droute_end_iter 30
set eco_lift_rules      {CTS_NDR_*}
set eco_port_buffers    {test_mode}
