# =============================================================================
# enable_tree.tcl  Balanced buffer tree of the scan enable
# =============================================================================
# Electrical repair alone buffers a net of thousands of loads as one chain
# (run tile-13: 35 buffers in series to an SE pin, 1.9 ns at SS). The tree
# below groups the loads by place, one buffer a group, level by level, and
# puts a root buffer beside the port.

# Groups of at most size items {object x y}, by cutting along the longer side
proc enable_tree_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]

  # The cut leaves each side a whole number of full groups where it can
  set parts [expr {($count + $size - 1) / $size}]
  set cut   [expr {$count * ($parts / 2) / $parts}]
  return [concat [enable_tree_groups [lrange $sorted 0 $cut-1] $size] \
                 [enable_tree_groups [lrange $sorted $cut end] $size]]
}

# Buffer centred on x, y (dbu) within the rows, driving a new net
# On the top the rows cover the strip alone, so a buffer for a tile's pin
# starts at the strip's edge nearest to it.
proc enable_tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set rows  [lmap row [$block getRows] {$row getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $rows {$box xMin}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $rows {$box yMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $rows {$box xMax}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $rows {$box yMax}]]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set left   [expr {max($x0, min($x1 - $width, $x - $width / 2))}]
  set bottom [expr {max($y0, min($y1 - $height, $y - $height / 2))}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return [list $inst $output]
}

proc enable_tree_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc enable_tree_build {port leaf_size branch_size leaf_master branch_master root_master} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]

  # Loads and their places
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "enable tree: $port has a driver inside the block, [[$iterm getInst] getName]"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $iterm $x $y]
  }
  set loads [llength $items]

  # Leaf level, then branch levels until the root can drive them all
  set level  0
  set size   $leaf_size
  set master $leaf_master
  set counts {}
  while {$level == 0 || [llength $items] > $branch_size} {
    set next  {}
    set index 0
    foreach group [enable_tree_groups $items $size] {
      lassign [enable_tree_centre $group] x y
      lassign [enable_tree_buffer ${port}_tree_${level}_$index $master $x $y $net] inst output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    lappend counts $index
    set items  $next
    set size   $branch_size
    set master $branch_master
    incr level
  }

  # Root beside the port
  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [enable_tree_buffer ${port}_tree_root $root_master $x $y $net] inst output
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  puts "enable tree: $port, $loads loads, buffers by level from the leaves: [join $counts {, }], root [llength $items] loads"
}
