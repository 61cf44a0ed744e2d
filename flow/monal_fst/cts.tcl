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
set dbu   [$block getDefUnits]
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Cells and spacing of the trunk
set root_gate_master     ICGx4_ASAP7_75t_L
set trunk_buffer_master  BUFx16f_ASAP7_75t_SL
set tap_buffer_master    BUFx12f_ASAP7_75t_SL
set register_root_master BUFx12f_ASAP7_75t_SL
set delay_buffer_master  BUFx4_ASAP7_75t_L
set register_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_repeat_spacing 100.0
set balance_step         16.0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Buffer of the trunk at a point in the strip, driving a new net
proc trunk_buffer {name master x input} {
  set instance [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $instance setLocation [um $x] [um $::trunk_y]
  $instance setOrient [$::trunk_row getOrient]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$instance findITerm Y] connect $output
  $output setSigType CLOCK
  lappend ::trunk_nets $output
  return $output
}

# -----------------------------------------------------------------------------
# Root gates
# -----------------------------------------------------------------------------
# The floorplan stands each tile's root gate under the tile's clock pin.
# The gates are sized up from the RTL's smallest drive, since each drives
# the clock pin of a tile across the strip edge.
set db [ord::get_db]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $root_gate_master]
    lappend gates $inst
  }
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk is a binary tree in x over the eight tile columns, rooted at
# the strip's centre and fed from the west port by a repeated line. Every
# column tap is then the same wire length and the same number of buffers
# from the port, so the sixteen clock pins arrive together. Each tap feeds
# the two root gates of its column and the top's registers nearest to it.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set trunk_row [lindex $rows [expr {[llength $rows] / 2}] 1]
set trunk_y   [expr {[[$trunk_row getBBox] yMin] / double($dbu)}]

# The port's repeater stands at the strip's west end, past the port
# keep-out, and the port drives the 30 um wire to it.
set port_repeat_x [expr {[[$trunk_row getBBox] xMin] / double($dbu) + 1.0}]

set columns {}
foreach gate $gates {
  set x [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2.0 / $dbu}]
  set column [expr {round($x)}]
  dict lappend columns $column $gate
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 8} {
  error "expected eight tile columns of root gates, found [llength $column_xs]"
}

set clock_net  [[$block findBTerm core_clk] getNet]
set sinks      [$clock_net getITerms]
set trunk_nets [list $clock_net]
set trunk_x    [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2.0}]

# Port to the centre, one repeater at the strip's west end and then one per
# spacing, so that the port's driver sees only a short wire
set net   [trunk_buffer clock_trunk_port $trunk_buffer_master $port_repeat_x $clock_net]
set steps [expr {int(ceil(($trunk_x - $port_repeat_x) / $trunk_repeat_spacing))}]
for {set step 1} {$step < $steps} {incr step} {
  set net [trunk_buffer clock_trunk_repeat_$step $trunk_buffer_master \
    [expr {$port_repeat_x + $step * ($trunk_x - $port_repeat_x) / $steps}] $net]
}

# Binary tree down to the column taps
set level_nets [list [trunk_buffer clock_trunk_root $trunk_buffer_master $trunk_x $net]]
set level_xs   [list [list $column_xs]]
set taps {}
for {set level 1} {$level <= 3} {incr level} {
  set next_nets {}
  set next_xs   {}
  foreach parent $level_nets group $level_xs {
    set group [lindex $group 0]
    set half  [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
      set x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
      set name clock_trunk_${level}_[llength $next_nets]
      if {$level == 3} {
        set master $tap_buffer_master
      } else {
        set master $trunk_buffer_master
      }
      lappend next_nets [trunk_buffer $name $master $x $parent]
      lappend next_xs   [list $part]
    }
  }
  set level_nets $next_nets
  set level_xs   $next_xs
}
set taps $level_nets

# Column loads: the root gates, and one register root for the top's
# registers nearest to the column
set register_roots {}
foreach tap $taps column_x $column_xs {
  foreach gate [dict get $columns $column_x] {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
  }
  set root [trunk_buffer clock_registers_[llength $register_roots] $register_root_master $column_x $tap]
  lappend register_roots $root
}
foreach sink $sinks {
  if {![$sink isInputSignal]} continue
  set inst [$sink getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  set nearest 0
  for {set index 1} {$index < 8} {incr index} {
    if {abs($x - [lindex $column_xs $index]) < abs($x - [lindex $column_xs $nearest])} {
      set nearest $index
    }
  }
  $sink disconnect
  $sink connect [lindex $register_roots $nearest]
}
foreach root $register_roots {
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $root]
}

