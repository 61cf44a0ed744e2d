# =============================================================================
# monal_fst_shift.sdc  Top constraints, scan shift mode
# =============================================================================
# Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# The tester shifts both domains at 250 MHz.
create_clock -name core_clk -period 4000 [get_ports core_clk]
create_clock -name cfg_clk  -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk cfg_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The tester holds test_mode high for the whole test, which opens every
# clock gate and bypasses the reset synchronizers. scan_en is timed below,
# since the capture after a shift needs the scan enable tree settled at
# every SE pin.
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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Scan ports
# The tester launches scan_in and samples scan_out half a shift period
# from the edge. Chain 8 runs on cfg_clk, every other chain on core_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay  {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports {scan_in[8]}]
set_input_delay  {*}$cfg_outside  -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside  -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside  -min 0    [get_ports {scan_out[8]}]

# Scan enable
# The tester changes scan_en between 1.0 and 2.0 ns after an edge of the
# test clock, which drives both clock ports. The window is given against
# each clock, and where it meets the other clock's registers the crossing
# bound of this mode's period replaces the functional one below. The
# cfg_clk registers' SE pins exist only after scan insertion, so the bound
# to them matches no path in the synthesized netlist.
set_input_delay  {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay  {*}$core_outside -min 1000 [get_ports scan_en]
set_input_delay  {*}$cfg_outside  -max 2000 [get_ports scan_en] -add_delay
set_input_delay  {*}$cfg_outside  -min 1000 [get_ports scan_en] -add_delay
set_max_delay 4000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Functional ports keep their mission-mode budgets, so that every input
# and output stays constrained in this mode.
set core_inputs  [get_ports {cmt_valid cmt_data[*] cmd_valid cmd_data[*] chl_ready qry_ready}]
set core_outputs [get_ports {cmt_ready cmd_ready chl_valid chl_data[*] qry_valid qry_index[*]}]
set_input_delay  {*}$core_outside -max 424 $core_inputs
set_input_delay  {*}$core_outside -min 0   $core_inputs
set_output_delay {*}$core_outside -max 376 $core_outputs
set_output_delay {*}$core_outside -min 0   $core_outputs
set cfg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0    $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------
# In test mode the resets bypass their synchronizers and reach the
# registers straight from the ports. As in the functional mode, the bound
# is one period of this mode's core clock (4000 ps at the specification's
# 250 MHz shift), so that the tester's reset reaches every register within
# one shift cycle; their hold checks have no meaning.
set_input_delay  {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay  {*}$cfg_outside  0 [get_ports cfg_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------
# The functional crossings keep their bound of one core period. No scan
# chain crosses between the clocks, and the hold checks between them have
# no meaning.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
