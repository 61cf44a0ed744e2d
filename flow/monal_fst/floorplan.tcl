# =============================================================================
# floorplan.tcl  monal_fst tile rows, strip, pins and root gates
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/monal_fst/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_netlist $block_dir/1_synth.v monal_fst
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------

# Tiles are found by their generate index, gen_tile[i].u_tile. Row A holds
# the first half, row B the second.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fst_tile"} continue
  if {![regexp {^gen_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    error "tile [$inst getName] is not named gen_tile\[i\].u_tile"
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
if {$tile_count < 2 || $tile_count % 2} {
  error "found $tile_count tiles, expected an even count"
}
set row_length  [expr {$tile_count / 2}]
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------

# The strip between the rows holds the top's own cells, with their scan
# flops, at the starting utilization over the width of the die, times the
# strip allowance. The allowance is for routing, not cells: at 60% alone
# (11 rows) the placer diverged, and at 20 rows the global route after the
# clock tree overflowed at the strip's west end, where the port buffers
# and the row-start chain wires meet.
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_area   [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
set cell_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set row_height   0.270
set die_width    [expr {2 * $end_channel + $row_length * $tile_width + ($row_length - 1) * $tile_channel}]
set strip_width  [expr {$die_width - 2 * $core_margin}]
set strip_rows   [expr {max(2, round($cell_area * (1 + $strip_allowance) / $utilization / $strip_width / $row_height))}]
set strip_height [expr {$strip_rows * $row_height}]

# Row B's origin is moved so that its mirrored chain pins land on M4
# tracks, and row A's so that its own pins do.
set m4_pitch  0.048
set row_b_y   $edge_channel
set row_b_y   [expr {$row_b_y + fmod(0.024 - $row_b_y - $tile_height + 100 * $m4_pitch, $m4_pitch)}]
# One empty row height lies between the strip and each row of tiles. Where
# the strip's outer rails lay on the tiles' edges, the power grid could
# drop no via on them beside the tiles' blockages, and the two VSS rails
# were fed only from their east ends: 232 mV of drop all along the strip's
# bottom and top rows (run top-07).
set strip_y0  [expr {$row_height * ceil(($row_b_y + $tile_height - $core_margin) / $row_height) + $core_margin + $row_height}]
set strip_y1  [expr {$strip_y0 + $strip_height}]
set row_a_y   [expr {$m4_pitch * ceil(($strip_y1 + $row_height) / $m4_pitch)}]
set die_height [expr {$row_height * ceil(($row_a_y + $tile_height + $edge_channel) / $row_height)}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Only the strip keeps rows, so the channels stay free of cells.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $strip_y0 - 0.001 || [um [$box yMax]] > $strip_y1 + 0.001} {
    odb::dbRow_destroy $row
  }
}

# Port keep-out
# The strip's rows start some 30 um from the west edge. The end channel and
# the strip's first tracks then carry the row-start chain wires of the
# first tiles, and the port wires reach their buffers over the tiles on M6
# instead of crowding into the strip's end.
set site_width 0.054
set keepout_x  [expr {$site_width * round(($core_margin + $port_keepout) / $site_width)}]
foreach row [$block getRows] {
  set box    [$row getBBox]
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set sites  [expr {int(([$box xMax] - round($keepout_x * $dbu)) / [$site getWidth])}]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($keepout_x * $dbu)}] $y $orient HORIZONTAL $sites [$site getWidth]
}

puts [format "die %.3f x %.3f um, strip %.3f um (%d rows) from y %.3f, top cells %.1f um2, %d tiles" \
  $die_width $die_height $strip_height $strip_rows $strip_y0 $cell_area $tile_count]

# -----------------------------------------------------------------------------
# Tile placement
# -----------------------------------------------------------------------------

# Row A faces the strip with its south edge in R0, row B with its mirrored
# south edge in MX. Both run west to east, so the chain wires cross each
# channel straight.
foreach entry $tiles {
  lassign $entry index inst
  set column [expr {$index % $row_length}]
  set x [expr {$end_channel + $column * ($tile_width + $tile_channel)}]
  if {$index < $row_length} {
    place_macro -macro_name [$inst getName] -location [list $x $row_a_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $row_b_y] -orientation MX -exact
  }
  $inst setPlacementStatus LOCKED
}

# -----------------------------------------------------------------------------
# Root clock gates
# -----------------------------------------------------------------------------

# Each tile's root gate sits in the strip row next to the tile's clock pin.
foreach entry $tiles {
  lassign $entry index inst
  set clock_pin [$inst findITerm core_clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$inst getName] comes from no clock gate"
  }
  set pin_x [um [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]]
  set gate_width [um [[$gate getMaster] getWidth]]
  set x [expr {$core_margin + $site_width * round(($pin_x - $gate_width / 2 - $core_margin) / $site_width)}]
  if {$index < $row_length} {
    set y [expr {$strip_y1 - $row_height}]
  } else {
    set y $strip_y0
  }
  foreach row [$block getRows] {
    if {abs([um [[$row getBBox] yMin]] - $y) < 0.001} {
      $gate setOrient [$row getOrient]
    }
  }
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Inputs and the register port on the west edge, outputs on the east, each
# spread over the pin span centred on the strip. The pins are on M6 only,
# since M4 over the tiles is theirs and would turn every port wire into
# the end channel.
set pin_y0 [expr {($strip_y0 + $strip_y1 - $pin_span) / 2}]
set pin_y1 [expr {$pin_y0 + $pin_span}]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(chl|qry)_} $name] || [string match scan_out* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$pin_y0-$pin_y1
set_io_pin_constraint -pin_names $east -region right:$pin_y0-$pin_y1
place_pins -hor_layers $pin_layers -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# A tie that holds a tile input lands on the tile's pin, over the tile.
# The placer puts every tie in the strip instead.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set swapped [scan_swap_flops scan_en]
puts "scan flops: $swapped"

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# The strip rows end one row height from the tiles' edges, so no halo cuts them.
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   0 \
  -halo_width_y   0

write_db $block_dir/2_floorplan.odb
