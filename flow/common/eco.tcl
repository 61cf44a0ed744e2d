# =============================================================================
# eco.tcl  Post-route repair of the routed block
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/held_route.tcl
source $::env(FLOW_DIR)/common/enable_tree.tcl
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
foreach {name value} {
  eco_rounds           3
  eco_route_attempts   4
  eco_droute_end_iter  30
  eco_setup_margin     5
  eco_hold_margin      10
  eco_lift_rules       {}
  eco_setup_swap       1
  eco_port_buffers     {}
  eco_port_buffer_cell BUFx6f_ASAP7_75t_R
  eco_split_nets       0
  eco_clock_slew_limit {}
  eco_route_held       0
  eco_held_rounds      5
  eco_held_end_iter    8
  eco_clock_leaf_rule  eco_clock_leaf
  eco_reroute_nets     {}
  min_clock_layer      M4
} {
  if {![info exists $name]} {
    set $name $value
  }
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

# Slew and capacitance violations with the test ports free
# Repair sees the scan and test trees that way, so they are counted that
# way. test_mode drives the clock gates' SE pins straight from its port,
# and repair skips a net while its case analysis holds.
proc eco_electrical {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $ports
  return $count
}

# Violation counts and worst slacks, one line each
proc eco_summary {label} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  puts [format "eco %-7s max slew         %5d violations, worst slack %6.1f ps" $label \
    [sta::max_slew_violation_count] [sta::max_slew_check_slack]]
  puts [format "eco %-7s max capacitance  %5d violations, worst slack %6.1f fF" $label \
    [sta::max_capacitance_violation_count] [sta::max_capacitance_check_slack]]
  set_case_analysis 0 $ports
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "eco %-7s %-2s setup WNS %6.1f ps, hold WNS %6.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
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

# A master's name without its threshold flavour
# The L, R and SL flavours of a cell share one layout but for the implant,
# so a swap between them needs neither legalization nor new routes.
proc eco_footprint {name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $name {} stem
  return $stem
}

# Slower flavours of a master, slowest first
proc eco_slower_masters {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return {}
  }
  set masters {}
  foreach slower [dict get {SL {R L} L {R} R {}} $flavour] {
    lappend masters [[ord::get_db] findMaster $stem$slower]
  }
  return $masters
}

proc eco_pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Hold by slower flavours along the paths under the margin
# A swap stands where it raises the endpoint's hold slack, keeps the
# cell's setup slack above the margin (or where it was) and its slew
# inside 90% of the limit.
proc eco_hold_swap {hold_margin setup_margin} {
  set block [ord::get_db_block]
  set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_property $path endpoint}]
  set swapped 0
  foreach endpoint $endpoints {
    # Data pins only, which the path lists from the endpoint back to the
    # startpoint. The clock tree of the launching register follows.
    set path [find_timing_paths -path_delay min -to $endpoint]
    set start [get_property $path startpoint]
    set drivers {}
    foreach pin [[$path path] pins] {
      if {$pin eq $start} {
        break
      }
      if {[$pin is_driver]} {
        lappend drivers $pin
      }
    }
    foreach pin $drivers {
      set slack [eco_pin_slack $endpoint min]
      if {$slack >= $hold_margin} {
        break
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      set net  [$block findNet [get_full_name [$pin net]]]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      set setup_before [eco_pin_slack $pin max]
      set slew_before  [get_property $pin slew_max]
      foreach slower [eco_slower_masters [$master getName]] {
        $inst swapMaster $slower
        if {[eco_pin_slack $pin max] >= min($setup_margin, $setup_before)
            && [eco_pin_slack $endpoint min] > $slack
            && [get_property $pin slew_max] <= max($slew_before, $slew_limit)} {
          incr swapped
          break
        }
        $inst swapMaster $master
      }
    }
  }
  puts "eco hold swap: [llength $endpoints] endpoints under the margin, $swapped cells swapped"
  return $swapped
}

# Faster flavours of a master, fastest first
proc eco_faster_masters {name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem flavour]} {
    return {}
  }
  set masters {}
  foreach faster [dict get {L {SL R} R {SL} SL {}} $flavour] {
    lappend masters [[ord::get_db] findMaster $stem$faster]
  }
  return $masters
}

