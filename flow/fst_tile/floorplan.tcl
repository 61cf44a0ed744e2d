# =============================================================================
# floorplan.tcl  fst_tile die, pins, taps and scan flops
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/fst_tile/settings.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_netlist $block_dir/1_synth.v fst_tile
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Die size
# -----------------------------------------------------------------------------

# The core holds the synthesized cells at the starting utilization with
# every flop already counted as its scan flop.
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area   0.0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

set core_target [expr {$cell_area / $utilization}]
set core_width  [expr {sqrt($core_target / $aspect_ratio)}]
set die_width   [expr {$die_width_step * round(($core_width + 2 * $core_margin) / $die_width_step)}]
set die_height  [expr {$die_height_step * round($aspect_ratio * $die_width / $die_height_step)}]

# The height follows the width, so trim the width until the core area
# gives the utilization asked for.
proc core_utilization {width height} {
  upvar cell_area cell_area core_margin core_margin
  return [expr {$cell_area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]
}
while {[core_utilization $die_width $die_height] < $utilization - 0.005} {
  set die_width  [expr {$die_width - $die_width_step}]
  set die_height [expr {$die_height_step * round($aspect_ratio * $die_width / $die_height_step)}]
}
while {[core_utilization $die_width $die_height] > $utilization + 0.005} {
  set die_width  [expr {$die_width + $die_width_step}]
  set die_height [expr {$die_height_step * round($aspect_ratio * $die_width / $die_height_step)}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

puts [format "die %.3f x %.3f um, cells %.1f um2 with %d scan flops, utilization %.3f" \
  $die_width $die_height $cell_area $flop_count [core_utilization $die_width $die_height]]

# -----------------------------------------------------------------------------
# Chain pins
# -----------------------------------------------------------------------------

# Each chain_in pin and its chain_out twin share one M4 track, so the
# tiles of a row abut with straight wires across the channel. The pins
# fill the third of the edge next to the strip, from the south upward.
set chain_fields {job_valid job_kind job_data result_valid result_found result_data}
set chain_bits {}
foreach field $chain_fields {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^chain_in_${field}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    error "no port chain_in_$field"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend chain_bits [string range [lindex $bit 1] [string length chain_in_] end]
  }
}

set m4_pitch    0.048
set m4_offset   0.012
set third       [expr {$die_height / 3.0}]
set pitch_limit [expr {($third - $chain_pin_start) / [llength $chain_bits]}]
set pin_pitch   [expr {$m4_pitch * floor(min($chain_pin_pitch, $pitch_limit) / $m4_pitch)}]
set pin_length  0.240
set index 0
foreach bit $chain_bits {
  set track [expr {round(($chain_pin_start - $m4_offset) / $m4_pitch) + round($index * $pin_pitch / $m4_pitch)}]
  set y [expr {$m4_offset + $track * $m4_pitch}]
  place_pin -pin_name chain_in_$bit  -layer $chain_pin_layer -location [list 0 $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  place_pin -pin_name chain_out_$bit -layer $chain_pin_layer -location [list $die_width $y] \
    -pin_size [list $pin_length 0.024] -force_to_die_boundary
  incr index
}
if {$y > $third} {
  error "chain pins reach [format %.2f $y] um, above the lower third"
}

# -----------------------------------------------------------------------------
# South pins
# -----------------------------------------------------------------------------

# The clock enters at the middle of the south edge with reset and test
# controls beside it. Scan chain j takes the j-th quarter of the tile, so
# its scan_in and scan_out pins sit under that quarter.
set m3_pitch  0.036
set m3_offset 0.009
proc south_pin {name x} {
  upvar m3_pitch m3_pitch m3_offset m3_offset south_pin_layer layer
  set x [expr {$m3_offset + $m3_pitch * round(($x - $m3_offset) / $m3_pitch)}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] \
    -pin_size {0.018 0.240} -force_to_die_boundary
}
set middle [expr {$die_width / 2.0}]
south_pin core_clk   $middle
south_pin core_rst_n [expr {$middle - 1.44}]
south_pin scan_en    [expr {$middle + 1.44}]
south_pin test_mode  [expr {$middle + 2.88}]
set quarter [expr {$die_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  south_pin "scan_in\[$chain\]"  [expr {($chain + 0.25) * $quarter}]
  south_pin "scan_out\[$chain\]" [expr {($chain + 0.75) * $quarter}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
set swapped [scan_swap_flops scan_en]
puts "scan flops: $swapped"

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

write_db $block_dir/2_floorplan.odb
