# =============================================================================
# metal_eco.tcl  Metal-only change of a released level
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/metal_patch.tcl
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

set channel [open $block_dir/7_metal_nets.txt w]
puts $channel [join $changed \n]
close $channel
write_def $block_dir/7_metal_patched.def

# -----------------------------------------------------------------------------
# Route of the patch's nets in a scratch session
# -----------------------------------------------------------------------------
set started [clock seconds]
exec env METAL_DEF=$block_dir/7_metal_patched.def METAL_NETS=$block_dir/7_metal_nets.txt \
  METAL_OUT=$block_dir/7_metal_routed.def METAL_DRC=$reports/7_metal_drc.rpt \
  openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_route.tcl \
  > $block_dir/logs/7_metal_route.log 2>@1
puts [format "metal route: %.1f min in the scratch session" [expr {([clock seconds] - $started) / 60.0}]]

# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------
# Each routed net's DEF wiring is encoded again in this session's database,
# so that every other wire and every cell, fill included, stays as it was.
set tech [[ord::get_db] getTech]
set wiring {}
set channel [open $block_dir/7_metal_routed.def]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name [expr {[lsearch -exact $changed $name] >= 0 ? $name : ""}]
  }
  if {$net_name ne ""} {
    dict append wiring $net_name " $line"
  }
}
close $channel

set spliced 0
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![dict exists $wiring $name]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "metal splice: net $name has no wiring in the routed DEF"
    }
    continue
  }

  # Tokens of the DEF routing statement, after the net's pin list
  set text [dict get $wiring $name]
  set first [string first "+ ROUTED" $text]
  if {$first < 0} {
    error "metal splice: net $name has no routing in the routed DEF"
  }
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; ""} [string range $text $first end]]]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set index 0
  set count [llength $tokens]
  set rect  0
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      + {
        set keyword [lindex $tokens [incr index]]
        if {$keyword eq "USE"} {
          incr index 2
          continue
        }
        if {$keyword ne "ROUTED"} {
          error "metal splice: net $name has + $keyword"
        }
        $encoder newPath [$tech findLayer [lindex $tokens [incr index]]] ROUTED
        incr index
      }
      NEW {
        $encoder newPath [$tech findLayer [lindex $tokens [incr index]]] ROUTED
        incr index
      }
      RECT {
        set rect 1
        incr index
      }
      ( {
        set close  [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        set index  [expr {$close + 1}]
        if {$rect} {
          $encoder addRect {*}$values
          set rect 0
          continue
        }
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "metal splice: net $name has unread token $token"
        }
        incr index
      }
    }
  }
  $encoder end
  incr spliced
}
puts "metal splice: $spliced nets wired from the scratch route"

write_db $block_dir/7_eco.odb
