# =============================================================================
# views.tcl  LEF, netlist and Liberty view of one corner
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
set design    $::env(BLOCK)
set block_dir $::env(BLOCK_DIR)
set view_dir  $::env(VIEW_DIR)
set stage     $::env(STAGE)
set corner    $::env(FLOW_CORNERS)

flow_load_db $block_dir/$stage.odb

# The view is written without the ports' driving cell and load, which
# write_timing_model would otherwise add into every arc, and without the
# clock uncertainty, which the top applies at its own checks. The tile's
# scan_en is left free, so that its view carries the checks that the top's
# shift mode reads. The top's scan_en reaches registers of both clocks, and
# the check tables below take one clock an arc, so the top's view keeps it
# held low.
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
regsub -all -line {^set_load .*$} $constraints {} constraints
regsub -all -line {^set_clock_uncertainty .*$} $constraints {} constraints
if {$design eq "fst_tile"} {
  regsub -all -line {^set_case_analysis \S+ \[get_ports scan_en\]$} $constraints {} constraints
}
set view_sdc $view_dir/${design}_$corner.sdc
set channel [open $view_sdc w]
puts $channel $constraints
close $channel

# Parasitics
# A routed block is read with its extraction. The placed tile, whose views
# serve only the top's early checks, has ideal clocks and estimated wires.
if {$stage eq "7_eco"} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $block_dir/6_final_$corner.spef
} else {
  read_sdc $view_sdc
  estimate_parasitics -placement
}

# Clock edge at the block's clock pins
# The model's clock-to-output and check arcs are computed for this edge.
set clock_transition {}
set check_tables 0
if {[file exists $::env(FLOW_DIR)/$design/view_settings.tcl]} {
  source $::env(FLOW_DIR)/$design/view_settings.tcl
}
if {[dict exists $clock_transition $corner]} {
  foreach {clock_port transition} [dict get $clock_transition $corner] {
    set_input_transition $transition [get_ports $clock_port]
  }
}

# The model is rewritten in steps below, so it is built under a scratch
# name and renamed when complete. A reader in the meantime would otherwise
# find the model's scalar check arcs.
set view_lib $view_dir/${design}_$corner.lib.part
write_timing_model -library_name ${design}_$corner -cell_name $design $view_lib

# -----------------------------------------------------------------------------
# Input check tables
# -----------------------------------------------------------------------------
# write_timing_model gives every input's setup and hold arc as one value,
# for an ideal edge at the port and without the timing derates. The top
# cannot correct that for the slew it delivers, so a slowly driven input
# looked up to 90 ps too easy. Each arc is therefore replaced by a table
# over the data pin's transition, derated, as the arc's value plus the
# change of the worst port-to-register margin against the ideal edge.
# The margin counts from the port, since the input delay's reference pin
# is derated as well and would enter twice. Recovery and removal count as
# setup and hold, and so does a maximum delay to a reset synchronizer, as
# in the model. A block turns the tables on in its view settings.
if {$check_tables} {
  set check_transitions {0 10 20 40 80 160 320 480}

  proc port_margins {port edge delay} {
    set worst {}
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1] {
      if {![$path_end is_check] && ![$path_end is_path_delay]} continue
      set clock [get_name [$path_end target_clk]]
      set start [get_property [lindex [get_property $path_end points] 0] arrival]
      set arrival  [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
      set required [sta::time_sta_ui [$path_end data_required_time]]
      set margin [expr {$delay eq "max" ? $arrival - $required : $required - $arrival}]
      if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
        dict set worst $clock $margin
      }
    }
    return $worst
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend clock_ports [get_full_name $source] [get_name $clock]
    }
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} { lappend data_ports $port }
  }

  # margins with the derates in force
  # Every data port gets the same transition at a time, which times a large
  # block in eight updates instead of one per port.
  foreach transition $check_transitions {
    set_input_transition $transition $data_ports
    foreach port $data_ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
          set margin($name,$edge,$check,$transition) [port_margins $port $edge $delay]
        }
      }
    }
  }
  set_input_transition 0 $data_ports

  # reference margins as the model saw them
  unset_timing_derate
  foreach port $data_ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        set reference($name,$edge,$check) [port_margins $port $edge $delay]
      }
    }
  }

  # Liberty rewrite
  set channel [open $view_lib]
  set lines [split [read $channel] \n]
  close $channel
  set index [join $check_transitions {, }]
  set text {}
  set pin {}
  set clocks {}
  set check {}
  set tables 0
  for {set line_number 0} {$line_number < [llength $lines]} {incr line_number} {
    set line [lindex $lines $line_number]
    if {$tables == 0 && [string match {  lu_table_template(*} $line]} {
      lappend text "  lu_table_template(input_transition) \{" \
        "    variable_1 : constrained_pin_transition;" "    index_1(\"$index\");" "  \}"
      incr tables
    }
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} { set check {} }
    if {[regexp {related_pin : "(.+)";} $line -> related]} {
      set clocks [expr {[dict exists $clock_ports $related] ? [dict get $clock_ports $related] : {}}]
    }
    if {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {timing_type :} $line]} {
      set check {}
    }
    if {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      incr line_number
      if {![regexp {values\("([^"]+)"\);} [lindex $lines $line_number] -> value]
          || [llength $clocks] != 1
          || ![info exists reference($pin,$edge,$check)]
          || ![dict exists $reference($pin,$edge,$check) $clocks]} {
        error "views: no $check margin for $pin ($edge)"
      }
      set row {}
      foreach transition $check_transitions {
        set change [expr {[dict get $margin($pin,$edge,$check,$transition) $clocks]
                          - [dict get $reference($pin,$edge,$check) $clocks]}]
        if {$check eq "setup" && $change < -0.5} {
          error "views: derated setup margin of $pin below the model's at $transition ps"
        }
        lappend row [format %.3f [expr {$value + $change}]]
      }
      lappend text "$indent${edge}_constraint(input_transition) \{" \
        "$indent  index_1(\"$index\");" "$indent  values(\"[join $row {, }]\");"
      incr tables
      continue
    }
    lappend text $line
  }
  set channel [open $view_lib w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts "views: [expr {$tables - 1}] check arcs written as tables over [llength $check_transitions] transitions"
}

