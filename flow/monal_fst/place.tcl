# =============================================================================
# place.tcl  monal_fst global placement, scan chains and repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/place_finish.tcl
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
# Port enable copies
# -----------------------------------------------------------------------------

# Each copy of the core port enable is fixed at the end of the strip row
# nearest its edge's handshake pins, before the spares and the placer take
# the row ends. A placed copy would not stay there, because global
# placement starts every movable cell afresh. The long wire is left on the
# copy's input from the synchronizer, which has the whole period.
# Synthesis may name a copy after the net it drives at the top.
set enable_ports {
  west {cmt_ready cmd_ready}
  east {chl_valid qry_valid}
}
foreach {edge ports} $enable_ports {
  set copies {}
  foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {([string match "u_reset_control.port_enable_${edge}_q*" $name]
         || [string match "core_port_enable_${edge}\$*" $name])
        && ([string match SDF* $master] || [string match DFF* $master])} {
      lappend copies $inst
    }
  }
  if {![llength $copies]} {
    error "no port enable register for the $edge ports"
  }

  set pin_y 0.0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      error "port $port has no pin"
    }
    set box [$bterm getBBox]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $ports]}]
  }
  set row ""
  foreach candidate [$block getRows] {
    set box      [$candidate getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)}]
    if {$row eq "" || $distance < $nearest} {
      set row     $candidate
      set nearest $distance
    }
  }
  set row_box [$row getBBox]
  set site    [[$row getSite] getWidth]

  set blockers {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend blockers [list [$box xMin] [$box xMax]]
    }
  }
  # West copies walk east from the row start, east copies west from its end.
  set step [expr {$edge eq "west" ? $site : -$site}]
  foreach copy $copies {
    set width [[$copy getMaster] getWidth]
    set x [expr {$edge eq "west" ? [$row_box xMin] : [$row_box xMax] - $site * int(ceil(double($width) / $site))}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach blocker $blockers {
        lassign $blocker left right
        if {$x < $right && $x + $width > $left} {
          incr x $step
          set moved 1
        }
      }
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        error "no free site for [$copy getName] in row [$row getName]"
      }
    }
    $copy setOrient [$row getOrient]
    $copy setLocation $x [$row_box yMin]
    $copy setPlacementStatus FIRM
    lappend blockers [list $x [expr {$x + $width}]]
    puts [format "port enable %s at (%.3f, %.3f) for %s" [$copy getName] \
      [expr {$x / double([$block getDefUnits])}] [expr {[$row_box yMin] / double([$block getDefUnits])}] $ports]
  }
}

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
# Spare cells
# -----------------------------------------------------------------------------

# Two lines of groups, a quarter of the strip from each edge, keep the
# strip's middle row free for the clock trunk.
spare_place 50 4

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
set members [scan_order_clocks {cfg_clk 8 core_clk 9}]
set chains  [scan_stitch_chains $members {core_rst_n cfg_rst_n} $block_dir/reports/4_place_scan_chains.csv]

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
# Scan enable tree
# -----------------------------------------------------------------------------
# Branches of four along the 700 um strip, so that each level halves the
# longest wire from the west port instead of fanning out from it.
source $::env(FLOW_DIR)/common/enable_tree.tcl
enable_tree_build scan_en 24 4 BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Setup repair, legalization and reports
# -----------------------------------------------------------------------------
flow_place_finish $block_dir

