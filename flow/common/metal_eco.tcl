# =============================================================================
# metal_eco.tcl  Metal-only change of a released level
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/metal_patch.tcl
source $::env(FLOW_DIR)/common/held_route.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set block_dir $::env(BLOCK_DIR)
set reports   $block_dir/reports
set start     $::env(METAL_START)
set patch     $::env(METAL_PATCH)
file mkdir $reports $block_dir/logs

# -----------------------------------------------------------------------------
# Start databases
# -----------------------------------------------------------------------------
# The checksums name exactly what the change stands on, so that a run
# record can say whether it is the released layout.
proc metal_checksum {label file} {
  set sum [lindex [exec sha256sum $file] 0]
  puts [format "metal start: %-9s %s  %s" $label $sum $file]
}
metal_checksum database $start
foreach gds [expr {[info exists ::env(MACRO_GDS)] ? $::env(MACRO_GDS) : ""}] {
  metal_checksum macro $gds
}
foreach view $macro_views {
  foreach file [list $view.lef ${view}_ss.lib ${view}_ff.lib] {
    metal_checksum view $file
  }
}

flow_load_db $start
set ::clock_tree_built 1
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Timing before the route
# -----------------------------------------------------------------------------
# The start database is extracted in a session of its own, as the final
# stage does. The patch's nets lose their parasitics when their pins move,
# so each is given its half-perimeter at 0.18 fF/um (M2 and M3 of the wire
# estimate) as a lumped load.
set spef $block_dir/7_metal_start.spef
set channel [open $block_dir/7_metal_extract.tcl w]
puts $channel "read_db $start"
puts $channel "define_process_corner -ext_model_index 0 X"
puts $channel "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $channel "write_spef $spef"
close $channel
exec openroad -no_init -no_splash -exit $block_dir/7_metal_extract.tcl > $block_dir/logs/7_metal_extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $spef
}
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc metal_timing {label pins} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set line [format "metal %-8s %-2s setup WNS %7.1f ps, hold WNS %7.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    if {$pins ne ""} {
      # A path end lives only until the next search, so each slack is read
      # before the next find_timing_paths.
      foreach delay {max min} {
        set paths [find_timing_paths -to $pins -path_delay $delay -corner $corner]
        if {$paths eq ""} {
          error "metal timing: no $delay path to the patch's pins"
        }
        set slack($delay) [get_property [lindex $paths 0] slack]
      }
      append line [format ", patch setup %7.1f ps, hold %7.1f ps" $slack(max) $slack(min)]
    }
    puts $line
  }
}

proc metal_estimate {nets} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      set box [[$pin getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([$block getDefUnits])}]
    set_load [format %.3f [expr {0.18 * $length}]] [get_nets $name]
  }
}

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
set contents [metal_patch_read $patch $block]
foreach line [dict get $contents change] {
  puts "metal change: $line"
}

# Register and cell inputs that the patch moves, timed before and after
set sinks {}
foreach move [dict get $contents moves] {
  lassign $move kind cell pin
  if {$kind eq "input"} {
    lappend sinks [get_pins [[metal_find_inst $block $cell] getName]/$pin]
  }
}
metal_timing start $sinks

set changed [metal_patch_apply $contents $block]
puts "metal patch: [llength [dict get $contents moves]] pin moves, [llength $changed] nets to route"

# Timing on estimated wires, ahead of the route
metal_estimate $changed
metal_timing patched $sinks


# -----------------------------------------------------------------------------
# Route, splice and check
# -----------------------------------------------------------------------------
# The patch's nets are routed with every other net held and checked around
# the patch (held_route.tcl).
# The region of the check: the cells on the patch's nets, widened by 5 um
proc metal_region {changed} {
  set block [ord::get_db_block]
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set margin [ord::microns_to_dbu 5.0]
  return [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] \
               [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
}

held_route $changed [list [metal_region $changed]] $block_dir/7_metal 5

write_db $block_dir/7_eco.odb
