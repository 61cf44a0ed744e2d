# =============================================================================
# boundary_latency.tcl  Clock arrival at the port budgets' reference registers
# =============================================================================
# Run through boundary_latency.sh, one corner per session. With several
# corners loaded, the fast corner is timed with slow delays.
set build_dir $::env(LATENCY_BUILD)
set corner    $::env(FLOW_CORNERS)
set sdc       $::env(SDC_FILE)
set database  $build_dir/7_eco.odb
set spef      $build_dir/6_final_$corner.spef

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
set inputs [list $database $spef $sdc]
foreach view $::env(MACRO_VIEWS) {
  lappend inputs ${view}.lef ${view}_$corner.lib
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "LATENCY ERROR: $file is missing"
    exit 2
  }
}

source $::env(FLOW_DIR)/common/platform.tcl
flow_load_db $database

# The SDC picks each reference register from the clock arrivals it sees
# while it is read, so the parasitics go in first, as in sign-off.
set ::clock_tree_built 1
read_spef $spef
flow_read_constraints $sdc

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# at_mean_arrival keeps the pin it chose for each clock. The arrivals are
# read from the same path tags that it ranks by, with the SDC's derates.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set found 0
foreach clock {core_clk cfg_clk} {
  set keys [array names ::clock_arrival::chosen $clock,*]
  if {[llength $keys] != 1} {
    puts "LATENCY ERROR: $corner $clock has [llength $keys] reference pins, expected 1"
    exit 1
  }
  set key    [lindex $keys 0]
  set pin    $::clock_arrival::chosen($key)
  set name   [string range $key [string length $clock,] end]
  set vertex [lindex [$pin vertices] 0]

  set times {}
  foreach side {max min} {
    dict for {tag time} [::clock_arrival::edges $vertex rise $side] {
      lassign $tag tag_clock tag_corner edge
      if {$tag_clock eq $clock && $edge eq "rise"} {
        dict lappend times $side [sta::time_sta_ui $time]
      }
    }
  }
  if {![dict exists $times max] || ![dict exists $times min]
      || [llength [dict get $times max]] != 1 || [llength [dict get $times min]] != 1} {
    puts "LATENCY ERROR: $corner $clock no single rising arrival at $name ($times)"
    exit 1
  }
  set mean [mean_clock_arrival $clock]

  puts [format "LATENCY %-2s %-8s latest %7.1f ps  earliest %7.1f ps  mean %7.1f ps  at %s" \
    $corner $clock [dict get $times max] [dict get $times min] $mean $name]
  incr found
}
puts "LATENCY DONE $corner: $found clocks"
