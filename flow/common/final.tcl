# =============================================================================
# final.tcl  Extraction, final timing, netlist and DEF
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/7_eco.odb
set ::clock_tree_built 1

# The DEF for the GDS is written first, because extract_parasitics drops
# the router's patch shapes from the database.
write_def $block_dir/6_final.def

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------
# The kit has one extraction deck, so each corner's SPEF is the same
# extraction under that corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_dir/6_final.spef
foreach corner {ss tt ff} {
  file copy -force $block_dir/6_final.spef $block_dir/6_final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $block_dir/6_final_$corner.spef
}

# Constraints after the parasitics, as sign-off reads them
# The port budgets take their reference register from the clock arrivals
# when the constraints are read, so an earlier read times the ports on
# estimated clock wires.
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reports and views
# -----------------------------------------------------------------------------
flow_report 6_final
report_clock_skew > $block_dir/reports/6_final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $block_dir/reports/6_final_electrical.txt

# Taps, fill and decaps have no Liberty view, so they are left out by master.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $block_dir/6_final.v
