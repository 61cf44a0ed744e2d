# =============================================================================
# fst_tile_shift.sdc  Tile constraints, scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 4000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The tester holds test_mode high for the whole test, which opens every
# clock gate. scan_en is timed below, since the capture after a shift
# needs the scan enable tree settled at every SE pin.
set_case_analysis 1 [get_ports test_mode]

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
# The hop budgets of the functional mode hold here too. Hold does not
# depend on the period, and setup has 3059 ps more room.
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
set south_inputs  [get_ports {core_rst_n scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$tile_clock -max 350 $south_inputs
set_input_delay  {*}$tile_clock -min -40 $south_inputs
set_output_delay {*}$tile_clock -max 733 $south_outputs
set_output_delay {*}$tile_clock -min -32 $south_outputs

# Scan enable
# The tester changes scan_en between 1.0 and 2.0 ns after the test clock's
# mean arrival at the top's registers. With up to 0.8 ns through the strip
# and the tile's registers clocked from 0.2 ns before to 0.5 ns after the
# top's mean, the tile takes scan_en from 0.5 to 3.0 ns after its own mean
# arrival, which leaves 972 ps for its enable tree.
set_input_delay  {*}$tile_clock -max 3000 [get_ports scan_en]
set_input_delay  {*}$tile_clock -min 500  [get_ports scan_en]
