# =============================================================================
# eco_clock_slew.tcl  Clock nets whose sinks break the clock slew limit at TT
# =============================================================================
# Run by the ECO stage in a session of its own with FLOW_CORNERS=tt, since
# the clock slew limit holds at the typical corner and the stage's session
# loads the slow and fast ones. Environment:
#   ECO_DB      the round's starting database
#   ECO_SPEF    its extracted parasitics
#   ECO_LIMIT   the slew limit at the sinks, in ps
#   ECO_OUTPUT  file for the nets found, one 'NET WORST_PS SINKS_OVER' a line
# A sink is a flip-flop's or latch's clock pin. The file ends with a line 'done N'.
source $::env(FLOW_DIR)/common/platform.tcl
flow_load_db $::env(ECO_DB)
read_spef -corner tt $::env(ECO_SPEF)
set ::clock_tree_built 1
flow_read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set limit $::env(ECO_LIMIT)
set nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $limit} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $nets $net]} {
    dict set nets $net [list 0.0 0]
  }
  lassign [dict get $nets $net] worst count
  dict set nets $net [list [expr {max($worst, $slew)}] [expr {$count + 1}]]
}
set channel [open $::env(ECO_OUTPUT) w]
dict for {net entry} $nets {
  lassign $entry worst count
  puts $channel [format "%s %.1f %d" $net $worst $count]
}
puts $channel "done [dict size $nets]"
close $channel
