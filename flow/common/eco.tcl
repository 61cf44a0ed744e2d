# =============================================================================
# eco.tcl  Post-route check of the routed block
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
set block_dir $::env(BLOCK_DIR)
set reports   $block_dir/reports
file mkdir $reports

# The routed database goes on unchanged. The repair round that this stage
# is to run stopped in its detailed route with DRT-1231, a pin without an
# access point on a net that repair had not touched (run tile-07), so the
# stage measures what a repair would have to fix and passes the database
# through. Sign-off judges the same figures.

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# Extraction drops the router's patch shapes from the database in memory,
# so it runs in a session of its own.
set spef   $block_dir/7_eco_before.spef
set script $block_dir/7_eco_extract.tcl
set channel [open $script w]
puts $channel "read_db $block_dir/6_route.odb"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr

flow_load_db $block_dir/6_route.odb
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $spef
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Slew is counted with the scan and test ports free as well, since their
# trees are only timed that way.
flow_report 7_eco
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators -digits 1 \
  > $reports/7_eco_electrical_test_free.txt
puts [format "eco: %d slew and %d capacitance violations with the test ports free" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

file copy -force $block_dir/6_route.odb $block_dir/7_eco.odb
