# =============================================================================
# held_route.tcl  Routing of a few nets with every other net held
# =============================================================================
# Shared by the metal-only stage (metal_eco.tcl) and the ECO stage (eco.tcl).
# The nets are routed in a scratch session (metal_route.tcl) from a DEF of
# the session's database, in which every other net is special wiring that
# the router only avoids. Each routed net's DEF wiring is then encoded
# again in the session's database (held_splice), so that every other wire
# and every cell, fill included, stays as it was. The scratch route does
# not judge the corner spacing of its new wires against the held nets (run
# top-eco-1 spliced four such corners on M3, which the sign-off's routing
# check found), so the spliced database is checked in regions around the
# nets in a session of its own (metal_check.tcl), as the sign-off's routing
# check does, and every marker on a routed net becomes a routing
# obstruction on its layer for the next round. Markers between other nets
# are the routed database's and are left as they are.

# Each routed net's wiring from the scratch route's DEF
# A net with a non-default rule gets its rule's width on each path that the
# DEF does not mark TAPER, as the DEF writer encodes it.
proc held_splice {routed changed} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wiring {}
  set channel [open $routed]
  set in_nets 0
  set net_name ""
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name [expr {[lsearch -exact $changed $name] >= 0 ? $name : ""}]
    }
    if {$net_name ne ""} {
      dict append wiring $net_name " $line"
    }
  }
  close $channel

  set spliced 0
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $wiring $name]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "held splice: net $name has no wiring in the routed DEF"
      }
      continue
    }
    set rule [$net getNonDefaultRule]

    # Tokens of the DEF routing statement, after the net's pin list
    set text [dict get $wiring $name]
    set first [string first "+ ROUTED" $text]
    if {$first < 0} {
      error "held splice: net $name has no routing in the routed DEF"
    }
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) " ; ""} [string range $text $first end]]]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set index 0
    set count [llength $tokens]
    set rect  0
    set x 0
    set y 0
    while {$index < $count} {
      set token [lindex $tokens $index]
      switch -- $token {
        + - NEW {
          if {$token eq "+"} {
            set keyword [lindex $tokens [incr index]]
            if {$keyword eq "USE"} {
              incr index 2
              continue
            }
            if {$keyword ne "ROUTED"} {
              error "held splice: net $name has + $keyword"
            }
          }
          set layer [$tech findLayer [lindex $tokens [incr index]]]
          incr index
          set layer_rule "NULL"
          if {[lindex $tokens $index] eq "TAPER"} {
            incr index
          } elseif {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer]
          }
          if {$layer_rule ne "NULL"} {
            $encoder newPath $layer ROUTED $layer_rule
          } else {
            $encoder newPath $layer ROUTED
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
            error "held splice: net $name has unread token $token"
          }
          incr index
        }
      }
    }
    $encoder end
    incr spliced
  }
  puts "held splice: $spliced nets wired from the scratch route"
}

# Markers of the router's check on the routed nets, in regions BOXES
# (database units, one {x0 y0 x1 y1} each): {type layer x1 y1 x2 y2 nets}
proc held_check {changed boxes file} {
  set database [file rootname $file].odb
  write_db $database
  set log [file rootname $file].log
  exec env METAL_CHECK_DB=$database METAL_CHECK_BOX=$boxes METAL_CHECK_OUT=$file \
    openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_check.tcl \
    > $log 2>@1
  file delete $database
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {METAL CHECK MARKERS (\d+)} $text -> total]} {
    error "held check: no marker count in $log"
  }
  set misses {}
  set read 0
  set type ""
  set nets {}
  set channel [open $file]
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
    } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      incr read
      foreach name $nets {
        if {[lsearch -exact $changed $name] >= 0} {
          lappend misses [list $type $layer $x1 $y1 $x2 $y2 $nets]
          break
        }
      }
    } elseif {[string trim $line] ne ""} {
      error "held check: unread line in $file: $line"
    }
  }
  close $channel
  if {$read != $total} {
    error "held check: $read markers read from $file, the check counted $total"
  }
  puts "held check: $total markers in [llength $boxes] regions, [llength $misses] on the routed nets"
  foreach miss $misses {
    puts "held check: miss [lindex $miss 0] on [lindex $miss 1] at ([lindex $miss 2], [lindex $miss 3]) - ([lindex $miss 4], [lindex $miss 5]): [lindex $miss 6]"
  }
  return $misses
}

# Route CHANGED from the session's database in up to ROUNDS rounds of at
# most END_ITER router passes, with the files under STEM, and check them
# in BOXES. Returns the rounds run;
# stops with an error when markers are left after the last.
proc held_route {changed boxes stem rounds {end_iter 20}} {
  set def ${stem}_patched.def
  write_def $def
  set channel [open ${stem}_nets.txt w]
  puts $channel [join $changed \n]
  close $channel
  set blockages {}
  set started [clock seconds]
  for {set round 1} {$round <= $rounds} {incr round} {
    set channel [open ${stem}_blockages.txt w]
    puts -nonewline $channel [join $blockages \n]
    close $channel
    exec env METAL_DEF=$def METAL_NETS=${stem}_nets.txt METAL_BLOCKAGES=${stem}_blockages.txt METAL_END_ITER=$end_iter \
      METAL_OUT=${stem}_routed.def METAL_DRC=${stem}_drc_$round.rpt \
      openroad -no_init -no_splash -exit -threads [ord::thread_count] $::env(FLOW_DIR)/common/metal_route.tcl \
      > ${stem}_route_$round.log 2>@1
    puts [format "held route: round %d, %d obstructions, %.1f min so far" $round [llength $blockages] \
            [expr {([clock seconds] - $started) / 60.0}]]
    held_splice ${stem}_routed.def $changed
    set misses [held_check $changed $boxes ${stem}_check_$round.rpt]
    if {[llength $misses] == 0} {
      break
    }
    if {$round == $rounds} {
      error "held check: [llength $misses] markers on the routed nets after $rounds rounds"
    }
    # An obstruction over each marker, 0.02 um wider on every side, which
    # the routed nets' wires then keep their spacing from
    set grow 0.02
    foreach miss $misses {
      lassign $miss type layer x1 y1 x2 y2
      lappend blockages [list $layer \
        [ord::microns_to_dbu [expr {$x1 - $grow}]] [ord::microns_to_dbu [expr {$y1 - $grow}]] \
        [ord::microns_to_dbu [expr {$x2 + $grow}]] [ord::microns_to_dbu [expr {$y2 + $grow}]]]
    }
  }
  puts [format "held route: %.1f min, %d rounds" [expr {([clock seconds] - $started) / 60.0}] $round]
  return $round
}
