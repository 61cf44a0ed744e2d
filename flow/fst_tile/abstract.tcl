# =============================================================================
# abstract.tcl  fst_tile LEF and Liberty view from the routed database
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
set block_dir $::env(BLOCK_DIR)
set corner    $::env(FLOW_CORNERS)

flow_load_db $block_dir/6_route.odb

# The view is written without the ports' driving cell, which
# write_timing_model would otherwise add into every arc, and without the
# clock uncertainty, which the top applies at its own checks.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_clock_uncertainty .*$} $constraints {} constraints
set view_sdc $block_dir/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $block_dir/6_final_$corner.spef

write_timing_model -library_name fst_tile_$corner -cell_name fst_tile $block_dir/fst_tile_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $block_dir/fst_tile.lef
  write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $block_dir/fst_tile.v
}
