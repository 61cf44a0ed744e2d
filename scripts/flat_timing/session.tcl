# =============================================================================
# session.tcl  Tile-port slack of one corner, flat or on tile views
# =============================================================================
set timing_view $::env(VIEW)
set corner      $::env(CORNER)
set out_dir     $::env(OUT_DIR)
set name        ${timing_view}_$corner

set started [clock seconds]
proc stage {label} {
  set channel [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $channel] -> peak
  close $channel
  puts [format "%-20s %6d s %6.1f GB peak" $label [expr {[clock seconds] - $::started}] [expr {$peak / 1048576.0}]]
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The flow's platform file names the cell libraries. Standalone OpenSTA
# lacks OpenROAD's suppress_message, which that file calls.
suppress_msg 1212
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} { suppress_msg $id }
}
set ::env(FLOW_CORNERS) $corner
set ::env(MACRO_VIEWS)  [expr {$timing_view eq "macro" ? $::env(TILE_VIEW) : ""}]
source $::env(FLOW_DIR)/common/platform.tcl
set_cmd_units -time ps

# -----------------------------------------------------------------------------
# Netlists and parasitics
# -----------------------------------------------------------------------------
if {$timing_view eq "flat"} {
  read_verilog $::env(TILE_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design monal_fst
stage "linked"

set tiles [get_cells -filter "ref_name == fst_tile" *]
if {[llength $tiles] == 0} {
  error "monal_fst holds no fst_tile instance"
}

read_spef $::env(TOP_SPEF)
if {$timing_view eq "flat"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
  }
}

# A driver without parasitics is accepted only on a net without loads, such
# as an unused row-end output or a tie cell.
proc has_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set connected [$net connected_pin_iterator]
  set found 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
    }
  }
  $connected finish
  return $found
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
stage "parasitics read"
puts $annotation
set loaded {}
foreach line [split $annotation \n] {
  set label [string trim $line]
  if {$label eq "" || [string match "Found *" $label]} continue
  set pins [get_pins -quiet $label]
  foreach port [get_ports -quiet $label] {
    lappend pins [sta::get_port_pin $port]
  }
  if {![llength $pins]} {
    error "unannotated driver $label not found in the netlist"
  }
  foreach pin $pins {
    if {[has_loads $pin]} {
      lappend loaded $label
    }
  }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded nets have no parasitics, first [lrange $loaded 0 4]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The constraints are read before the clocks are propagated, so the port
# budgets count from the clock's ideal edge in both sessions. Counted from
# the mean register arrival, which the flat netlist takes over the tiles'
# registers too, they would move the port paths by an amount that is not
# the tile view's error.
read_sdc $::env(SDC_FILE)
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Both views are compared without clock reconvergence pessimism removal.
# With it, a load pin's slack in the flat top read 44 ps above the worst
# path through it at a result-chain hop (run top-08), since the pin's
# required time is not tied to the launching tile's clock path.
set ::sta_crpr_enabled 0

# -----------------------------------------------------------------------------
# Slack through every tile pin
# -----------------------------------------------------------------------------
# A path through an input pin ends at a leaf load inside the tile, and one
# through an output pin at a leaf load outside it. The worst slack over
# those loads is therefore the worst path through the pin. On the tile
# view the input pin is itself that load.
proc within {instance tile} {
  while {$instance ne "NULL"} {
    if {$instance eq $tile} {
      return 1
    }
    set instance [$instance parent]
  }
  return 0
}

proc side_loads {tile pin} {
  set inward [expr {[sta::pin_direction $pin] eq "input"}]
  set loads {}
  if {[$pin net] eq "NULL"} {
    return $loads
  }
  set connected [[$pin net] connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf] || ![$other is_load]} continue
    if {[within [$other instance] $tile] == $inward} {
      lappend loads $other
    }
  }
  $connected finish
  return $loads
}

proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# In the flat netlist the tile's clock pin is hierarchical and carries no
# clock itself, so its loads are asked.
proc carries_clock {pins} {
  foreach pin $pins {
    if {[$pin is_leaf] && [llength [get_property $pin clocks]]} {
      return 1
    }
  }
  return 0
}

