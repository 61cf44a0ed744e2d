# =============================================================================
# check_clock_tree.tcl  Clock insertion delay, skew and slew of one block
# =============================================================================
# Run through check_clock_tree.sh, which sets the TREE_* variables below.
set script_dir [file dirname [file normalize [info script]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# -----------------------------------------------------------------------------
# Clock tree walk
# -----------------------------------------------------------------------------

# Every pin of the clock's network as {pin kind}, found from the source
# ports through buffers, inverters and clock gates. The walk follows the
# netlist rather than timing, so a sink that timing fails to reach still
# shows up, without an arrival.
proc walk_tree {clock} {
  set found {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue $source
    lappend found [list $source port]
  }
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    if {[dict exists $visited $driver]} {
      continue
    }
    dict set visited $driver 1
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {$pin eq $driver || ![$pin is_load]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        lappend found [list $pin output]
        continue
      }
      set inst [$pin instance]
      set kind other
      set follow 0
      if {[get_property $inst is_macro]} {
        set kind macro
      } elseif {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
        set kind buffer
        set follow 1
      } elseif {[get_property $inst is_clock_gate]} {
        if {[get_property [$pin liberty_port] is_clock]} {
          set kind gate
          set follow 1
        }
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      }
      lappend found [list $pin $kind]
      if {$follow} {
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          lappend found [list $output driver]
          lappend queue $output
        }
      }
    }
    $connected finish
  }
  return $found
}

# The transition that clocks the register: rise unless its clock-to-output
# arcs start on a fall.
proc active_edge {pin} {
  set edge rise
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set arc_edge [$edges next]
    if {[$arc_edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge
}

# Early and late latency in ps of the clock's edge at the pin in one
# corner, or an empty list where the clock does not arrive.
proc latency {pin clock_name corner edge} {
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set result {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (\w+)\)} $tag -> scene name mark mode]} {
        continue
      }
      if {$scene ne $corner || $name ne $clock_name} {
        continue
      }
      if {$mode ne "prop"} {
        error "$clock_name reaches [get_full_name $pin] as an ideal clock"
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [ps [expr {[$path arrival] - [$clock time $source_edge]}]]
      if {$best eq "" || ($side eq "min" && $time < $best) || ($side eq "max" && $time > $best)} {
        set best $time
      }
    }
    $paths finish
    if {$best eq ""} {
      return {}
    }
    lappend result $best
  }
  return $result
}

