# =============================================================================
# place.tcl  monal_fst global placement, scan chains and repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/monal_fst/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/3_pdn.odb
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# The buffers go in ahead of global placement, which spreads them along the
# strip with their registers instead of packing them at the west end. Each
# input needs some 40 ps of hold delay, because the 5% derates act on about
# 630 ps of insertion, so the input buffer is the kit's hold buffer and
# carries that delay itself.
# buffer_ports skips an input under case analysis, so test_mode is free
# while the buffers go in.
unset_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -buffer_cell HB4xp67_ASAP7_75t_L
set_case_analysis 0 [get_ports test_mode]
set_dont_use [get_lib_cells HB4xp67_ASAP7_75t_L]
buffer_ports -outputs

# -----------------------------------------------------------------------------
# Strip fence
# -----------------------------------------------------------------------------

# The top's cells are fenced into the strip rows for global placement.
# Without the fence the placer starts them over the tiles and channels and
# diverges. Repair buffers join no group, so the fence goes once the
# cells are placed, and the rows alone keep them in the strip.
set strip_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$strip_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] strip_x0 strip_y0 strip_x1 strip_y1
  }
  set strip_x0 [expr {min($strip_x0, [$box xMin])}]
  set strip_y0 [expr {min($strip_y0, [$box yMin])}]
  set strip_x1 [expr {max($strip_x1, [$box xMax])}]
  set strip_y1 [expr {max($strip_y1, [$box yMax])}]
}
set strip_region [odb::dbRegion_create $block strip]
odb::dbBox_create $strip_region $strip_x0 $strip_y0 $strip_x1 $strip_y1
$strip_region setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create $strip_region strip]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    $strip_group addInst $inst
  }
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Routability mode stays off. Its cell inflation spread each logic cone
# along the thin strip and cost 107 ps in top-02.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip_region

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# The tiles' chains 0 to 7 are wired in RTL. The top's own flops form
# chain 8 on cfg_clk and chain 9 on core_clk, so that no chain changes
# clock and none needs a lockup latch. Each runs west to east along the
# strip, from its scan_in pin to its scan_out pin.
set domains {cfg_clk 8 core_clk 9}
set members [dict create 8 {} 9 {}]
foreach flop [scan_flops] {
  set root [scan_clock_root $flop]
  if {![dict exists $domains $root]} {
    error "flop [$flop getName] is clocked from $root"
  }
  dict lappend members [dict get $domains $root] [concat [scan_location $flop] [list $flop]]
}
set chains {}
dict for {chain placed} $members {
  set flops {}
  foreach entry [lsort -integer -index 0 $placed] {
    lappend flops [lindex $entry 2]
  }
  set flops [scan_safe_end $flops {core_rst_n cfg_rst_n}]
  scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
}
scan_report $block_dir/reports/4_place_scan_chains.csv $chains

# The stitch joins each chain's scan_out port to its last flop's output
# net, in place of the port's buffer, and that net may feed logic too (run
# top-07: scan_out[9] met logic with no buffer between). Each of the top's
# two ports gets a buffer of its own beside that flop; repair then sizes
# the wire to the port.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach chain [dict keys $members] {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net   [$bterm getNet]
  set index [lsearch -exact $chains "scan_out\[$chain\]"]
  set last  [lindex [lindex $chains [expr {$index + 1}]] end]
  set buffer   [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}
flow_check_constraints

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Setup repair and legalization
# -----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
estimate_parasitics -placement
flow_report 4_place
write_db $block_dir/4_place.odb

