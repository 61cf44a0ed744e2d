# =============================================================================
# cts.tcl  fst_tile clock tree, hold and setup repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/mirror.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The tree is estimated on M5 (19 ohm/um) rather than the platform's
# 51 ohm/um average, since its trunks are routed on M4 and M5.
set_wire_rc -clock -layer M5
repair_clock_inverters

# The clock gates come from the RTL at the smallest drive, which alone
# cost 20 ps at SS in front of 500 to 1,000 sinks.
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "ICGx1_ASAP7_75t_L"} {
    replace_cell $inst ICGx4_ASAP7_75t_L
  }
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box   [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set spine_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows      [lsort -integer -index 0 $rows]
set row_box   [[lindex $rows 0 1] getBBox]
set site_step [[[lindex $rows 0 1] getSite] getWidth]

# Buffer on the site nearest to x, y (um), driving a new clock net
proc clock_buffer {name master x y input} {
  global block db dbu rows row_box site_step
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set row [lindex $rows 0]
  foreach entry $rows {
    if {abs([lindex $entry 0] - $y * $dbu) < abs([lindex $row 0] - $y * $dbu)} {
      set row $entry
    }
  }
  set width [[$inst getMaster] getWidth]
  set left  [expr {max([$row_box xMin], min([$row_box xMax] - $width, round($x * $dbu) - $width / 2))}]
  set left  [expr {[$row_box xMin] + ($left - [$row_box xMin]) / $site_step * $site_step}]
  $inst setOrient [[lindex $row 1] getOrient]
  $inst setLocation $left [lindex $row 0]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc load_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [expr {[llength $iterms] * double($::dbu)}]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc clock_band {y} {
  if {$y < $::clock_band_south} {
    return south
  } elseif {$y < $::clock_band_north} {
    return middle
  }
  return north
}

# Gates and registers of the clock pin, by band
set gates     {}
set registers [dict create south {} middle {} north {}]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    set box [$inst getBBox]
    dict lappend registers [clock_band [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $iterm
  }
  $iterm disconnect
}

# Spine
# The pin drives two taps on the line straight above it. A gate hangs on
# the tap of the band that holds the centre of its registers, and each
# band's free registers get a root of their own on the same tap, so every
# gate and root is a single buffer from the pin. The north band has no tap,
# because a third buffer in series cost more than the wire it saved.
# The value gate's registers spread over the whole lower half of the tile,
# which gives it the deepest tree of all, so it hangs on the earlier south
# tap wherever the centre of its registers falls.
set tap_nets [dict create \
  south  [clock_buffer clock_spine_south  $clock_spine_buffer $spine_x $clock_tap_south_y  $clock_net] \
  middle [clock_buffer clock_spine_middle $clock_spine_buffer $spine_x $clock_tap_middle_y $clock_net]]
dict set tap_nets north [dict get $tap_nets middle]

set gate_names [lmap gate $gates {$gate getName}]
foreach name $clock_south_gates {
  if {$name ni $gate_names} {
    error "clock gate $name of the south tap is not in the netlist"
  }
}

set tree_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set band [clock_band [lindex [load_centre $loads] 1]]
  if {$band eq "north"} {
    set band middle
  }
  if {[$gate getName] in $clock_south_gates} {
    set band south
  }
  [$gate findITerm CLK] connect [dict get $tap_nets $band]
  lappend tree_nets [$gated_net getName]
}
foreach band {south middle north} {
  set sinks [dict get $registers $band]
  lassign [load_centre $sinks] x y
  set root_net [clock_buffer clock_root_$band $clock_spine_buffer $x $y [dict get $tap_nets $band]]
  foreach iterm $sinks {
    $iterm connect $root_net
  }
  lappend tree_nets [$root_net getName]
}

# Trees under the gates and roots
# The builder balances each net's tree on its own, so the spread between
# bands is what the spine leaves. Leaf clusters of 30 sinks on BUFx12f
# save a tree level against 16 on BUFx8 at SS.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_buffer BUFx12f_ASAP7_75t_SL \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew > $block_dir/reports/5_cts_skew.txt
report_clock_latency > $block_dir/reports/5_cts_latency.txt

# -----------------------------------------------------------------------------
# Electrical, setup and hold repair
# -----------------------------------------------------------------------------
# Hold is repaired 10 ps beyond the limit, since flat timing at the top
# reads hold inside a tile a few picoseconds worse than the tile alone.
set setup_margin 10
set hold_margin  10
detailed_placement
estimate_parasitics -placement
flow_repair_design
estimate_parasitics -placement
flow_repair_timing $setup_margin $hold_margin
detailed_placement

flow_mirror

check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
flow_report 5_cts
write_db $block_dir/5_cts.odb
