# =============================================================================
# trunk_hold.tcl  monal_fst clock trunk wiring, hold and restore
# =============================================================================

# -----------------------------------------------------------------------------
# DEF wiring
# -----------------------------------------------------------------------------
# Routing statement of every net that matches the pattern, from its
# + ROUTED to the closing semicolon, as one string
proc trunk_wiring {def pattern} {
  set wiring {}
  set channel [open $def]
  set in_nets 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net_name]} {
      set name [expr {[string match $pattern $net_name] ? $net_name : ""}]
    }
    if {$name ne ""} {
      dict append wiring $name " $line"
    }
  }
  close $channel
  dict for {name text} $wiring {
    set first [string first "+ ROUTED" $text]
    if {$first < 0} {
      error "trunk wiring: $name has no routing in $def"
    }
    dict set wiring $name [string range $text $first end]
  }
  return $wiring
}

# RECT patches of one net's wiring, as {layer x1 y1 x2 y2} in database units
proc trunk_patches {text} {
  set patches {}
  foreach {-> layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $text] {
    lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  if {[llength $patches] != [regexp -all {RECT} $text]} {
    error "trunk wiring: unread RECT in $text"
  }
  return $patches
}

# -----------------------------------------------------------------------------
# Wires from the DEF wiring
# -----------------------------------------------------------------------------
# Every path but a tapered one is encoded with the net's rule on its layer,
# as DEF reads a net with a NONDEFAULTRULE.
proc trunk_encode {net text} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set name  [$net getName]
  set ndr   [$net getNonDefaultRule]
  if {$ndr eq "NULL"} {
    error "trunk encode: $name has no non-default rule"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set tokens  [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; ""} $text]]
  set wire    [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $tokens]
  set index 0
  set rect  0
  set x 0
  set y 0
  while {$index < $count} {
    set token [lindex $tokens $index]
    switch -- $token {
      + - NEW {
        if {$token eq "+" && [lindex $tokens [incr index]] ne "ROUTED"} {
          error "trunk encode: $name has + [lindex $tokens $index]"
        }
        set layer [$tech findLayer [lindex $tokens [incr index]]]
        if {$layer eq "NULL"} {
          error "trunk encode: $name has unknown layer [lindex $tokens $index]"
        }
        incr index
        if {[lindex $tokens $index] eq "TAPER"} {
          $encoder newPath $layer ROUTED
          incr index
        } else {
          set rule [$ndr getLayerRule $layer]
          if {$rule eq "NULL"} {
            error "trunk encode: rule [$ndr getName] has no [$layer getName] rule"
          }
          $encoder newPath $layer ROUTED $rule
        }
      }
      RECT {
        set rect 1
        incr index
      }
      ( {
        set close  [lsearch -start $index -exact $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        set index  [expr {$close + 1}]
        if {$rect} {
          $encoder addRect {*}$values
          set rect 0
          continue
        }
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $extension
        }
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } elseif {[set via [$block findVia $token]] ne "NULL"} {
          $encoder addVia $via
        } else {
          error "trunk encode: $name has unread token $token"
        }
        incr index
      }
    }
  }
  $encoder end
}

# -----------------------------------------------------------------------------
# Shapes
# -----------------------------------------------------------------------------
# Segments and vias of a net's wire, with the patches that the path
# iterator leaves out: {layer-or-via x1 y1 x2 y2}
proc trunk_wire_shapes {net patches} {
  set shapes {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend shapes [list $via {*}[$box getViaXY]]
      } else {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set tech [[ord::get_db] getTech]
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    lappend shapes [list [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  return $shapes
}

# Special wiring of the held nets, one line a shape, for comparison
proc trunk_held_shapes {nets} {
  set lines {}
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend lines "[$net getName] [$via getName] [$box getViaXY]"
        } else {
          lappend lines "[$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  return $lines
}

# -----------------------------------------------------------------------------
# Hold and restore
# -----------------------------------------------------------------------------
# A held net is special, so the global and detailed routers leave it alone
# and the detailed router avoids its shapes.
proc trunk_hold {net text} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [trunk_wire_shapes $net [trunk_patches $text]] {
    if {[llength $shape] == 3} {
      lassign $shape via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
}

proc trunk_restore {net text} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  trunk_encode $net $text
}

# -----------------------------------------------------------------------------
# Check around the trunk
# -----------------------------------------------------------------------------
# The router does not judge its new wires against special wiring as it
# judges them against a routed net (run top-eco-2 found corner spacing
# misses next to held nets), so the restored trunk is checked by the
# router's check in a session of its own, over the trunk's extent widened
# by 2 um. Returns the markers that name a trunk net.
proc trunk_check {trunk database report} {
  set x1 1e12; set y1 1e12; set x2 -1e12; set y2 -1e12
  foreach net $trunk {
    foreach shape [trunk_wire_shapes $net {}] {
      if {[llength $shape] == 3} continue
      lassign $shape layer a1 b1 a2 b2
      set x1 [expr {min($x1, $a1)}]; set y1 [expr {min($y1, $b1)}]
      set x2 [expr {max($x2, $a2)}]; set y2 [expr {max($y2, $b2)}]
    }
  }
  set margin [ord::microns_to_dbu 2.0]
  set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

  write_db $database
  set log [file rootname $report].log
  exec env METAL_CHECK_DB=$database METAL_CHECK_BOX=$region METAL_CHECK_OUT=$report \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_check.tcl \
    > $log 2>@1
  file delete $database
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {METAL CHECK MARKERS (\d+)} $text -> total]} {
    error "trunk check: no marker count in $log"
  }

  set names {}
  foreach net $trunk {
    lappend names [$net getName]
  }
  set misses {}
  set read 0
  set type ""
  set nets {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ ""} $name]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> a1 b1 a2 b2 layer]} {
      incr read
      foreach name $nets {
        if {$name in $names} {
          lappend misses "$type on $layer at ($a1, $b1) - ($a2, $b2): $nets"
          break
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "trunk check: unread line in $report: $line"
    }
  }
  close $channel
  if {$read != $total} {
    error "trunk check: $read markers read from $report, the check counted $total"
  }
  puts "trunk check: $total markers around the trunk, [llength $misses] on its nets"
  foreach miss $misses {
    puts "trunk check: miss $miss"
  }
  return $misses
}
