# =============================================================================
# views.tcl  LEF, netlist and Liberty view of one corner
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
set design    $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set view_dir  $::env(VIEW_DIR)
set stage     $::env(STAGE)
set corner    $::env(FLOW_CORNERS)

flow_load_db $block_dir/$stage.odb

# The view is written without the ports' driving cell and load, which
# write_timing_model would otherwise add into every arc, and without the
# clock uncertainty, which the top applies at its own checks.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_load .*$} $constraints {} constraints
regsub -all -line {^set_clock_uncertainty .*$} $constraints {} constraints
set view_sdc $view_dir/${design}_$corner.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

# Parasitics
# A routed block is read with its extraction. The placed tile, whose views
# serve only the top's early checks, has ideal clocks and estimated wires.
if {$stage eq "7_eco"} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $block_dir/6_final_$corner.spef
} else {
  read_sdc $view_sdc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
}
