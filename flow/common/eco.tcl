# =============================================================================
# eco.tcl  Post-route repair of the routed block
# =============================================================================
# One repair round on the routed database: slew and capacitance with the
# test ports free, then setup and hold where they miss. Only new, resized
# and moved cells move, and only the nets at their pins and the nets that
# pass near them are routed again; every other net is held as it was.
# A block repairs only where its eco_settings.tcl sets eco_repair; else
# the routed database goes on unchanged, with the same reports.
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set block_dir $::env(BLOCK_DIR)
set reports   $block_dir/reports
file mkdir $reports
file delete -force $reports/7_eco_dropped.txt

set eco_repair 0
set eco_settings $::env(FLOW_DIR)/$::env(BLOCK)/eco_settings.tcl
if {[file exists $eco_settings]} {
  source $eco_settings
}
if {![info exists eco_release_margin]} {
  set eco_release_margin 1.0
}
if {![info exists eco_droute_end_iter]} {
  set eco_droute_end_iter 30
}

if {![info exists min_clock_layer]} {
  set min_clock_layer M4
}
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 5
}
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 10
}

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------

# One extraction, read under every loaded corner
# Extraction drops the router's patch shapes from the database in memory,
# so it runs in a session of its own on the database as written.
proc eco_extract {database spef} {
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Violation counts and worst slacks, one line each
proc eco_summary {label} {
  set slew_count [sta::max_slew_violation_count]
  set cap_count  [sta::max_capacitance_violation_count]
  puts [format "eco %-6s max slew         %5d violations, worst slack %6.1f ps" $label \
    $slew_count [sta::max_slew_check_slack]]
  puts [format "eco %-6s max capacitance  %5d violations, worst slack %6.1f fF" $label \
    $cap_count [sta::max_capacitance_check_slack]]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco %-6s %-2s setup WNS %6.1f ps, hold WNS %6.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return [expr {$slew_count + $cap_count}]
}

# Setup and hold misses, hold in both scan enable states as repaired
proc eco_timing_misses {} {
  set scan_enable [get_ports scan_en]
  set setup [expr {[sta::worst_slack_cmd max] < 0}]
  set hold  [expr {[sta::worst_slack_cmd min] < 0}]
  set_case_analysis 1 $scan_enable
  if {[sta::worst_slack_cmd min] < 0} {
    set hold 1
  }
  set_case_analysis 0 $scan_enable
  return [dict create setup $setup hold $hold]
}

# Each cell's master and place, and each signal net's pins
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Copy a routed net's wire into special wires of the same shapes. The
# segments keep the default half-width extension unless the point sets its
# own, and a non-default rule sets the width of its layers.
proc eco_hold_net {net decoder} {
  set wire  [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set rule  [$net getNonDefaultRule]
  set layer NULL
  set width 0
  set start 1
  set ruled 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set start 1
        set ruled 0
      } \
      $odb::dbWireDecoder_RULE {
        set width [[$decoder getRule] getWidth]
        set ruled 1
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {!$start} {
          set low  [expr {$width / 2}]
          set high [expr {$width - $low}]
          if {$y == $last_y} {
            set box [list [expr {min($x, $last_x)}] [expr {$y - $low}] [expr {max($x, $last_x)}] [expr {$y + $high}]]
            set box [lreplace $box 0 0 [expr {[lindex $box 0] - ($x < $last_x ? $extension : $last_extension)}]]
            set box [lreplace $box 2 2 [expr {[lindex $box 2] + ($x < $last_x ? $last_extension : $extension)}]]
          } else {
            set box [list [expr {$x - $low}] [expr {min($y, $last_y)}] [expr {$x + $high}] [expr {max($y, $last_y)}]]
            set box [lreplace $box 1 1 [expr {[lindex $box 1] - ($y < $last_y ? $extension : $last_extension)}]]
            set box [lreplace $box 3 3 [expr {[lindex $box 3] + ($y < $last_y ? $last_extension : $extension)}]]
          }
          odb::dbSBox_create $swire $layer {*}$box NONE
        }
        set start 0
        set last_x $x
        set last_y $y
        set last_extension $extension
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $odb::dbWireDecoder_VIA} {
          odb::dbSBox_create $swire [$decoder getVia] $last_x $last_y NONE
        } else {
          odb::dbSBox_create $swire [$decoder getTechVia] $last_x $last_y NONE
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        if {$ruled && $rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
          set width [$layer_rule getWidth]
        }
        set last_extension [expr {$width / 2}]
      } \
      $odb::dbWireDecoder_RECT {
        # getRect has no Tcl form, so the patch's offsets are read from the
        # wire's data at the opcode's index.
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
          [expr {$last_x + $x2}] [expr {$last_y + $y2}] NONE
      }
  }
}

# -----------------------------------------------------------------------------
# Routed block and its parasitics
# -----------------------------------------------------------------------------
flow_load_db $block_dir/6_route.odb
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

eco_extract $block_dir/6_route.odb $block_dir/7_eco_before.spef
eco_summary before

# -----------------------------------------------------------------------------
# Work to do
# -----------------------------------------------------------------------------
# Repair sees the scan and test trees with both ports free, so they are
# counted that way. test_mode drives the clock gates' SE pins straight from
# its port, and repair skips that net while its case analysis holds. The
# timer's fanout count crashes here, so fanout is left to repair and the
# report.
set scan_enable [get_ports scan_en]
set test_enable [get_ports test_mode]
unset_case_analysis $scan_enable
unset_case_analysis $test_enable
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set_case_analysis 0 $scan_enable
set_case_analysis 0 $test_enable

