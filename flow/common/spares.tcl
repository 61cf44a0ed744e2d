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

# Spare flip-flops
# Each group ends in spare_flops scan flops (a level setting). A spare flop
# is a scan flop like any other: its clock pin is on core_clk for the tree
# builder, and the chain stitch takes it in by location. D alone is on the
# low tie net, for a metal-only change to move. The flop itself is left
# without the dont_touch mark, because the tree builder stops on a
# dont_touch sink (ODB-0370).
set spare_flop_clock core_clk

# The scan enable net of most scan flops, which is the port's net or its
# buffer's
proc spare_scan_enable {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::scan_flop_master} continue
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL"} {
      dict incr counts [$net getName]
    }
  }
  if {![dict size $counts]} {
    error "no scan flop has its scan enable on a net"
  }
  set best [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  return [$block findNet $best]
}

# One group centred on x in one row. Its cells abut, past taps and other
# fixed cells. Every spare gate and tie net is dont_touch, so that repair
# never sizes or removes one.
proc spare_group {group row centre} {
  global spare_state
  set db      [ord::get_db]
  set block   [ord::get_db_block]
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

  set x [expr {$centre - [dict get $spare_state width] / 2}]
  set x [expr {[$row_box xMin] + $site * max(0, round(double($x - [$row_box xMin]) / $site))}]
  set nets [dict create \
    low  [odb::dbNet_create $block spare_${group}_low] \
    high [odb::dbNet_create $block spare_${group}_high]]
  set supplies [dict get $spare_state supplies]
  foreach cell [dict get $spare_state cells] {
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
    set is_tie  [string match tie_* $kind]
    set is_flop [string match flop_* $kind]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set pin  [$inst findITerm $name]
      if {[dict exists $supplies [$mterm getSigType]]} {
        $pin connect [dict get $supplies [$mterm getSigType]]
      } elseif {$is_flop} {
        switch -- $name {
          CLK     { $pin connect [dict get $spare_state clock] }
          SE      { $pin connect [dict get $spare_state enable] }
          D       { $pin connect [dict get $nets $tie] }
          QN      { $pin connect [odb::dbNet_create $block spare_${group}_${kind}_qn] }
        }
      } elseif {$is_tie || [$mterm getIoType] eq "INPUT"} {
        $pin connect [dict get $nets $tie]
      }
    }
    if {!$is_flop} {
      $inst setDoNotTouch 1
    }
    dict incr spare_state [expr {$is_tie ? "ties" : $is_flop ? "flops" : "gates"}]
    dict set spare_state area [expr {[dict get $spare_state area] + $width * [$master getHeight] \
      / double([$block getDefUnits] ** 2)}]
    lappend blockers [list $x [expr {$x + $width}]]
    incr x $width
  }
  dict for {tie net} $nets {
    $net setDoNotTouch 1
  }
}

# Row of each line of groups, lines spread evenly over the rows from y0 to
# y1. A level that sets spare_clear_middle_row keeps its middle row free.
proc spare_line_rows {rows y0 y1 count} {
  set line_rows {}
  for {set line 0} {$line < $count} {incr line} {
    set y   [expr {$y0 + round(($line + 0.5) * ($y1 - $y0) / $count)}]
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
    if {[info exists ::spare_clear_middle_row] && $::spare_clear_middle_row
        && $row eq [lindex $rows [expr {[llength $rows] / 2}]]} {
      error "spare line $line falls on the middle row [$row getName]"
    }
    lappend line_rows $row
  }
  return $line_rows
}

# Groups stand at the centres of the cells of a grid over the rows. The
# pitches are rounded so that whole cells of the grid span the rows. A
# level that sets spare_cluster_x and spare_cluster_pitch gets a denser
# grid of further groups between the two x bounds (um), numbered after the
# main grid.
proc spare_place {pitch_x pitch_y} {
  global spare_state
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]

  # Row area
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [[$row getBBox] yMin] $row]
  }
  set rows [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
  set box  [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }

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
  for {set copy 0} {$copy < $::spare_flops} {incr copy} {
    lappend cells [list flop_$copy $::scan_flop_master low]
  }
  set group_width 0
  foreach cell $cells {
    incr group_width [[$db findMaster [lindex $cell 1]] getWidth]
  }

  # global_connect skips a dont_touch cell, so the supplies are joined here.
  set clock [[$block findBTerm $::spare_flop_clock] getNet]
  if {$clock eq "NULL"} {
    error "port $::spare_flop_clock has no net for the spare flip-flops"
  }
  set spare_state [dict create cells $cells width $group_width clock $clock \
    enable [spare_scan_enable $block] \
    supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]] \
    gates 0 flops 0 ties 0 area 0.0]

  # Main grid
  set group   0
  set columns [expr {max(1, round(double($x1 - $x0) / ($pitch_x * $dbu)))}]
  set lines   [expr {max(1, round(double($y1 - $y0) / ($pitch_y * $dbu)))}]
  foreach row [spare_line_rows $rows $y0 $y1 $lines] {
    for {set column 0} {$column < $columns} {incr column} {
      spare_group $group $row [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      incr group
    }
  }
  set grid_groups $group

  # Cluster
  if {[info exists ::spare_cluster_x]} {
    lassign $::spare_cluster_x from to
    lassign $::spare_cluster_pitch cluster_pitch_x cluster_pitch_y
    set from    [expr {round($from * $dbu)}]
    set to      [expr {round($to * $dbu)}]
    set columns [expr {max(1, round(double($to - $from) / ($cluster_pitch_x * $dbu)))}]
    set lines   [expr {max(1, round(double($y1 - $y0) / ($cluster_pitch_y * $dbu)))}]
    foreach row [spare_line_rows $rows $y0 $y1 $lines] {
      for {set column 0} {$column < $columns} {incr column} {
        spare_group $group $row [expr {$from + round(($column + 0.5) * ($to - $from) / $columns)}]
        incr group
      }
    }
  }

  puts [format "spares: %d groups (%d in the cluster), %d gates, %d flip-flops and %d ties, %.1f um2" \
    $group [expr {$group - $grid_groups}] [dict get $spare_state gates] [dict get $spare_state flops] \
    [dict get $spare_state ties] [dict get $spare_state area]]
}
