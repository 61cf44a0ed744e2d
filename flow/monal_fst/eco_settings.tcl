# =============================================================================
# eco_settings.tcl  monal_fst repair round on the routed database
# =============================================================================
# Repair is off. Its round on the routed top (5 buffers and 2 resized
# cells for 13 slew violations, with the 1,035 nets near them routed
# again) still left 304 route violations after seven of the router's
# passes, against held nets that the router cannot move.
set eco_repair          0
set eco_release_margin  1.0
set eco_droute_end_iter 30