set misses [eco_timing_misses]
puts "eco: $electrical electrical violations with the test ports free, timing misses $misses"

if {!$eco_repair || ($electrical == 0 && ![dict get $misses setup] && ![dict get $misses hold])} {
  if {$eco_repair} {
    puts "eco: nothing to repair, 7_eco.odb is the routed database"
  } else {
    puts "eco: repair is off for this block, 7_eco.odb is the routed database"
  }
  flow_report 7_eco
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $reports/7_eco_electrical.txt
  # The copy keeps the routed database's date, which would make the stage
  # run again on every make.
  file copy -force $block_dir/6_route.odb $block_dir/7_eco.odb
  file mtime $block_dir/7_eco.odb [clock seconds]
  exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion {}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  set congestion -allow_congestion
}
set legalize {}
if {[info exists legalize_displacement]} {
  set legalize [list -max_displacement $legalize_displacement]
}

remove_fillers
global_route -start_incremental
lassign [eco_snapshot] cells_before nets_before

# Electrical
unset_case_analysis $test_enable
flow_repair_design
set_case_analysis 0 $test_enable

# Timing, only for the checks that miss
# A check that passes gets no margin, so that repair leaves its paths alone.
set misses [eco_timing_misses]
if {[dict get $misses setup] || [dict get $misses hold]} {
  flow_repair_timing [expr {[dict get $misses setup] ? $eco_setup_margin : 0}] \
    [expr {[dict get $misses hold] ? $eco_hold_margin : 0}]
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------
# Every cell that kept its master is locked, so only new and resized cells
# move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------
lassign [eco_snapshot] cells_after nets_after
set added   0
set resized 0
set moved   0
set changed {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    incr moved
  } else {
    continue
  }
  lappend changed $name
}
set removed 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

# Nets whose pins changed or moved
set reroute [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco cells: $added added, $resized resized, $moved moved, $removed removed"
puts "eco nets: [dict size $reroute] changed, $destroyed wires destroyed"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
global_route -end_incremental {*}$congestion -congestion_report_file $reports/7_eco_congestion.rpt

# Nets near the changes
# A held wire is a fixed shape to the router, and the new cells' pins
# could not reach past those on M2 (8 shorts left after 8 of the router's
# iterations on the tile). Every net whose route guides come within
# eco_release_margin of a new, resized or moved cell is therefore routed
# again along its guides with the changed nets.
set bin    [$block getDefUnits]
set margin [expr {round($eco_release_margin * $bin)}]
set zone   [dict create]
foreach name $changed {
  set box [[$block findInst $name] getBBox]
  for {set i [expr {([$box xMin] - $margin) / $bin}]} {$i <= ([$box xMax] + $margin) / $bin} {incr i} {
    for {set j [expr {([$box yMin] - $margin) / $bin}]} {$j <= ([$box yMax] + $margin) / $bin} {incr j} {
      dict set zone $i,$j 1
    }
  }
}
proc eco_in_zone {box zone bin} {
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      if {[dict exists $zone $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[eco_in_zone [$guide getBox] $zone $bin]} {
      odb::dbWire_destroy [$net getWire]
      incr freed
      break
    }
  }
}
puts "eco route: $freed nets near the changes freed"

# Held nets
# The detailed router rips up and routes again every net of a routed block,
# and on the tile it then needed more memory than the full route. Every
# net that kept its wire is therefore held as a special net, whose wires
# the router reads as fixed shapes and leaves alone. The router drops a
# special net's own wire and rejects its guides, so both are set aside.
set decoder [odb::dbWireDecoder]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  eco_hold_net $net $decoder
  set wire [$net getWire]
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire $guides
}
puts "eco route: [expr {[llength $held] / 3}] nets held"

# The router crashes writing its access points over the stored ones when
# nets are held, so those are cleared and it computes its own.
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# Changed nets
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $eco_droute_end_iter -verbose 1
set route_violations [drt::detailed_route_num_drvs]

# Release
foreach {net wire guides} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer box congested jumper terminal
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $terminal
  }
}
puts "eco route: $route_violations violations"
check_antennas -report_file $reports/7_eco_antennas.txt
write_db $block_dir/7_eco_droute.odb

# A repair that does not route clean is dropped, and the routed database
# goes on unchanged, so that sign-off judges the misses it left.
if {$route_violations > 0} {
  set channel [open $reports/7_eco_dropped.txt w]
  puts $channel "eco repair dropped: detailed routing left $route_violations violations, see 7_eco_drc.rpt"
  close $channel
  puts "eco: repair dropped, $route_violations route violations left; 7_eco.odb is the routed database"
  file copy -force $block_dir/6_route.odb $block_dir/7_eco.odb
  file mtime $block_dir/7_eco.odb [clock seconds]
  exit
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Extraction and reports
# -----------------------------------------------------------------------------
write_db $block_dir/7_eco.odb
eco_extract $block_dir/7_eco.odb $block_dir/7_eco.spef
set remaining [eco_summary after]
flow_report 7_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/7_eco_electrical.txt

if {$remaining > 0} {
  error "$remaining slew or capacitance violations remain, see $reports/7_eco_electrical.txt"
}
