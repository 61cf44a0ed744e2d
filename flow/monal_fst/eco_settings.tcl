# =============================================================================
# eco_settings.tcl  monal_fst repair on the routed database
# =============================================================================
set eco_repair          1
set eco_rounds          3
set eco_droute_end_iter 30
set eco_split_nets      1
