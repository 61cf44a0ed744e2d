# =============================================================================
# cts.tcl  monal_fst clock trunk, root gates and repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/monal_fst/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
set block [ord::get_db_block]
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The root gates stand under the tiles' clock pins from the floorplan. The
# builder balances the top's registers against each tile's insertion delay,
# which it reads from the clock tree path arcs of the tile's view.
set_wire_rc -clock -layer M6
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
  -repair_clock_nets

# Trunk rule
# Every core clock net that drives no register, from the port through the
# buffers to the root gates and the tiles' clock pins, gets twice the
# width and spacing.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set pending [list [[$block findBTerm core_clk] getNet]]
set trunk_nets {}
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set next    {}
  set leaf    0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [$output getNet]
        }
      }
    } elseif {[string match ICG* $master]} {
      lappend next [[$inst findITerm GCLK] getNet]
    } elseif {![[$inst getMaster] isBlock]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
  lappend pending {*}$next
}
puts "clock trunk: [llength $trunk_nets] nets under the clock_trunk rule"

set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $block_dir/reports/5_cts_latency.txt

# -----------------------------------------------------------------------------
# Electrical, setup and hold repair
# -----------------------------------------------------------------------------
set setup_margin 10
set hold_margin  10
detailed_placement
estimate_parasitics -placement
flow_repair_design
estimate_parasitics -placement
flow_repair_timing $setup_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
flow_report 5_cts
write_db $block_dir/5_cts.odb
