# =============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# =============================================================================

# Cells of one group, with the tie net of their inputs
set spare_copies  2
set spare_masters {
  inverter  INVx2_ASAP7_75t_L    low
  buffer    BUFx2_ASAP7_75t_L    low
  nand      NAND2x1_ASAP7_75t_L  high
  nor       NOR2x1_ASAP7_75t_L   low
}
set spare_ties {
  tie_low   TIELOx1_ASAP7_75t_L  low
  tie_high  TIEHIx1_ASAP7_75t_L  high
}

# One group stands at the centre of each cell of a grid over the rows. The
# pitches are rounded so that whole cells of the grid span the rows. A
# group's cells abut in one row, past taps and other fixed cells. Every
# spare and tie net is dont_touch, so that repair never sizes or removes one.
proc spare_place {pitch_x pitch_y} {
  set db    [ord::get_db]
  set block [ord::get_db_block]

  # Row area
  set rows [$block getRows]
  set box  [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set dbu     [$block getDefUnits]
  set columns [expr {max(1, round(double($x1 - $x0) / ($pitch_x * $dbu)))}]
  set lines   [expr {max(1, round(double($y1 - $y0) / ($pitch_y * $dbu)))}]

  # Cells of a group, west to east
  set cells {}
  foreach {kind master tie} $::spare_ties {
    lappend cells [list $kind $master $tie]
  }
  foreach {kind master tie} $::spare_masters {
    for {set copy 0} {$copy < $::spare_copies} {incr copy} {
      lappend cells [list ${kind}_$copy $master $tie]
    }
  }
  set group_width 0
  foreach cell $cells {
    incr group_width [[$db findMaster [lindex $cell 1]] getWidth]
  }

  # global_connect skips a dont_touch cell, so the supplies are joined here.
  set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
  set group 0
  set gates 0
  set ties  0
  set area  0.0
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / $lines)}]
    set row ""
    foreach candidate $rows {
      set box [$candidate getBBox]
      if {[$box yMin] <= $y && $y < [$box yMax]} {
        set row $candidate
      }
    }
    if {$row eq ""} {
      error "no row at spare line $line"
    }
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]

    # Fixed cells in the row
    set blockers {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set box [$inst getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
        lappend blockers [list [$box xMin] [$box xMax]]
      }
    }

    for {set column 0} {$column < $columns} {incr column} {
      set centre [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set x [expr {$centre - $group_width / 2}]
      set x [expr {[$row_box xMin] + $site * max(0, round(double($x - [$row_box xMin]) / $site))}]
      set nets [dict create \
        low  [odb::dbNet_create $block spare_${group}_low] \
        high [odb::dbNet_create $block spare_${group}_high]]
      foreach cell $cells {
        lassign $cell kind master_name tie
        set master [$db findMaster $master_name]
        set width  [$master getWidth]
        set moved 1
        while {$moved} {
          set moved 0
          foreach blocker $blockers {
            lassign $blocker left right
            if {$x < $right && $x + $width > $left} {
              set x [expr {[$row_box xMin] + $site * int(ceil(double($right - [$row_box xMin]) / $site))}]
              set moved 1
            }
          }
        }
        if {$x + $width > [$row_box xMax]} {
          error "spare group $group runs past the end of row [$row getName]"
        }

        set inst [odb::dbInst_create $block $master spare_${group}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set is_tie [string match tie_* $kind]
        foreach mterm [$master getMTerms] {
          set pin [$inst findITerm [$mterm getName]]
          if {[dict exists $supplies [$mterm getSigType]]} {
            $pin connect [dict get $supplies [$mterm getSigType]]
          } elseif {$is_tie || [$mterm getIoType] eq "INPUT"} {
            $pin connect [dict get $nets $tie]
          }
        }
        $inst setDoNotTouch 1
        incr [expr {$is_tie ? "ties" : "gates"}]
        set area [expr {$area + $width * [$master getHeight] / double($dbu * $dbu)}]
        lappend blockers [list $x [expr {$x + $width}]]
        incr x $width
      }
      dict for {tie net} $nets {
        $net setDoNotTouch 1
      }
      incr group
    }
  }
  puts [format "spares: %d groups, %d gates and %d ties, %.1f um2" \
    $group $gates $ties $area]
}
