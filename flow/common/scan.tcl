# =============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# =============================================================================
set scan_flop_master SDFHx1_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# Replace every DFFHQN by SDFHx1 on the same nets, keeping its name. Both
# cells drive QN with the inverse of the captured bit, so the logic is
# unchanged. SI stays open until the chains are stitched.
proc scan_swap_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set scan_master [[ord::get_db] findMaster $::scan_flop_master]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop_master} {
      lappend flops $inst
    }
  }
  return $flops
}

# The source of a net through buffers, inverters and clock gates: {port NAME},
# {inst INSTANCE} or an empty list.
proc scan_net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [list inst $driver]
    }
  }
  return {}
}

proc scan_clock_root {flop} {
  return [lindex [scan_net_source [[$flop findITerm CLK] getNet]] 1]
}

# A synchronizer's first stage samples an asynchronous port or a flop of
# another clock.
proc scan_first_stage {flop async_ports} {
  lassign [scan_net_source [[$flop findITerm D] getNet]] kind source
  if {$kind eq "port"} {
    return [expr {$source in $async_ports}]
  }
  if {$kind eq "inst" && [[$source getMaster] getName] eq $::scan_flop_master} {
    return [expr {[scan_clock_root $source] ne [scan_clock_root $flop]}]
  }
  return 0
}

# A chain never ends on a first stage, since its scan output would carry a
# metastable bit in the capture cycle: the nearest other flop takes the end.
proc scan_safe_end {flops async_ports} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_first_stage [lindex $flops $index] $async_ports]} {
      set last [lindex $flops $index]
      return [concat [lreplace $flops $index $index] [list $last]]
    }
  }
  error "every flop of the chain is a synchronizer's first stage"
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Join one chain: scan_in port, the flops in order, scan_out port. The tie
# cell that held the output low in RTL is removed once it drives nothing.
proc scan_stitch_chain {in_port out_port flops} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# Stitch every chain of an order between its scan_in and scan_out ports and
# write the chain report. Returns the chains as port, port, flops triples.
proc scan_stitch_chains {order async_ports report} {
  set chains {}
  dict for {chain flops} $order {
    set flops [scan_safe_end $flops $async_ports]
    scan_stitch_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" $flops
  }
  scan_report $report $chains
  return $chains
}

# Record each chain's length, spare flip-flops and ends for the reports.
proc scan_report {file chains} {
  set channel [open $file w]
  puts $channel "chain,scan_in,scan_out,length,first,last,spares"
  foreach {in_port out_port flops} $chains {
    regexp {\[(\d+)\]} $in_port -> chain
    set spares [llength [lsearch -all -regexp [lmap flop $flops {$flop getName}] {^spare_\d+_flop_\d+$}]]
    puts $channel [join [list $chain $in_port $out_port [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName] $spares] ,]
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Chain j takes the j-th share of the flops from the west. It climbs the
# western half of its share and comes down the eastern half, so both of
# its ends lie near its pins on the south edge.
proc scan_order_columns {count} {
  set placed {}
  foreach flop [scan_flops] {
    lappend placed [concat [scan_location $flop] [list $flop]]
  }
  set placed [lsort -integer -index 0 $placed]
  set length [expr {int(ceil([llength $placed] / double($count)))}]
  set order [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set group [lrange $placed [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half  [expr {[llength $group] / 2}]
    set up    [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 1 [lrange $group $half end]]
    set flops {}
    foreach entry [concat $up $down] {
      lappend flops [lindex $entry 2]
    }
    dict set order $chain $flops
  }
  return $order
}

# Each clock's flops form one chain, from west to east. The domains map a
# clock root to its chain, and a flop on any other clock stops the stage.
proc scan_order_clocks {domains} {
  set members [dict create]
  dict for {root chain} $domains {
    dict set members $chain {}
  }
  foreach flop [scan_flops] {
    set root [scan_clock_root $flop]
    if {![dict exists $domains $root]} {
      error "flop [$flop getName] is clocked from $root"
    }
    dict lappend members [dict get $domains $root] [concat [scan_location $flop] [list $flop]]
  }
  set order [dict create]
  dict for {chain placed} $members {
    set flops {}
    foreach entry [lsort -integer -index 0 $placed] {
      lappend flops [lindex $entry 2]
    }
    dict set order $chain $flops
  }
  return $order
}
