# =============================================================================
# route.tcl  monal_fst routing with the clock trunk routed first
# =============================================================================
# The common route stage runs as it stands, with its detailed route
# replaced by the procedure below. The router jogged the trunk onto M4 and
# M5 where it met the signal wires (run top-13), so the trunk is routed
# alone once the repairs are done, in a session of its own
# (trunk_route.tcl), and held as special wiring while the other nets are
# routed. It then becomes an ordinary routed net again, with its rule, for
# the antenna check, the later stages and the extraction.
source $::env(FLOW_DIR)/monal_fst/settings.tcl
source $::env(FLOW_DIR)/monal_fst/trunk_hold.tcl

rename detailed_route trunk_signal_route

proc detailed_route {args} {
  set block     [ord::get_db_block]
  set block_dir $::env(BLOCK_DIR)
  set started   [clock seconds]

  # Trunk alone
  write_def $block_dir/6_trunk_start.def
  exec env TRUNK_START=$block_dir/6_trunk_start.def TRUNK_DEF=$block_dir/6_trunk.def \
    TRUNK_DRC=$block_dir/reports/6_trunk_drc.rpt \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/monal_fst/trunk_route.tcl \
    > $block_dir/logs/6_trunk_route.log 2>@1
  file delete $block_dir/6_trunk_start.def
  set wiring [trunk_wiring $block_dir/6_trunk.def $::trunk_net_pattern]
  set trunk {}
  foreach net [$block getNets] {
    if {[string match $::trunk_net_pattern [$net getName]]} {
      if {![dict exists $wiring [$net getName]]} {
        error "trunk route: [$net getName] has no wiring in 6_trunk.def"
      }
      lappend trunk $net
    }
  }
  puts [format "trunk route: %d nets in %.1f min" [llength $trunk] [expr {([clock seconds] - $started) / 60.0}]]

  # Hold, route the rest
  foreach net $trunk {
    trunk_encode $net [dict get $wiring [$net getName]]
    trunk_hold $net [dict get $wiring [$net getName]]
  }
  set held [trunk_held_shapes $trunk]
  puts "trunk hold: [llength $trunk] nets held as special wiring ([llength $held] shapes)"
  trunk_signal_route {*}$args
  if {[trunk_held_shapes $trunk] ne $held} {
    error "trunk hold: the detailed route changed the held trunk"
  }

  # Restore, and compare with the held shapes
  set restored {}
  foreach net $trunk {
    set text [dict get $wiring [$net getName]]
    trunk_restore $net $text
    foreach shape [trunk_wire_shapes $net [trunk_patches $text]] {
      if {[llength $shape] == 3} {
        lassign $shape via x y
        lappend restored "[$net getName] [$via getName] $x $y"
      } else {
        lassign $shape layer x1 y1 x2 y2
        lappend restored "[$net getName] [$layer getName] $x1 $y1 $x2 $y2"
      }
    }
  }
  if {[lsort $restored] ne [lsort $held]} {
    error "trunk restore: the restored wires differ from the held shapes"
  }
  puts "trunk restore: [llength $trunk] nets routed again with rule [[[lindex $trunk 0] getNonDefaultRule] getName]"

  set misses [trunk_check $trunk $block_dir/6_trunk_check.odb $block_dir/reports/6_trunk_check.rpt]
  if {[llength $misses] > 0} {
    error "trunk check: [llength $misses] markers on the trunk nets"
  }
}

source $::env(FLOW_DIR)/common/route.tcl