# Setup by faster flavours along the paths under the margin
# The flavours share one layout, so a swap needs neither legalization nor
# new routes, and the parasitics stay as extracted. A swap stands where it
# raises the endpoint's setup slack, keeps the cell's hold slack above the
# margin (or where it was) and its slew inside 90% of the limit. Hold is
# judged per swap with scan enable low, since a change of case analysis
# times the whole block again; with it high it is judged once at the end,
# and if the worst hold slack there fell under the margin every swap is
# taken back. Each swap is listed in REPORT.
proc eco_setup_swap {setup_margin hold_margin report} {
  set block [ord::get_db_block]
  set scan_enable [get_ports scan_en]
  set slew_limit [expr {0.9 * [sta::max_slew_check_limit]}]
  set_case_analysis 1 $scan_enable
  set shift_hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $scan_enable
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_property $path endpoint}]
  set lines {}
  set swaps {}
  foreach endpoint $endpoints {
    set path [find_timing_paths -path_delay max -to $endpoint]
    set start [get_property $path startpoint]
    set drivers {}
    foreach pin [[$path path] pins] {
      if {$pin eq $start} {
        break
      }
      if {[$pin is_driver]} {
        lappend drivers $pin
      }
    }
    foreach pin $drivers {
      set slack [eco_pin_slack $endpoint max]
      if {$slack >= $setup_margin} {
        break
      }
      set inst [$block findInst [get_full_name [$pin instance]]]
      set net  [$block findNet [get_full_name [$pin net]]]
      if {$inst eq "NULL" || $net eq "NULL" || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        continue
      }
      set hold_before [eco_pin_slack $pin min]
      set slew_before [get_property $pin slew_max]
      foreach faster [eco_faster_masters [$master getName]] {
        $inst swapMaster $faster
        if {[eco_pin_slack $endpoint max] > $slack
            && [eco_pin_slack $pin min] >= min($hold_margin, $hold_before)
            && [get_property $pin slew_max] <= max($slew_before, $slew_limit)} {
          lappend lines [format "%s %s %s %s %.1f %.1f" [$inst getName] [$master getName] [$faster getName] \
            [get_full_name $endpoint] $slack [eco_pin_slack $endpoint max]]
          lappend swaps $inst $master
          break
        }
        $inst swapMaster $master
      }
    }
  }
  set_case_analysis 1 $scan_enable
  set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 $scan_enable
  set channel [open $report w]
  puts $channel "# eco setup swaps: cell, master before, master after, endpoint, endpoint setup slack before and after (ps)"
  puts $channel [join $lines \n]
  if {$shift_hold < min($hold_margin, $shift_hold_before)} {
    foreach {inst master} $swaps {
      $inst swapMaster $master
    }
    puts $channel [format "# taken back: hold slack with scan enable high %.1f ps, %.1f ps before" \
      $shift_hold $shift_hold_before]
    puts "eco setup swap: hold with scan enable high fell to $shift_hold ps, [expr {[llength $swaps] / 2}] swaps taken back"
    set swaps {}
  }
  close $channel
  set swapped [expr {[llength $swaps] / 2}]
  puts "eco setup swap: [llength $endpoints] endpoints under the margin, $swapped cells swapped"
  return $swapped
}