sta::worst_slack_cmd max
stage "timed"
set rows {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin name]
    set direction [sta::pin_direction $pin]
    set setup ""
    set hold ""
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      set state constant
    } else {
      set loads [side_loads $tile $pin]
      if {[carries_clock [concat $pin $loads]]} {
        set state clock
      } else {
        set setup [worst_slack $loads max]
        set hold  [worst_slack $loads min]
        set state [expr {$setup eq "" && $hold eq "" ? "unconstrained" : "timed"}]
      }
    }
    lappend rows [list [get_full_name $tile] $port $direction $state $setup $hold $pin]
  }
}
stage "pins walked"

# -----------------------------------------------------------------------------
# Cross-check against path reports
# -----------------------------------------------------------------------------
# The worst pins of each check are timed again by path search through the
# pin, and their full paths are kept for review.
set report $out_dir/$name.paths.rpt
file delete $report
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
set sample 2
foreach {side column check} {max 4 setup min 5 hold} {
  set timed {}
  foreach row $rows {
    if {[lindex $row $column] ne ""} {
      lappend timed $row
    }
  }
  foreach row [lrange [lsort -real -index $column $timed] 0 [expr {$sample - 1}]] {
    set pin [lindex $row 6]
    set slack [lindex $row $column]
    set ends {}
    set searched ""
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$end eq "NULL"} continue
      lappend ends $end
      set value [sta::time_sta_ui [$end slack]]
      if {$searched eq "" || $value < $searched} {
        set searched $value
      }
    }
    if {$searched eq "" || abs($searched - $slack) > 0.01} {
      error "[get_full_name $pin]: $check slack $slack ps from the loads, $searched ps by path search"
    }
    sta::redirect_file_append_begin $report
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}

set channel [open $out_dir/$name.pins.csv.part w]
puts $channel "tile,pin,direction,state,setup_ps,hold_ps"
foreach row $rows {
  lassign $row tile port direction state setup hold
  set values {}
  foreach value [list $setup $hold] {
    lappend values [expr {$value eq "" ? "" : [format %.3f $value]}]
  }
  puts $channel [join [list $tile $port $direction $state {*}$values] ,]
}
close $channel
file rename -force $out_dir/$name.pins.csv.part $out_dir/$name.pins.csv
stage "paths searched"

# -----------------------------------------------------------------------------
# Clock arrival at every register
# -----------------------------------------------------------------------------
# The arrival is read from the clock paths at each register's clock pin,
# for its active edge, since report_clock_skew pairs launch and capture
# pins and can mislead here. A register that no clock edge reaches gets a
# row without a clock.
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

proc clock_arrivals {vertex edge} {
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set source [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12}]
      set key [list $clock $side]
      if {![dict exists $found $key] || ($side eq "min" ? $time < [dict get $found $key] : $time > [dict get $found $key])} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  return $found
}

# The group is the top-level instance that holds the register (a tile),
# or the top itself.
proc group_of {instance} {
  set group top
  while {[$instance parent] ne "NULL" && [[$instance parent] parent] ne "NULL"} {
    set instance [$instance parent]
    set group [get_full_name $instance]
  }
  return $group
}

if {$::env(CLOCK_REPORT)} {
  set channel [open $out_dir/$name.clocks.csv.part w]
  puts $channel "pin,group,cell,edge,clock,early_ps,late_ps"
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set cell [get_property [$pin instance] ref_name]
    set group [group_of [$pin instance]]
    set label [get_full_name $pin]
    set arrivals [expr {$edge eq "" ? {} : [clock_arrivals $vertex $edge]}]
    set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
    if {![llength $clocks]} {
      puts $channel [join [list $label $group $cell $edge "" "" ""] ,]
    }
    foreach clock $clocks {
      set early [expr {[dict exists $arrivals [list $clock min]] ? [format %.3f [dict get $arrivals [list $clock min]]] : ""}]
      set late  [expr {[dict exists $arrivals [list $clock max]] ? [format %.3f [dict get $arrivals [list $clock max]]] : ""}]
      puts $channel [join [list $label $group $cell $edge $clock $early $late] ,]
    }
  }
  close $channel
  file rename -force $out_dir/$name.clocks.csv.part $out_dir/$name.clocks.csv
  stage "clock arrivals"
}
