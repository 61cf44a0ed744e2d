# =============================================================================
# view_settings.tcl  monal_fst settings of the timing views
# =============================================================================

# Clock edge at the clock ports
# The macro's clock drivers belong to the integrating design, so the views
# are written for an ideal edge at core_clk and cfg_clk.
set clock_transition {}

# Input check tables
set check_tables 1

# Early clock-to-output arcs in the hold corner's view
set early_output_corners {ff}
