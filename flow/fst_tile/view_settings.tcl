# =============================================================================
# view_settings.tcl  fst_tile settings of the timing views
# =============================================================================

# Clock edge at core_clk
# The top's root clock gate sits under the tile's clock pin, so every copy
# sees the same edge (ps, measured on the routed top of run top-08).
set clock_transition {
  ss {core_clk 42}
  tt {core_clk 29}
  ff {core_clk 22}
}

# Input check tables
set check_tables 1

# Early clock-to-output arcs in the hold corner's view
set early_output_corners {ff}