# A buffer beside each named input port whose net breaks the slew limit
# Repair does not buffer a port's own net, and the flow's port buffers
# leave out the test ports, which every mode holds by case analysis, so
# a long test port net keeps the port's drive. The buffer goes beside the
# port's pin, 1 um inside the core, and drives every load of the net.
# Slews are judged with the test ports free, as repair sees them.
proc eco_port_buffers {ports master} {
  set block [ord::get_db_block]
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  set limit [expr {0.9 * [sta::max_slew_check_limit]}]
  set core [$block getCoreArea]
  set inserted {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco port buffers: no port $name"
    }
    set net [$bterm getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} {
      puts [format "eco port buffers: %s worst load slew %.1f ps, within %.1f ps" $name $worst $limit]
      continue
    }
    set box [$bterm getBBox]
    set inside [ord::microns_to_dbu 1.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
    insert_buffer -net [$net getName] -buffer_cell $master \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${name}_buffer -net_name eco_${name}_net
    puts [format "eco port buffers: %s worst load slew %.1f ps over %.1f ps, %s inserted at (%.3f, %.3f)" \
      $name $worst $limit $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    lappend inserted $name
  }
  set_case_analysis 0 $test_ports
  return $inserted
}

# A copy of the driver of each net whose loads break the slew limit
# Repair judges these nets on their global routes and finds them within
# the limit (run tile-13: a BUFx24 with 75 loads came out at 333.4 ps at
# FF after detailed routing). The copy takes the driver's inputs and the
# half of the loads further from it, split by place, so that no path gets
# another stage.
proc eco_split_slew_nets {report} {
  set block [ord::get_db_block]
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  report_check_types -max_slew -violators -digits 1 > $report
  set_case_analysis 0 $test_ports

  # Nets of the pins over the limit
  set nets [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco split: no instance $name in $report"
    }
    set net [[$inst findITerm $pin] getNet]
    dict set nets [$net getName] $net
  }
  close $channel

  set count 0
  dict for {name net} $nets {
    set driver ""
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $items] < 2} {
      puts "eco split: $name has no driving cell or a single load, left as it is"
      continue
    }
    set original [$driver getInst]
    set master   [$original getMaster]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      puts "eco split: $name is driven by a register or clock gate, left as it is"
      continue
    }

    # The half further from the driver moves to the copy
    lassign [$driver getAvgXY] found driver_x driver_y
    set halves [enable_tree_groups $items [expr {([llength $items] + 1) / 2}]]
    set distances {}
    foreach half $halves {
      lassign [enable_tree_centre $half] x y
      lappend distances [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
    set half [lindex $halves $far]
    lassign [enable_tree_centre $half] x y

    set copy [odb::dbInst_create $block $master eco_split_$count]
    foreach iterm [$original getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
      }
    }
    set output [odb::dbNet_create $block eco_split_${count}_net]
    [$copy findITerm [[$driver getMTerm] getName]] connect $output
    foreach item $half {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    set width [$master getWidth]
    $copy setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    puts [format "eco split: %s, %s with %d loads, %d moved to a copy at (%.3f, %.3f)" $name [$master getName] \
      [llength $items] [llength $half] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
  }
  return $count
}

# Clock nets whose sinks break the clock slew limit at TT
# The slew limit holds at the typical corner, which this session does not
# load, so flow/common/eco_clock_slew.tcl finds the nets in a session of its
# own on DATABASE and its parasitics SPEF. Returns the nets' names.
proc eco_slow_clock_nets {database spef limit} {
  set output $::reports/7_eco_clock_slew.txt
  file delete -force $output
  exec env ECO_DB=$database ECO_SPEF=$spef ECO_LIMIT=$limit ECO_OUTPUT=$output FLOW_CORNERS=tt \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/eco_clock_slew.tcl \
    > $::reports/7_eco_clock_slew.log 2>@1
  set names {}
  set done ""
  set channel [open $output]
  while {[gets $channel line] >= 0} {
    if {[regexp {^done (\d+)$} $line -> done]} {
      continue
    }
    if {![regexp {^(\S+) (\S+) (\d+)$} $line -> name worst count]} {
      error "eco clock slew: unread line in $output: $line"
    }
    puts "eco clock slew: $name, $count sinks over $limit ps at TT, worst $worst ps"
    lappend names $name
  }
  close $channel
  if {$done eq "" || $done != [llength $names]} {
    error "eco clock slew: $output is incomplete"
  }
  return $names
}

# A rule of double width and spacing on M2 to M5, made once
# The leaf nets of the clock tree are routed on M2 and M3, which the global
# router keeps for leaf nets whatever the clock's layer range, and their
# resistance sets the sinks' slew. Twice the width halves it.
proc eco_leaf_rule {name} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $name]
  if {$rule ne "NULL"} {
    return $rule
  }
  # A DEF reader takes a rule only with every routing layer in it, so the
  # other layers get their own width and spacing
  set rule [odb::dbTechNonDefaultRule_create $block $name]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set factor [expr {[$layer getName] in {M2 M3 M4 M5} ? 2 : 1}]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [expr {$factor * [$layer getWidth]}]
    $layer_rule setSpacing [expr {$factor * [$layer getSpacing]}]
  }
  return $rule
}

