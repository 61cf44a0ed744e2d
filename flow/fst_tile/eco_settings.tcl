# =============================================================================
# eco_settings.tcl  fst_tile repair on the routed database
# =============================================================================
# Repair stays off until a repair round on the routed tile has routed clean
# and held its slack on extraction.
set eco_repair          0
set eco_rounds          3
set eco_droute_end_iter 30
