# =============================================================================
# fst_tile.sdc  Tile constraints, functional mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Boundary drive and load
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# A chain hop runs from a chain_out flop of one tile, across the 4 um
# channel, into the chain_in logic of its east neighbour within one cycle.
# The two tiles' clocks may differ by up to 80 ps, and either may be the
# later one. Budgets count from the mean clock arrival of each tile.
#
#   Setup, SS (ps)                      Hold, FF (ps)
#   period                     941      skew                        80
#   setup uncertainty           28      hold uncertainty             8
#   inter-tile skew             80      sending tile, output        40 min
#   sending tile, output       180 max  channel wire                 0
#   channel wire                15      receiving tile, input       48 min
#   receiving tile, input      638 max    beyond the flop hold time
#     including the setup time
#
# Setup shares 941 - 28 - 80 = 833 ps between the sending tile (180), the
# wire (15) and the receiving tile (638). An input therefore arrives
# 180 + 15 + 80 = 275 ps after the receiving tile's clock, and an output
# must leave 80 + 15 + 638 = 733 ps before the next edge at the sending
# tile. Hold needs 80 + 8 = 88 ps beyond the flop hold time between the
# two flops, shared as 40 ps in the sending tile and 48 ps in the
# receiving one. An input may then change 40 - 80 = -40 ps after the clock,
# and an output sees -(40 - 8) = -32 ps of external hold requirement.
#
# The south-side ports come from the top's strip, across up to 60 um of
# wire and buffers, budgeted at 90 ps instead of the channel's 15. Their
# inputs arrive at 180 + 90 + 80 = 350 ps and leave 563 ps inside the tile
# for the reset and scan enable trees. scan_out feeds the next tile's
# scan_in through the strip and keeps the chain's 180 ps output budget.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival core_clk]

# Chain ports
set chain_inputs  [get_ports chain_in_*]
set chain_outputs [get_ports chain_out_*]
set_input_delay  {*}$tile_clock -max 275 $chain_inputs
set_input_delay  {*}$tile_clock -min -40 $chain_inputs
set_output_delay {*}$tile_clock -max 733 $chain_outputs
set_output_delay {*}$tile_clock -min -32 $chain_outputs

# South ports
# scan_en and test_mode are held low below. The shift mode holds
# test_mode high and times scan_en against the test clock.
set south_inputs  [get_ports {core_rst_n scan_en test_mode scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$tile_clock -max 350 $south_inputs
set_input_delay  {*}$tile_clock -min -40 $south_inputs
set_output_delay {*}$tile_clock -max 733 $south_outputs
set_output_delay {*}$tile_clock -min -32 $south_outputs

# -----------------------------------------------------------------------------
# Exceptions
# -----------------------------------------------------------------------------
# Mission mode ties scan_en and test_mode low. scan_en changes only under
# the 250 MHz test clock, and the shift mode times its tree to every SE
# pin against that clock. Holding both here keeps the tree out of the
# core clock's paths without a multicycle exception.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
