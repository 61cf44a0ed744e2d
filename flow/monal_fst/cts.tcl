# =============================================================================
# cts.tcl  monal_fst clock trunk, root gates and repair
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/mirror.tcl
source $::env(FLOW_DIR)/monal_fst/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
flow_read_constraints $::env(SDC_FILE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Cells and spacing of the trunk
# The spacing is near the optimum of the repeater on M6 at the extraction's
# resistance, which is that of the minimum width whatever the rule's width.
set root_gate_master     ICGx5p33DC_ASAP7_75t_SL
set trunk_buffer_master  BUFx12f_ASAP7_75t_SL
set register_root_master BUFx12f_ASAP7_75t_SL
set register_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set trunk_repeat_spacing 130.0

# Delay chains, masters from the slowest
set head_master          BUFx6f_ASAP7_75t_L
set delay_masters        {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
                          BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set balance_tolerance    2.0
set short_chain_limit    40.0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Buffer in the trunk's row, driving a new net
proc place_buffer {name master x input} {
  set instance [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $instance setLocation [um $x] [um $::trunk_y]
  $instance setOrient [$::trunk_row getOrient]
  $instance setPlacementStatus PLACED
  [$instance findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  [$instance findITerm Y] connect $output
  return $instance
}

# Buffer ahead of some loads of one net
proc delay_before {loads name master x} {
  set buffer [place_buffer $name $master $x [[lindex $loads 0] getNet]]
  set output [[$buffer findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $buffer
}

proc remove_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Rising-edge arrival at pins, mean in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers ahead of the anchor, the chain's last cell or the cell it
# drives, until the pins' mean arrival is within the tolerance of the
# target. Each takes the slowest master that does not overshoot. One that
# overshoots by more than the gap it closes, even with the cell before it
# trimmed, is taken out again.
# A net whose pins change loses its parasitics, so a chain grows only
# between cells that stand together, where the wires are negligible.
proc grow_chain {chain anchor pins target prefix x} {
  set arrival [mean_arrival $pins]
  while {$target - $arrival > $::balance_tolerance && [llength $chain] < 30} {
    set buffer [delay_before [list [$anchor findITerm A]] ${prefix}_[llength $chain] \
      [lindex $::delay_masters 0] $x]
    foreach master $::delay_masters {
      $buffer swapMaster [$::db findMaster $master]
      set trial [mean_arrival $pins]
      if {$trial <= $target + $::balance_tolerance} {
        break
      }
    }
    if {$trial - $target > $target - $arrival} {
      set middle [lrange $chain 1 end-[expr {[lindex $chain end] eq $anchor}]]
      set kept 0
      if {$middle ne {}} {
        set previous [lindex $middle end]
        set master   [[$previous getMaster] getName]
        trim_chain [list $previous $buffer] $pins $target
        set trial [mean_arrival $pins]
        set kept  [expr {abs($trial - $target) < $target - $arrival}]
        if {!$kept} {
          $previous swapMaster [$::db findMaster $master]
        }
      }
      if {!$kept} {
        remove_buffer $buffer
        break
      }
    }
    set arrival $trial
    if {[lindex $chain end] eq $anchor} {
      set chain [linsert $chain end-1 $buffer]
    } else {
      lappend chain $buffer
    }
  }
  return $chain
}

# Two cells inside a chain take the pair of masters that comes closest to
# the target. Only cells between two others of the chain are changed, since
# a change of master drops the parasitics of the cell's nets.
proc trim_chain {cells pins target} {
  if {$cells eq {}} {
    return
  }
  set original {}
  foreach cell $cells {
    lappend original [[$cell getMaster] getName]
  }
  set best [list [expr {abs([mean_arrival $pins] - $target)}] $original]
  foreach first $::delay_masters {
    foreach second $::delay_masters {
      set masters [lrange [list $first $second] end-[expr {[llength $cells] - 1}] end]
      foreach cell $cells master $masters {
        $cell swapMaster [$::db findMaster $master]
      }
      set error [expr {abs([mean_arrival $pins] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $masters]
      }
    }
  }
  foreach cell $cells master [lindex $best 1] {
    $cell swapMaster [$::db findMaster $master]
  }
}

# A cell on a net with real wire takes the master that comes closest to
# the target, with the parasitics estimated again for each
proc choose_master {cell pins target} {
  set best {}
  foreach master $::delay_masters {
    $cell swapMaster [$::db findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$best eq {} || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  $cell swapMaster [$::db findMaster [lindex $best 1]]
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Root gates
# -----------------------------------------------------------------------------
# The floorplan stands each tile's root gate under the tile's clock pin.
# The gates are sized up from the RTL's smallest drive, since each drives
# the clock pin of a tile across the strip edge. A gate is centred on the
# pin again and legalized with the trunk, since the wider cell can land on
# a tap cell.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tile_pin {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set tile_pin $iterm
    }
  }
  $inst swapMaster [$db findMaster $root_gate_master]
  if {$tile_pin ne {}} {
    set site  [[lindex [$block getRows] 0] getSite]
    set width [$site getWidth]
    set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
    set pin_x [expr {([[$tile_pin getBBox] xMin] + [[$tile_pin getBBox] xMax]) / 2}]
    set x [expr {$pin_x - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$row_x + round(double($x - $row_x) / $width) * $width}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x [[$inst getBBox] yMin]
  }
  lappend gates $inst
}

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# The trunk is one repeated line east along the strip's middle row, from a
# repeater past the west port keep-out to the last tile column. Each column
# taps the line as it passes, and every column but the last delays its
# taps until its tiles' clock pins meet the last column's. The latest
# clock pin thus sees only the port, the line's repeaters and its gate.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] $row]
}
set rows [lsort -integer -index 0 $rows]
set trunk_row [lindex $rows [expr {[llength $rows] / 2}] 1]
set trunk_y   [expr {[[$trunk_row getBBox] yMin] / double($dbu)}]
set port_repeat_x [expr {[[$trunk_row getBBox] xMin] / double($dbu) + 1.0}]

set columns {}
foreach gate $gates {
  set x [expr {([[$gate getBBox] xMin] + [[$gate getBBox] xMax]) / 2.0 / $dbu}]
  dict lappend columns [expr {round($x)}] $gate
}
set column_xs [lsort -real [dict keys $columns]]
if {[llength $column_xs] != 8} {
  error "expected eight tile columns of root gates, found [llength $column_xs]"
}

# Repeaters at equal spacing up to the last column
set clock_net [[$block findBTerm core_clk] getNet]
set sinks     [$clock_net getITerms]
set span      [expr {[lindex $column_xs end] - $port_repeat_x}]
set segments  [expr {int(ceil($span / $trunk_repeat_spacing))}]
set spacing   [expr {$span / $segments}]
set repeater  [place_buffer clock_trunk_port $trunk_buffer_master $port_repeat_x $clock_net]
set trunk_nets [list [[$repeater findITerm Y] getNet]]
for {set step 1} {$step < $segments} {incr step} {
  set repeater [place_buffer clock_trunk_$step $trunk_buffer_master \
    [expr {$port_repeat_x + $step * $spacing}] [lindex $trunk_nets end]]
  lappend trunk_nets [[$repeater findITerm Y] getNet]
}

# Column taps: the two root gates, and the head of the chain to the root
# of the top's registers nearest to the column
set register_heads {}
set register_roots {}
foreach column_x $column_xs index {0 1 2 3 4 5 6 7} {
  set step [expr {min(int(($column_x - $port_repeat_x) / $spacing), $segments - 1)}]
  set tap  [lindex $trunk_nets $step]
  foreach gate [dict get $columns $column_x] {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $tap
  }
  set head [place_buffer clock_register_delay_${index}_0 [lindex $delay_masters 0] $column_x $tap]
  set root [place_buffer clock_registers_$index $register_root_master $column_x [[$head findITerm Y] getNet]]
  lappend register_heads $head
  lappend register_roots [[$root findITerm Y] getNet]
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
foreach net $trunk_nets {
  $net setSigType CLOCK
}

# Trunk rule
# Double spacing on M4 to M7 keeps the coupling off the trunk. The kit's
# extraction rules give a wider wire the resistance of a single one (the
# triple-width trunk of run top-10 read 11.8 ohm/um on M6), so a wider rule
# would only add capacitance, and it made the global route's estimate
# disagree with the extraction.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk_nets] nets at $spacing um spacing, y $trunk_y"
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Balance the tile columns
# -----------------------------------------------------------------------------
# Arrivals are read without the derates, as the budget counts them. Clock
# wires are estimated at the trunk's extracted values per um of Steiner
# length, vias included (run top-10), where the double spacing gives a third
# less capacitance than the layer's fitted value. The register trees get
# the same values, which reads their short wires a little fast.
set_wire_rc -clock -resistance 0.0148 -capacitance 0.150
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement

# A pin's arrival can be read only once the timing graph is built
sta::worst_slack_cmd max
set tile_pins {}
foreach column_x $column_xs {
  set pins {}
  foreach gate [dict get $columns $column_x] {
    set gate_net [[$gate findITerm GCLK] getNet]
    lappend pins {*}[get_pins -of_objects [get_nets [$gate_net getName]] -filter "direction == input"]
  }
  lappend tile_pins $pins
}

# Chains are made before the target is read, since they lighten the
# line's load. A column that is early by less than two buffers gets one
# buffer, whose master is chosen, and any other early column a head on
# the line and a tail at its gates, with buffers added between them.
set natural {}
foreach pins $tile_pins {
  lappend natural [mean_arrival $pins]
}
set latest [tcl::mathfunc::max {*}$natural]
set tile_chains {}
foreach column_x $column_xs index {0 1 2 3 4 5 6 7} arrival $natural {
  set loads [list [[lindex $register_heads $index] findITerm A]]
  foreach gate [dict get $columns $column_x] {
    lappend loads [$gate findITerm CLK]
  }
  set chain {}
  if {$latest - $arrival > $short_chain_limit} {
    set tail  [delay_before $loads clock_tile_delay_${index}_1 $head_master $column_x]
    set chain [list [delay_before [list [$tail findITerm A]] clock_tile_delay_${index}_0 \
      $head_master $column_x] $tail]
  } elseif {$latest - $arrival > $balance_tolerance} {
    set chain [list [delay_before $loads clock_tile_delay_${index}_0 $head_master $column_x]]
  }
  lappend tile_chains $chain
}

# The target is the latest column without a chain
proc line_target {} {
  set target 0.0
  foreach pins $::tile_pins chain $::tile_chains {
    if {$chain eq {}} {
      set target [expr {max($target, [mean_arrival $pins])}]
    }
  }
  return $target
}
estimate_parasitics -placement
set target [line_target]
foreach pins $tile_pins chain $tile_chains {
  if {[llength $chain] == 1} {
    choose_master $chain $pins $target
  }
}
set target [line_target]
set grown {}
foreach column_x $column_xs index {0 1 2 3 4 5 6 7} pins $tile_pins chain $tile_chains {
  if {[llength $chain] > 1} {
    set chain [grow_chain $chain [lindex $chain end] $pins $target clock_tile_delay_${index} $column_x]
    trim_chain [lrange [lrange $chain 1 end-1] end-1 end] $pins $target
  }
  lappend grown $chain
}
set tile_chains $grown

# Legalized, the chains' cells move a little, so they are trimmed once
# more on the new wires. A column still off the target has the master of
# its last cell chosen as well.
detailed_placement
estimate_parasitics -placement
foreach pins $tile_pins chain $tile_chains {
  trim_chain [lrange [lrange $chain 1 end-1] end-1 end] $pins $target
  if {$chain ne {} && abs([mean_arrival $pins] - $target) > $balance_tolerance} {
    choose_master [lindex $chain end] $pins $target
  }
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
# The builder grows a tree under each register root and on cfg_clk, and
# leaves the trunk as it is. Its long-wire repair stays off, since it would
# buffer the balanced line.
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
unset_timing_derate
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Balance the registers
# -----------------------------------------------------------------------------
# A tile's registers see its clock pin's arrival plus the tile's own
# insertion, whose mean the view gives as its clock tree path arcs. Every
# column's registers are delayed by a chain of buffers in front of their
# root until their mean arrival meets one target, the tiles' mean, so that
# the top's registers agree across columns as well as with the tiles.
set channel [open [lindex $macro_views 0]_ss.lib]
set view [read $channel]
close $channel
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_min] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> tile_max]} {
  error "the tile's SS view gives no clock tree path arcs"
}
set tile_insertion [expr {($tile_min + $tile_max) / 2.0}]

# Register clock pins below a net, through the tree's buffers. The
# builder's dummy loads are left out.
proc registers_below {net_name} {
  set pins {}
  set pending [list [get_nets $net_name]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set tile_pin_mean   [mean_arrival [concat {*}$tile_pins]]
set register_target [expr {$tile_pin_mean + $tile_insertion}]
set register_pins   {}
set register_before {}
set register_chains {}
foreach root $register_roots head $register_heads column_x $column_xs index {0 1 2 3 4 5 6 7} {
  set registers [registers_below [$root getName]]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set root_buffer [$iterm getInst]
    }
  }
  lappend register_pins   $registers
  lappend register_before [mean_arrival $registers]
  set chain [grow_chain [list $head] $root_buffer $registers $register_target \
    clock_register_delay_${index} $column_x]
  trim_chain [lrange [lrange $chain 1 end] end-1 end] $registers $register_target
  lappend register_chains $chain
}
detailed_placement
estimate_parasitics -placement
foreach registers $register_pins chain $register_chains {
  trim_chain [lrange [lrange $chain 1 end] end-1 end] $registers $register_target
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_*_delay_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement

set balance_report [open $block_dir/reports/5_cts_balance.txt w]
puts $balance_report [format "Tile clock pins, ps without derates, target %.1f" $target]
puts $balance_report [format "%-7s %9s %9s %9s %8s" column x natural after buffers]
foreach column_x $column_xs index {0 1 2 3 4 5 6 7} pins $tile_pins arrival $natural chain $tile_chains {
  puts $balance_report [format "%-7d %9.1f %9.1f %9.1f %8d" $index $column_x $arrival [mean_arrival $pins] \
    [llength $chain]]
}
puts $balance_report ""
puts $balance_report [format "Registers, ps without derates, target %.1f (tile pins %.1f, tile insertion %.1f)" \
  $register_target $tile_pin_mean $tile_insertion]
puts $balance_report [format "%-7s %9s %9s %9s %9s %9s %8s" column registers before after earliest latest buffers]
foreach index {0 1 2 3 4 5 6 7} registers $register_pins before $register_before chain $register_chains {
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts $balance_report [format "%-7d %9d %9.1f %9.1f %9.1f %9.1f %8d" $index [llength $registers] $before \
    [mean_arrival $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $chain]]
}
close $balance_report

flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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

flow_mirror

check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
flow_report 5_cts
write_db $block_dir/5_cts.odb