# Nets to route again, marked for the incremental global route
# A net whose pins stay as they are is not rerouted by the incremental
# global route, so each one's driver is disconnected and connected again.
proc eco_mark_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    set iterms [$net getITerms]
    set iterm [lindex $iterms 0]
    foreach candidate $iterms {
      if {[$candidate isOutputSignal]} {
        set iterm $candidate
        break
      }
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# Signal nets of two pins or more without a wire
proc eco_open_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The net of a pin named in a router message, as INST/PIN or a port
proc eco_pin_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set slash [string last / $candidate]
    if {$slash < 0} {
      set bterm [$block findBTerm $candidate]
      if {$bterm ne "NULL"} {
        return [$bterm getNet]
      }
      continue
    }
    set inst [$block findInst [string range $candidate 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $candidate [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return NULL
}

# A net's wire as the database encodes it, rules and tapers included
proc eco_wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# Non-default rules off for the detailed route, for the rules named
# Only nets with a wire are lifted: a net that the round routes again
# keeps its rule.
# The route stage tapers the clock nets' pin shapes to the default rule,
# but the router reads those tapered wires back as wires of the tree
# builder's rule and judges them at its double spacing. On the tile that
# left 45 markers at the clock gates that no pass could clear. Each rule
# goes back on after the route. Note that the router writes every lifted
# net again without the rule, so all of its wires come back tapered, and
# that it may put a new wire at the default spacing from a clock wire.
proc eco_lift_rules {patterns} {
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    set name [$rule getName]
    if {[$net getWire] ne "NULL" && [lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      dict set rules [$net getName] [list $rule [eco_wire_data $net]]
      $net setNonDefaultRule NULL
    }
  }
  return $rules
}

# The nets of the rules named, as eco_lift_rules returns them, with their
# rules left on
proc eco_rule_nets {patterns} {
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"
        && [lsearch -exact [lmap pattern $patterns {string match $pattern [$rule getName]}] 1] >= 0} {
      dict set rules [$net getName] [list $rule [eco_wire_data $net]]
    }
  }
  return $rules
}

# Regions for the router's check of the round's nets
# Each net's cells and ports, 2 um around, merged where they overlap and
# cut into squares of at most 30 um, since the check of a whole tile did
# not fit in memory (run tile-eco-5).
proc eco_check_boxes {names} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    set shapes {}
    foreach iterm [$net getITerms] {
      lappend shapes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend shapes [$bterm getBBox]
    }
    foreach box $shapes {
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend boxes [list [expr {int($x0) - $margin}] [expr {int($y0) - $margin}] \
                        [expr {int($x1) + $margin}] [expr {int($y1) + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index 0
      foreach other $result {
        lassign $other a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                   [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }
  set side [ord::microns_to_dbu 30.0]
  set squares {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $side} {
      for {set y $y0} {$y < $y1} {incr y $side} {
        lappend squares [list $x $y [expr {min($x + $side, $x1)}] [expr {min($y + $side, $y1)}]]
      }
    }
  }
  puts "eco check boxes: [llength $names] nets, [llength $boxes] regions, [llength $squares] squares"
  return $squares
}

# Rules back on, and the names of the nets whose wires changed
proc eco_restore_rules {rules} {
  set block [ord::get_db_block]
  set changed {}
  if {[dict size $rules] == 0} {
    return $changed
  }
  dict for {name entry} $rules {
    lassign $entry rule data
    set net [$block findNet $name]
    $net setNonDefaultRule $rule
    if {[eco_wire_data $net] ne $data} {
      lappend changed $name
    }
  }
  puts "eco route: rules restored on [dict size $rules] nets, [llength $changed] with new wires $changed"
  return $changed
}

# Regions around the wires of some nets, overlapping ones merged
# The corners come from the wire's points (opcodes X and Y), since the
# wire's own bounding box does not reach Tcl.
proc eco_regions {names} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach {opcode value} [eco_wire_data $net] {
      switch [expr {$opcode & 31}] {
        4 {lappend xs $value}
        5 {lappend ys $value}
      }
    }
    if {$xs eq {} || $ys eq {}} {
      continue
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index 0
      foreach other $result {
        lassign $other a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
          lset result $index [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
                                   [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# Router's markers in some regions of a database, in a session of its own
# Each marker is {type layer bbox nets}. The router keeps the design that
# it read first, so the check of the stage's own wires reads them from
# the database as written.
proc eco_markers {database boxes stem} {
  set script ${stem}.tcl
  set channel [open $script w]
  puts $channel "read_db $database"
  set index 0
  foreach box $boxes {
    puts $channel "drt::check_drc -box {$box} -output_file ${stem}_$index.rpt -marker_name eco_check_$index"
    incr index
  }
  puts $channel "puts \"ECO CHECK DONE $index\""
  close $channel
  exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $script > ${stem}.log 2>@1
  set channel [open ${stem}.log]
  set text [read $channel]
  close $channel
  if {![regexp "ECO CHECK DONE $index" $text]} {
    error "eco route check: the check of $database did not finish, see ${stem}.log"
  }
  set markers {}
  for {set index 0} {$index < [llength $boxes]} {incr index} {
    set type ""
    set nets {}
    set channel [open ${stem}_$index.rpt]
    while {[gets $channel line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        set nets [lsort [lmap source $sources {string map {\\ ""} $source}]]
      } elseif {[regexp {^\s*bbox = (\(.*\)) on Layer (\S+)} $line -> bbox layer]} {
        lappend markers [list $type $layer $bbox $nets]
      } elseif {[string trim $line] ne ""} {
        error "eco route check: unread line in ${stem}_$index.rpt: $line"
      }
    }
    close $channel
  }
  return [lsort -unique $markers]
}

# New markers of the router's check around the rerouted nets
# The wires were routed without the rules, so the check reads the round's
# database with the rules back on. A bare check also marks wires that it
# cuts at its own tile edges, so only markers that the same check does
# not find in the round's starting database are counted.
proc eco_route_check {names reference stem} {
  set boxes [eco_regions $names]
  if {$boxes eq {}} {
    return 0
  }
  set database ${stem}.odb
  write_db $database
  set before [eco_markers $reference $boxes ${stem}_before]
  set after  [eco_markers $database $boxes ${stem}_after]
  file delete $database
  set new {}
  foreach marker $after {
    if {$marker ni $before} {
      lappend new $marker
      puts "eco route check: new marker $marker"
    }
  }
  puts [format "eco route check: %d regions, markers %d before and %d after, %d new" \
    [llength $boxes] [llength $before] [llength $after] [llength $new]]
  return [llength $new]
}

# Detailed route of the nets without wires
# The router keeps every other routed net as it is, but it can stop with
# DRT-1231 on a pin of an untouched net that it has to reroute and cannot
# access. The wires of those nets are destroyed too and the route is run
# again. Returns the violations left and the nets destroyed on the way.
proc eco_detailed_route {attempts end_iter drc_report} {
  set block [ord::get_db_block]
  set destroyed {}
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set start [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1} message]
    set log [utl::teeStringEnd]
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    set passes [regexp -all -inline {Number of violations = \d+} $log]
    set passes [lmap pass $passes {lindex $pass end}]
    if {!$failed} {
      puts [format "eco route: attempt %d, %.1f min, violations per pass %s" $attempt $minutes $passes]
      return [list [drt::detailed_route_num_drvs] $destroyed]
    }
    set nets {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $log] {
      set net [eco_pin_net $pin]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    if {$nets eq {}} {
      error $message
    }
    set nets [lsort -unique $nets]
    puts [format "eco route: attempt %d stopped after %.1f min (passes %s), %d nets without access: %s" \
      $attempt $minutes $passes [llength $nets] $nets]
    eco_destroy_wires $nets
    lappend destroyed {*}$nets
  }
  error "detailed routing still stops on pins without access after $attempts attempts"
}

# The lifted rules' wires put back, in a session of its own
# flow/common/eco_wires.py puts back each lifted net's wire from the
# round's starting database where the route kept its shapes, and lists
# the gaps from the round's nets to those wires under the rules' spacing.
# Returns 0 when every wire came back and no gap was found.
proc eco_wires {database reference lifted changed report} {
  set stem [file rootname $report]
  foreach {file names} [list ${stem}_lifted.txt $lifted ${stem}_changed.txt $changed] {
    set channel [open $file w]
    puts $channel [join $names \n]
    close $channel
  }
  set status [catch {exec openroad -python -exit $::env(FLOW_DIR)/common/eco_wires.py $database $reference \
    ${stem}_lifted.txt ${stem}_changed.txt $report >@ stdout 2>@ stderr} message options]
  if {$status == 0} {
    return 0
  }
  set code [lindex [dict get $options -errorcode] 0]
  if {$code eq "CHILDSTATUS"} {
    set exit [lindex [dict get $options -errorcode] 2]
    if {$exit == 1} {
      return 1
    }
  }
  error "eco wires: the script did not finish: $message"
}

proc eco_drop {round reason} {
  set channel [open $::reports/7_eco_dropped.txt w]
  puts $channel "eco round $round dropped: $reason"
  close $channel
  puts "eco: round $round dropped, $reason"
}

# The routed database goes on unchanged
# The copy keeps the routed database's date, which would make the stage
# run again on every make.
proc eco_pass_on {{source ""}} {
  if {$source eq ""} {
    set source $::block_dir/6_route.odb
  }
  file copy -force $source $::block_dir/7_eco.odb
  file mtime $::block_dir/7_eco.odb [clock seconds]
}

proc eco_reports {} {
  flow_report 7_eco
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::reports/7_eco_electrical.txt
  set_case_analysis 0 $ports
}

# -----------------------------------------------------------------------------
# Routed block and its parasitics
# -----------------------------------------------------------------------------
# The constraints are read after the parasitics, because the port budgets
# take their reference register from the clock arrivals at that moment.
# Read before them, the budgets came out 13 ps tighter than sign-off's at
# cmt_ready.
flow_load_db $block_dir/6_route.odb
set ::clock_tree_built 1
eco_extract $block_dir/6_route.odb $block_dir/7_eco_before.spef
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
eco_summary before

# -----------------------------------------------------------------------------
# Work to do
# -----------------------------------------------------------------------------
set electrical [eco_electrical]
set misses [eco_timing_misses]
puts "eco: $electrical electrical violations with the test ports free, timing misses $misses"
eco_reports

# Setup, by faster flavours first
# The swaps change no layout, so a block whose misses they remove needs no
# round of routing.
set setup_swaps 0
file delete -force $reports/7_eco_setup_swaps.txt
if {$eco_setup_swap && [dict get $misses setup]} {
  set setup_swaps [eco_setup_swap $eco_setup_margin $eco_hold_margin $reports/7_eco_setup_swaps.txt]
  if {$setup_swaps > 0} {
    eco_summary swapped
    set misses [eco_timing_misses]
  }
}
# A dropped round leaves the swapped database
set fallback $block_dir/6_route.odb
if {$setup_swaps > 0} {
  set fallback $block_dir/7_eco_swapped.odb
  write_db $fallback
}

if {!$eco_repair || ($electrical == 0 && ![dict get $misses setup] && ![dict get $misses hold])} {
  if {$setup_swaps > 0} {
    puts "eco: $setup_swaps faster flavours and no other change, misses left $misses"
    eco_pass_on $fallback
    eco_reports
    exit
  }
  if {$eco_repair} {
    puts "eco: nothing to repair, 7_eco.odb is the routed database"
  } else {
    puts "eco: repair is off for this block, 7_eco.odb is the routed database"
  }
  eco_pass_on
  exit
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set congestion {}
if {[info exists groute_allow_congestion] && $groute_allow_congestion} {
  lappend congestion -allow_congestion
}
if {[info exists groute_resistance_aware] && $groute_resistance_aware} {
  lappend congestion -resistance_aware
}
set legalize {}
if {[info exists legalize_displacement]} {
  set legalize [list -max_displacement $legalize_displacement]
}
set fillers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair rounds
# -----------------------------------------------------------------------------
# Each round repairs on the extracted parasitics of the last one, routes
# the changes and extracts again, until nothing misses.
set kept 0
set reference $block_dir/6_route.odb
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set start [clock seconds]
  remove_fillers
  lassign [eco_snapshot] cells_before nets_before
  set open_before [eco_open_nets]
  set misses [eco_timing_misses]
  set scan_enable [get_ports scan_en]

  # Hold, by slower flavours first
  # Hold buffers crowd the port ends of the strip on the top, where 107 of
  # them took nine of the router's passes. The swaps go in before the
  # incremental global route starts, so that their nets keep their wires.
  if {[dict get $misses hold]} {
    foreach state {0 1} {
      set_case_analysis $state $scan_enable
      eco_hold_swap $eco_hold_margin $eco_setup_margin
    }
    set_case_analysis 0 $scan_enable
  }

  global_route -start_incremental

  # Nets routed again: those that the settings name, and clock leaf nets
  # over the slew limit, which get the wide rule
  set forced $eco_reroute_nets
  if {$eco_clock_slew_limit ne "" && $round == 1} {
    set leaves [eco_slow_clock_nets $fallback $block_dir/7_eco_before.spef $eco_clock_slew_limit]
    set rule [eco_leaf_rule $eco_clock_leaf_rule]
    foreach name $leaves {
      [$block findNet $name] setNonDefaultRule $rule
    }
    lappend forced {*}$leaves
  }
  if {$forced ne {}} {
    eco_mark_nets $forced
    puts "eco round $round: [llength $forced] nets to route again: $forced"
  }

  # Electrical
  if {$electrical > 0 && $eco_port_buffers ne {}} {
    eco_port_buffers $eco_port_buffers $eco_port_buffer_cell
  }
  if {$electrical > 0 && $eco_split_nets} {
    eco_split_slew_nets $reports/7_eco_split.txt
  }
  if {$electrical > 0} {
    unset_case_analysis [get_ports test_mode]
    flow_repair_design
    set_case_analysis 0 [get_ports test_mode]
  }

  # Setup, by sizing
  # Repair estimates the nets that it changes from the global routes read
  # back from the routed database. Those miss pins of some nets, so
  # rebuffering and cloning stop there (GRT-0703, RSZ-0074), and a repair
  # that stops keeps what it did so far.
  if {[sta::worst_slack_cmd max] < 0} {
    if {[catch {repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
           -skip_gate_cloning -verbose} message]} {
      puts "eco round $round: setup repair stopped, $message"
    }
  }

  # Hold, by buffers where the swaps were not enough
  if {[dict get $misses hold]} {
    foreach state {1 0} {
      set_case_analysis $state $scan_enable
      if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 30 -verbose} \
             message]} {
        puts "eco round $round: hold repair stopped, $message"
      }
    }
    set_case_analysis 0 $scan_enable
  }

  # Legalization
  # Every cell that kept its footprint is locked, so only new and resized
  # cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [eco_footprint [lindex [dict get $cells_before $name] 0]]
           eq [eco_footprint [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$legalize
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Changes
  lassign [eco_snapshot] cells_after nets_after
  set added   0
  set resized 0
  set swapped 0
  set moved   0
  set changed {}
  dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $cell 1 end]} {
      incr moved
    } elseif {[eco_footprint [lindex [dict get $cells_before $name] 0]] ne [eco_footprint [lindex $cell 0]]} {
      incr resized
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
      incr swapped
      continue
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
  foreach name $forced {
    dict set reroute $name 1
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
  set destroyed [eco_destroy_wires [dict keys $reroute]]
  set open 0
  foreach name [eco_open_nets] {
    if {$name ni $open_before} {
      incr open
    }
  }
  puts "eco round $round cells: $added added, $resized resized, $swapped swapped, $moved moved, $removed removed"
  puts "eco round $round nets: [dict size $reroute] changed, $destroyed wires destroyed, $open to route"
  if {$open == 0 && $swapped == 0} {
    puts "eco round $round: repair changed nothing"
    break
  }

  # Routing
  # A round that does not route clean is dropped, and the database of the
  # round before goes on, so that sign-off judges the misses it left.
  global_route -end_incremental {*}$congestion -congestion_report_file $reports/7_eco_congestion.rpt
  set dropped ""
  set checked {}
  set rules [dict create]
  if {$open > 0 && $eco_route_held} {
    # The round's nets alone, every other net held (held_route.tcl); the
    # rules' nets are not touched, and their wires are measured afterwards
    set names {}
    foreach name [eco_open_nets] {
      if {$name ni $open_before} {
        lappend names $name
      }
    }
    set rules [eco_rule_nets $eco_lift_rules]
    if {[catch {held_route $names [eco_check_boxes $names] $block_dir/7_eco_held $eco_held_rounds $eco_held_end_iter} result]} {
      set dropped "held route: $result"
    } else {
      set checked $names
    }
  } elseif {$open > 0} {
    set rules [eco_lift_rules $eco_lift_rules]
    set failed [catch {eco_detailed_route $eco_route_attempts $eco_droute_end_iter $reports/7_eco_drc.rpt} result]
    set rerouted [eco_restore_rules $rules]
    if {$failed} {
      set dropped "detailed routing stopped: $result"
    } elseif {[lindex $result 0] > 0} {
      set dropped "detailed routing left [lindex $result 0] violations, see 7_eco_drc.rpt"
    } elseif {[dict size $rules] > 0} {
      set checked [lsort -unique [concat [dict keys $reroute] [lindex $result 1] $rerouted]]
    }
  }
  if {$dropped ne ""} {
    eco_drop $round $dropped
    break
  }
  check_antennas -report_file $reports/7_eco_antennas.txt

  # Fill
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # Check of the new wires with the rules back on
  # The router's check does not apply a rule's spacing to other nets, so
  # it cannot see a new wire at the default spacing from a lifted net's
  # wire. Run tile-eco-5 found one such M5 wire by a check of the geometry.
  if {$checked ne {} && !$eco_route_held} {
    set markers [eco_route_check $checked $reference $reports/7_eco_check]
    if {$markers > 0} {
      eco_drop $round "$markers new markers of the router's check with the rules on"
      break
    }
  }

  # Extraction and reports
  write_db $block_dir/7_eco.odb

  # The rules' own wires back, and the gaps to them
  # The database in memory keeps the router's tapered wires, so a round
  # that lifted rules is the last one.
  set last 0
  if {[dict size $rules] > 0} {
    set status [eco_wires $block_dir/7_eco.odb $reference [dict keys $rules] $checked $reports/7_eco_wires.txt]
    if {$status != 0} {
      eco_drop $round "the clock rules' wires did not come back as they were, see 7_eco_wires.txt"
      break
    }
    set last 1
  }
  eco_extract $block_dir/7_eco.odb $block_dir/7_eco.spef
  eco_summary "round $round"
  puts [format "eco round %d: %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
  eco_reports
  incr kept
  set reference $block_dir/7_eco.odb

  set electrical [eco_electrical]
  set misses [eco_timing_misses]
  if {$last || ($electrical == 0 && ![dict get $misses setup] && ![dict get $misses hold])} {
    break
  }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
if {$kept == 0} {
  if {$setup_swaps > 0} {
    puts "eco: no round kept, 7_eco.odb is the routed database with $setup_swaps faster flavours"
  } else {
    puts "eco: no round kept, 7_eco.odb is the routed database"
  }
  eco_pass_on $fallback
  exit
}
puts "eco: $kept rounds kept in 7_eco.odb"
if {$electrical > 0} {
  error "$electrical slew or capacitance violations remain, see $reports/7_eco_electrical.txt"
}