# -----------------------------------------------------------------------------
# Early clock-to-output
# -----------------------------------------------------------------------------
# write_timing_model gives each clock-to-output arc the late delay, with the
# larger of each pin's capacitance range, and the top derates it by 0.95 at
# hold. Flat timing reads the tile's outputs up to 11.5 ps earlier at FF
# (run top-10). In a corner that the view settings name, which is the hold
# corner, every such arc is therefore lowered by the late-minus-early spread
# of the port's arrival, computed here without derates for the unloaded
# port. Setup at that corner then reads the early value, which is the
# optimistic side where setup has the most slack.
if {[info exists early_output_corners] && $corner in $early_output_corners} {
  unset_timing_derate
  # A constant output has no path and no arc; an arc without a spread
  # stops the rewrite below.
  proc port_arrival {port edge delay} {
    set path_ends [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained \
                     -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      return {}
    }
    return [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late  [port_arrival $port $edge max]
      set early [port_arrival $port $edge min]
      if {$late eq {} || $early eq {}} {
        continue
      }
      set spread($name,$edge) [expr {$late - $early}]
      if {$spread($name,$edge) < 0} {
        error "views: early arrival of $name ($edge) after the late one"
      }
    }
  }

  set channel [open $view_lib]
  set lines [split [read $channel] \n]
  close $channel
  set text {}
  set pin {}
  set arc {}
  set lowered 0
  set largest 0.0
  for {set line_number 0} {$line_number < [llength $lines]} {incr line_number} {
    set line [lindex $lines $line_number]
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} { set arc {} }
    if {[regexp {timing_type : rising_edge;} $line]} {
      set arc $pin
    } elseif {[regexp {timing_type :} $line]} {
      set arc {}
    }
    if {$arc ne "" && [regexp {^(\s*)values\("([^"]+)"\);$} $line -> indent values]
        && [regexp {cell_(rise|fall)\(} [lindex $lines [expr {$line_number - 2}]] -> edge]} {
      if {![info exists spread($arc,$edge)]} {
        error "views: no early spread for $arc ($edge)"
      }
      set row {}
      foreach value [split $values ,] {
        lappend row [format %.5f [expr {$value - $spread($arc,$edge)}]]
      }
      lappend text "${indent}values(\"[join $row ,]\");"
      set largest [expr {max($largest, $spread($arc,$edge))}]
      incr lowered
      continue
    }
    lappend text $line
  }
  set channel [open $view_lib w]
  puts -nonewline $channel [join $text \n]
  close $channel
  puts [format "views: %d clock-to-output tables lowered to the early arrival, by up to %.1f ps" \
    $lowered $largest]
}

file rename -force $view_lib [file rootname $view_lib]

# LEF and netlist
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $view_dir/$design.v
}
