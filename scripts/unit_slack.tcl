# =============================================================================
# unit_slack.tcl  Worst setup slack of each tile unit after placement
# =============================================================================
source $::env(FLOW_DIR)/common/platform.tcl
set block_dir $::env(BLOCK_DIR)

flow_load_db $block_dir/4_place.odb
flow_read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Endpoints by unit
# -----------------------------------------------------------------------------

# Units as the area breakdown names them
proc unit_of {name} {
  if {[string match round_constant* $name] || [string match issue_constant_q* $name]} {
    return "round constants"
  }
  set parts [split $name .]
  if {![string match u_* $name] || [llength $parts] < 2} {
    return tile
  }
  if {[lindex $parts 0] eq "u_sbox" && [lindex $parts 1] in {u_multiply u_square}} {
    return u_sbox.[lindex $parts 1]
  }
  return [lindex $parts 0]
}

set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match DFF* $master]} {
    set pin D
  } elseif {[string match ICG* $master]} {
    set pin ENA
  } else {
    continue
  }
  dict lappend endpoints [unit_of [$inst getName]] [get_pins [$inst getName]/$pin]
}
foreach port [get_ports -filter "direction == output"] {
  dict lappend endpoints ports $port
}
if {[dict size $endpoints] < 2} {
  error "no register endpoints in $block_dir/4_place.odb"
}

# -----------------------------------------------------------------------------
# Slack table
# -----------------------------------------------------------------------------
set rows {}
dict for {unit objects} $endpoints {
  set worst  1e9
  set timed  0
  set low50  0
  set low100 0
  foreach object $objects {
    set slack [get_property $object slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    incr timed
    set worst [expr {min($worst, $slack)}]
    incr low50  [expr {$slack < 50}]
    incr low100 [expr {$slack < 100}]
  }
  lappend rows [list $unit [llength $objects] $timed $worst $low50 $low100]
}

puts [format "%-20s %9s %7s %10s %8s %8s" unit endpoints timed "worst ps" "< 50 ps" "< 100 ps"]
puts [string repeat - 67]
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit count timed worst low50 low100
  set worst [expr {$timed ? [format %.1f $worst] : "none"}]
  puts [format "%-20s %9d %7d %10s %8d %8d" $unit $count $timed $worst $low50 $low100]
}
puts [string repeat - 67]
puts [format "design worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
