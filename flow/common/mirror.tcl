# =============================================================================
# mirror.tcl  Mirroring of placed cells in database order
# =============================================================================

# optimize_mirroring visits cells whose flip leaves the wire length as it is
# in an order set by the session rather than by the database, so one
# placement gave 21,956 flips in one build and 21,957 in another (hold6604).
# The same greedy flip in x is made here over the instances in database
# order, with each pin at its centre. Nets of more than 100 pins are skipped
# to keep the pass short.
proc flow_mirror {} {
  set flip {R0 MY MY R0 MX R180 R180 MX}

  # Pins of each net, each held at twice the x of its centre
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] > 100} {
      continue
    }
    set net_id [$net getId]
    set pins {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getId]
      set box [$iterm getBBox]
      set pin_position($pin) [expr {[$box xMin] + [$box xMax]}]
      lappend pins $pin
      lappend inst_pins([[$iterm getInst] getId]) $pin $net_id
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin port[$bpin getId]
        set box [$bpin getBBox]
        set pin_position($pin) [expr {[$box xMin] + [$box xMax]}]
        lappend pins $pin
      }
    }
    set net_pins($net_id) $pins
  }

  # Flip where the cell's nets get shorter
  set mirrored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_id [$inst getId]
    if {![info exists inst_pins($inst_id)] || [$inst isFixed] || ![[$inst getMaster] isCore]
        || ![dict exists $flip [$inst getOrient]]} {
      continue
    }
    set box  [$inst getBBox]
    set axis [expr {2 * ([$box xMin] + [$box xMax])}]
    set own  [dict create]
    set nets {}
    foreach {pin net_id} $inst_pins($inst_id) {
      dict set own $pin 1
      lappend nets $net_id
    }
    set before 0
    set after  0
    foreach net_id [lsort -unique -integer $nets] {
      set now     {}
      set flipped {}
      foreach pin $net_pins($net_id) {
        lappend now $pin_position($pin)
        if {[dict exists $own $pin]} {
          lappend flipped [expr {$axis - $pin_position($pin)}]
        } else {
          lappend flipped $pin_position($pin)
        }
      }
      incr before [expr {[tcl::mathfunc::max {*}$now] - [tcl::mathfunc::min {*}$now]}]
      incr after  [expr {[tcl::mathfunc::max {*}$flipped] - [tcl::mathfunc::min {*}$flipped]}]
    }
    if {$after < $before} {
      $inst setLocationOrient [dict get $flip [$inst getOrient]]
      foreach pin [dict keys $own] {
        set pin_position($pin) [expr {$axis - $pin_position($pin)}]
      }
      incr mirrored
    }
  }
  puts "Mirrored $mirrored instances"
}
