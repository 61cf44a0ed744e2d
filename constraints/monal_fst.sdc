# =============================================================================
# monal_fst.sdc  Top constraints, functional mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period 941  [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Commitment and command inputs, challenge and query outputs
set core_inputs  [get_ports {cmt_valid cmt_data[*] cmd_valid cmd_data[*] chl_ready qry_ready}]
set core_outputs [get_ports {cmt_ready cmd_ready chl_valid chl_data[*] qry_valid qry_index[*]}]
set_input_delay  {*}$core_outside -max 424 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 376 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs

# Register port
set cfg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# Test ports
# scan_en and test_mode are held low below. The scan data ports keep the
# budgets of the core interfaces here, and of the tester in the shift mode.
# Chain 8 runs on cfg_clk, every other chain on core_clk.
set core_test_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay  {*}$core_outside -max 424  $core_test_inputs
set_input_delay  {*}$core_outside -min 0    $core_test_inputs
set_output_delay {*}$core_outside -max 376  $core_test_outputs
set_output_delay {*}$core_outside -min 0    $core_test_outputs
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Test mode controls
# -----------------------------------------------------------------------------
# Mission mode ties scan_en and test_mode low. scan_en changes only under
# the 250 MHz test clock, and the shift mode times its tree to every SE
# pin against that clock. Holding both here keeps the tree out of the
# core clock's paths without a multicycle exception.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# Both resets pass their own synchronizers on assertion and release, so no
# clock times the ports. The bound keeps each port within one core clock
# period of its synchronizer; their hold checks have no meaning.
set_input_delay  {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay  {*}$cfg_outside  0 [get_ports cfg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The register port crosses by a level handshake through two-flop
# synchronizers, and its data registers load only on a request, so the
# crossings have no fixed phase. The bound of one core period keeps each
# crossing path shorter than the handshake's synchronizer delay, and the
# hold checks between unrelated clocks have no meaning.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