# Worst slew in ps at the pin in one corner, rise or fall.
proc pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
proc run_check {} {
  global script_dir
  set level       [setting TREE_LEVEL]
  set database    [setting TREE_DB]
  set sdc         [setting TREE_SDC]
  set spef        [setting TREE_SPEF]
  set out         [setting TREE_OUT]
  set checked     [setting TREE_CLOCK core_clk]
  set corner      [setting TREE_INSERTION_CORNER ss]
  set max_insertion [setting TREE_MAX_INSERTION]
  set max_skew    [setting TREE_MAX_SKEW]
  set max_slew    [setting TREE_MAX_SLEW]
  foreach {name value} [list TREE_LEVEL $level TREE_DB $database TREE_SDC $sdc TREE_OUT $out \
                          TREE_MAX_INSERTION $max_insertion TREE_MAX_SKEW $max_skew] {
    if {$value eq ""} {
      error "$name is not set"
    }
  }
  foreach file [concat [list $database $sdc] [dict values $spef]] {
    if {![file isfile $file]} {
      error "$file does not exist"
    }
  }
  file mkdir $out

  # Views and design
  uplevel #0 [list source $script_dir/../flow/common/platform.tcl]
  set corners $::corners
  if {$corner ni $corners} {
    error "the insertion corner $corner is not among the corners $corners"
  }
  flow_load_db $database
  flow_read_constraints $sdc
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "$database holds [$block getName], not $level"
  }

  # Parasitics
  # The clocks are propagated first, because estimate_parasitics gives the
  # nets of an ideal clock no wire parasitics.
  set_propagated_clock [all_clocks]
  if {[dict size $spef]} {
    if {[lsort [dict keys $spef]] ne [lsort $corners]} {
      error "SPEF files given for [dict keys $spef], the corners are $corners"
    }
    dict for {spef_corner file} $spef {
      read_spef -corner $spef_corner $file
    }
    set parasitics "SPEF: [join [dict values $spef] {, }]"
  } else {
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed, so no parasitics can be estimated"
      }
    }
    estimate_parasitics -placement
    set parasitics "estimated from placement, no SPEF given"
  }

  # Arrivals
  sta::worst_slack_cmd max

  set lines {}
  set misses {}
  lappend lines "Clock tree of $level, $database"
  lappend lines "Parasitics   $parasitics"
  lappend lines "Arrivals     late (max) at $corner, with the constraints' derates, from the clock port"
  lappend lines ""

  set arrival_csv [open $out/${level}_clock_arrivals.csv w]
  puts $arrival_csv "clock,kind,pin,cell,edge,early_ps,late_ps"
  set slew_csv [open $out/${level}_clock_slews.csv w]
  puts $slew_csv "clock,kind,pin,cell,[join [lmap name $corners {string cat slew_ ${name}_ps}] ,]"

  set in_tree {}
  set summary {}
  set worst_slew {}
  foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
    set name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    set counts [dict create register 0 macro 0 gate 0 buffer 0 other 0 output 0]
    set late {}
    set early {}
    set macro_late {}
    set unclocked {}
    foreach entry [walk_tree $clock] {
      lassign $entry pin kind
      set label [get_full_name $pin]
      set cell  [cell_name $pin]
      if {$kind ni {port driver}} {
        dict incr counts $kind
      }
      if {$kind eq "other"} {
        lappend misses "$name reaches $label ($cell), which is neither a register, a gate nor a buffer"
      }

      # OpenSTA passes no rising edge through a gate whose ENA or SE is
      # held at 1, so name such a gate beside the sinks it leaves unclocked.
      if {$kind eq "gate"} {
        foreach input [get_pins -of_objects [$pin instance] -filter "direction == input"] {
          if {$input ne $pin && [sta::pin_sim_logic_value $input] eq "1"} {
            lappend lines "Note         [get_full_name $input] is held at 1, and OpenSTA passes no rising edge through its gate"
          }
        }
      }

      # Slew at every pin of the tree
      set slews {}
      foreach scene_name $corners {
        set slew [pin_slew $pin [sta::find_scene $scene_name]]
        lappend slews [format %.1f $slew]
        if {![dict exists $worst_slew $scene_name] || $slew > [lindex [dict get $worst_slew $scene_name] 0]} {
          dict set worst_slew $scene_name [list $slew $label $name]
        }
      }
      puts $slew_csv "$name,$kind,$label,$cell,[join $slews ,]"

      # Arrival at the sinks and gates
      if {$kind ni {register macro gate}} {
        continue
      }
      dict set in_tree $pin 1
      set edge [expr {$kind eq "register" ? [active_edge $pin] : "rise"}]
      set times [latency $pin $name $corner $edge]
      if {![llength $times]} {
        if {$kind ne "gate"} {
          lappend unclocked $label
        }
        puts $arrival_csv "$name,$kind,$label,$cell,$edge,,"
        continue
      }
      lassign $times min_time max_time
      puts $arrival_csv [format "%s,%s,%s,%s,%s,%.1f,%.1f" $name $kind $label $cell $edge $min_time $max_time]
      if {$kind eq "register"} {
        lappend late $max_time
        lappend early $min_time
      } elseif {$kind eq "macro"} {
        lappend macro_late $max_time
      }
    }

    if {[llength $unclocked]} {
      lappend misses "$name: [llength $unclocked] sinks without a $corner arrival, first [lindex $unclocked 0]"
    }
    if {[dict get $counts buffer] == 0} {
      lappend lines "Note         $name has no buffer or inverter: this database has no clock tree yet"
    }
    dict set summary $name [list $counts $late $early $macro_late]
  }
  close $arrival_csv
  close $slew_csv

  # Registers outside every tree
  set outside {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $in_tree $pin]} {
      lappend outside [get_full_name $pin]
    }
  }
  if {[llength $outside]} {
    lappend misses "[llength $outside] register clock pins are reached from no clock port, first [lindex $outside 0]"
  }

  # Insertion and skew by clock
  if {![dict exists $summary $checked]} {
    error "the constraints define no clock $checked"
  }
  lappend lines "The registers of each clock at $corner (ps):"
  lappend lines [format "  %-10s %9s %9s %9s %9s %9s %9s %9s" Clock Registers Gates Buffers "Max late" "Min late" Skew "Min early"]
  set checked_figures {}
  dict for {name record} $summary {
    lassign $record counts late early macro_late
    if {[llength $late]} {
      set high [tcl::mathfunc::max {*}$late]
      set low  [tcl::mathfunc::min {*}$late]
      set figures [list [format %.1f $high] [format %.1f $low] [format %.1f [expr {$high - $low}]] \
                     [format %.1f [tcl::mathfunc::min {*}$early]]]
    } else {
      set figures {- - - -}
    }
    lappend lines [format "  %-10s %9d %9d %9d %9s %9s %9s %9s" $name [dict get $counts register] \
                     [dict get $counts gate] [dict get $counts buffer] {*}$figures]
    if {$name eq $checked} {
      set checked_figures $figures
    }
  }
  lappend lines ""

  # Macro clock pins
  dict for {name record} $summary {
    lassign $record counts late early macro_late
    if {[llength $macro_late]} {
      set high [tcl::mathfunc::max {*}$macro_late]
      set low  [tcl::mathfunc::min {*}$macro_late]
      lappend lines [format "Macro clock pins of %s at %s (ps): %d pins, max late %.1f, min late %.1f, spread %.1f" \
                       $name $corner [llength $macro_late] $high $low [expr {$high - $low}]]
      lappend lines ""
    }
  }

  # Limits
  set registers [dict get [lindex [dict get $summary $checked] 0] register]
  if {$registers == 0} {
    error "$checked reaches no register"
  }
  lassign $checked_figures high low skew earliest
  if {$high ne "-"} {
    lappend lines [format "  %-28s %9s ps   limit %9s ps" "$checked insertion, max late" $high $max_insertion]
    lappend lines [format "  %-28s %9s ps   limit %9s ps" "$checked skew, late to late" $skew $max_skew]
    lappend lines [format "  %-28s %9.1f ps   for information" "$checked early to late" [expr {$high - $earliest}]]
    if {$high > $max_insertion} {
      lappend misses "$checked insertion delay $high ps is above $max_insertion ps"
    }
    if {$skew > $max_skew} {
      lappend misses "$checked skew $skew ps is above $max_skew ps"
    }
  }
  lappend lines ""

  # Slew
  lappend lines "The worst clock-path slew of each corner:"
  lappend lines [format "  %-6s %9s  %-10s %s" Corner "Slew (ps)" Clock Pin]
  foreach scene_name $corners {
    lassign [dict get $worst_slew $scene_name] slew label name
    lappend lines [format "  %-6s %9.1f  %-10s %s" $scene_name $slew $name $label]
    if {$max_slew ne "" && $slew > $max_slew} {
      lappend misses [format "clock-path slew %.1f ps at %s in %s is above %s ps" $slew $label $scene_name $max_slew]
    }
  }
  if {$max_slew eq ""} {
    lappend lines "  No slew limit given, so the slew is for information."
  } else {
    lappend lines "  Limit $max_slew ps at every corner."
  }
  lappend lines ""

  foreach miss $misses {
    lappend lines "MISS $miss"
  }
  lappend lines "CLOCK TREE CHECK [expr {[llength $misses] ? "FAIL" : "PASS"}] $level"
  set report [open $out/${level}_clock_tree.txt w]
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
  return [llength $misses]
}

if {[catch {run_check} result]} {
  puts "CLOCK TREE CHECK ERROR [setting TREE_LEVEL]: $result"
  exit 2
}
exit [expr {$result ? 1 : 0}]
