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
# Route, splice and check
# -----------------------------------------------------------------------------
# The patch's nets are routed in a scratch session (metal_route.tcl), and
# each routed net's DEF wiring is encoded again in this session's database,
# so that every other wire and every cell, fill included, stays as it was.
# The scratch route holds every other net as special wiring, and the
# router does not judge the corner spacing of its new wires against those
# (run top-eco-1 spliced four such corners on M3, which the sign-off's
# routing check found). So the spliced database is checked around the
# patch in a session of its own (metal_check.tcl), as the sign-off's
# routing check does, and every marker on a patch net becomes a routing
# obstruction on its layer for the next round, which routes the patch's
# nets again from the patched DEF. Markers between other
# nets are release 1.0's and are left as they are.
proc metal_splice {routed changed} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wiring {}
  set channel [open $routed]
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

}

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

# Markers of the router's check on the patch's nets: {type layer x1 y1 x2 y2 nets}
proc metal_check {changed region file} {
  set database [file rootname $file].odb
  write_db $database
  set log [file rootname $file].log
  exec env METAL_CHECK_DB=$database METAL_CHECK_BOX=$region METAL_CHECK_OUT=$file \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_check.tcl \
    > $log 2>@1
  file delete $database
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {METAL CHECK MARKERS (\d+)} $text -> total]} {
    error "metal check: no marker count in $log"
  }
  set misses {}
  set read 0
  set type ""
  set nets {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ ""} $name]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      incr read
      foreach name $nets {
        if {[lsearch -exact $changed $name] >= 0} {
          lappend misses [list $type $layer $x1 $y1 $x2 $y2 $nets]
          break
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "metal check: unread line in $file: $line"
    }
  }
  close $channel
  if {$read != $total} {
    error "metal check: $read markers read from $file, the check counted $total"
  }
  puts "metal check: $total markers around the patch, [llength $misses] on its nets"
  foreach miss $misses {
    puts "metal check: miss [lindex $miss 0] on [lindex $miss 1] at ([lindex $miss 2], [lindex $miss 3]) - ([lindex $miss 4], [lindex $miss 5]): [lindex $miss 6]"
  }
  return $misses
}

set region [metal_region $changed]
set blockages {}
set rounds 5
set started [clock seconds]
for {set round 1} {$round <= $rounds} {incr round} {
  set channel [open $block_dir/7_metal_blockages.txt w]
  puts -nonewline $channel [join $blockages \n]
  close $channel
  exec env METAL_DEF=$block_dir/7_metal_patched.def METAL_NETS=$block_dir/7_metal_nets.txt \
    METAL_BLOCKAGES=$block_dir/7_metal_blockages.txt \
    METAL_OUT=$block_dir/7_metal_routed.def METAL_DRC=$reports/7_metal_drc.rpt \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_route.tcl \
    > $block_dir/logs/7_metal_route_$round.log 2>@1
  puts [format "metal route: round %d, %d obstructions, %.1f min so far" $round [llength $blockages] \
          [expr {([clock seconds] - $started) / 60.0}]]
  metal_splice $block_dir/7_metal_routed.def $changed
  set misses [metal_check $changed $region $reports/7_metal_check_$round.rpt]
  if {[llength $misses] == 0} break
  if {$round == $rounds} {
    error "metal check: [llength $misses] markers on the patch's nets after $rounds rounds"
  }
  # An obstruction over each marker, 0.02 um wider on every side, which the
  # patch's wires then keep their spacing from
  set grow 0.02
  foreach miss $misses {
    lassign $miss type layer x1 y1 x2 y2
    lappend blockages [list $layer \
      [ord::microns_to_dbu [expr {$x1 - $grow}]] [ord::microns_to_dbu [expr {$y1 - $grow}]] \
      [ord::microns_to_dbu [expr {$x2 + $grow}]] [ord::microns_to_dbu [expr {$y2 + $grow}]]]
  }
}
puts [format "metal route: %.1f min, %d rounds" [expr {([clock seconds] - $started) / 60.0}] $round]

write_db $block_dir/7_eco.odb
