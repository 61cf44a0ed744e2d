# =============================================================================
# trunk_route.tcl  monal_fst clock trunk routed alone
# =============================================================================
# Runs in a scratch session of its own, from the stage's DEF (TRUNK_START).
# Every other signal net is made special here, which the global and
# detailed routers skip, so the trunk is routed against the cells and
# straps alone. The stage reads the trunk's wires back from TRUNK_DEF.
# A database from the stage would carry its pin access points, and the
# detailed router then crashed on writing its own (double free in
# dbITerm::setAccessPoint), so the scratch session starts from the DEF.
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set macro_views  [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : ""}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_views {
  read_lef $view.lef
}
read_def $::env(TRUNK_START)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Trunk nets alone
# -----------------------------------------------------------------------------
set trunk    {}
set skipped  0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[string match $trunk_net_pattern [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend trunk $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "trunk route: net [$net getName] is already routed"
  }
  $net setSpecial
  incr skipped
}
if {[llength $trunk] == 0} {
  error "trunk route: no net matches $trunk_net_pattern"
}
foreach net $trunk {
  if {[$net getNonDefaultRule] eq "NULL"} {
    error "trunk route: [$net getName] has no non-default rule"
  }
}
puts "trunk route: [llength $trunk] trunk nets, $skipped other nets left out"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Without timing the global router takes no net as a clock, so the signal
# range is the trunk's for the global route alone. The detailed router takes
# its bottom layer from the signal range too, and from M6 it found no way
# down to the pins (DRT-0255), so it runs with the flow's range.
set_routing_layers -signal $trunk_route_layers -clock $trunk_route_layers
global_route -verbose
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $::env(TRUNK_DRC) -droute_end_iter $trunk_droute_end_iter -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "trunk route: $violations violations after detailed routing"
if {$violations > 0} {
  error "trunk route: the trunk did not route clean, see $::env(TRUNK_DRC)"
}

write_def $::env(TRUNK_DEF)
if {[info exists ::env(TRUNK_ODB)]} {
  write_db $::env(TRUNK_ODB)
}