# Trunk rule
# Triple width is given on M6 and M7 only. The kit's rules M6.W.3 and M7.W.3
# forbid a width that is an even multiple of the minimum, and a short
# double-width piece failed them (run top-08). On M4 and M5 the kit allows only
# rectangles, and the router could not join a double-width wire to its vias
# there without a notch (DRT "Rect Only", run top-06).
# The port's own net keeps the default rule: where the double-width wire
# met the M6 pin, the router left three Rect Only markers (run top-07).
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
foreach net $trunk_nets {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets, [llength $taps] column taps at y $trunk_y"
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The builder grows a tree under each register root and on cfg_clk, and
# leaves the trunk as it is. Its long-wire repair stays off, since it
# buffers one branch of the trunk and not its twin.
set_wire_rc -clock -layer M6
set tree_nets [list [[[$block findBTerm cfg_clk] getNet] getName]]
foreach root $register_roots {
  lappend tree_nets [$root getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $register_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -apply_ndr none

set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance to the tiles
# -----------------------------------------------------------------------------
# A tile's registers see its clock pin's arrival plus the tile's own
# insertion, whose mean the view gives as its clock tree path arcs. Each
# column's registers are delayed by a chain of buffers in front of their
# tree until their mean arrival reaches that of the column's tiles.
set channel [open [lindex $macro_views 0]_ss.lib]
set view [read $channel]
close $channel
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_min] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_max]} {
  error "the tile's SS view gives no clock tree path arcs"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2.0}]

# Register and macro clock pins below a net, through the tree's buffers
proc registers_below {net_name} {
  set pins {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set balance_report [open $block_dir/reports/5_cts_balance.txt w]
puts $balance_report [format "%-7s %9s %9s %9s %9s %8s" column tile_pin target before after buffers]
foreach root $register_roots column_x $column_xs index {0 1 2 3 4 5 6 7} {
  set gate      [lindex [dict get $columns $column_x] 0]
  set gate_net  [[$gate findITerm GCLK] getNet]
  set tile_pins [registers_below [$gate_net getName]]
  set target    [expr {[mean_arrival $tile_pins] + $tile_insertion}]
  set registers [registers_below [$root getName]]
  set before    [mean_arrival $registers]
  set arrival   $before
  set root_buffer [[lindex [$root getITerms] 0] getInst]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  set added 0
  while {$target - $arrival > $balance_step / 2 && $added < 40} {
    set input [$root_buffer findITerm A]
    set tap [$input getNet]
    $input disconnect
    set delayed [trunk_buffer clock_delay_${index}_$added $delay_buffer_master $column_x $tap]
    $input connect $delayed
    incr added
    estimate_parasitics -placement
    set arrival [mean_arrival $registers]
  }
  puts $balance_report [format "%-7d %9.1f %9.1f %9.1f %9.1f %8d" $index \
    [mean_arrival $tile_pins] $target $before $arrival $added]
}
close $balance_report
detailed_placement
estimate_parasitics -placement
report_clock_latency > $block_dir/reports/5_cts_latency.txt
report_checks -path_delay min -group_path_count 200 -format end -digits 1 \
  > $block_dir/reports/5_cts_hold_before.txt
write_db $block_dir/5_cts_tree.odb

# -----------------------------------------------------------------------------
# Electrical, setup and hold repair
# -----------------------------------------------------------------------------
# Every input port needs about 40 ps of hold delay, since the 5% derates
# act on some 630 ps of insertion, and the buffers gather at the strip's
# west end behind the ports. The kit's hold cells, which the platform bars
# with its other *xp* cells, give that delay with a third of the cells.
set setup_margin 10
set hold_margin  10
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]
# test_mode reaches the root gates' test enables and the reset bypasses.
# Repair skips a net under case analysis, so the pin is free while repair
# buffers it (run top-07 left it unbuffered, 17.95 ns of slew).
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
flow_repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
flow_repair_timing $setup_margin $hold_margin

# Hold buffers crowd the strip's west end, in front of the port registers,
# so legalization may move cells up to 150 um along the strip.
detailed_placement -max_displacement {150 6}
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
flow_report 5_cts
write_db $block_dir/5_cts.odb
