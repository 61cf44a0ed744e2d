# =============================================================================
# metal_patch.tcl  Reader of a metal-only patch file
# =============================================================================

# A patch file holds one statement a line, and # starts a comment:
#   level   NAME                      the level that the patch applies to
#   change  TEXT                      the change that the patch implements
#   net     NAME                      a net that the patch creates
#   spare   CELL PIN FROM TO          a pin of a spare cell moves from net
#                                     FROM to net TO ("-" for no net), or
#                                     D of a spare flip-flop moves to TO
#   input   CELL PIN FROM TO          an input of another cell moves to a net
#                                     that a spare output of the patch drives
# Every statement is checked against the database before any is applied,
# and the first fault stops the stage.

set metal_spare_masters     {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L}
set metal_spare_flop_master SDFHx1_ASAP7_75t_L

# Pins of a spare flip-flop that stay as the flow built them
set metal_spare_flop_fixed {
  CLK  "the clock tree"
  SI   "the scan chain"
  SE   "the scan chain"
  QN   "the scan chain"
}

proc metal_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc metal_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc metal_pin_net {pin} {
  set net [$pin getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

# -----------------------------------------------------------------------------
# Reading and checking
# -----------------------------------------------------------------------------
# Returns a dictionary with the level, the change, the new nets and the
# pin moves, each move {kind cell pin from to}.
proc metal_patch_read {file block} {
  set level  ""
  set change {}
  set nets   {}
  set moves  {}
  set number 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set where "$file:$number"
    switch -- [lindex $words 0] {
      level {
        set level [lindex $words 1]
      }
      change {
        lappend change [string trim [string range $line 6 end]]
      }
      net {
        if {[llength $words] != 2} {
          error "$where: net takes one name"
        }
        lappend nets [lindex $words 1]
      }
      spare - input {
        if {[llength $words] != 5} {
          error "$where: [lindex $words 0] takes CELL PIN FROM TO"
        }
        lappend moves [concat $words [list $where]]
      }
      default {
        error "$where: unknown statement [lindex $words 0]"
      }
    }
  }
  close $channel

  if {$level ne [$block getName]} {
    error "$file: patch for level '$level', database holds [$block getName]"
  }
  if {$change eq ""} {
    error "$file: no change statement"
  }

  # New nets
  foreach name $nets {
    if {[metal_find_net $block $name] ne "NULL"} {
      error "$file: new net $name exists already"
    }
  }

  # Spare pins
  set driven {}
  set touched {}
  foreach move $moves {
    lassign $move kind cell_name pin_name from to where
    set inst [metal_find_inst $block $cell_name]
    if {$inst eq "NULL"} {
      error "$where: no cell $cell_name"
    }
    set master [$inst getMaster]
    set gate [expr {[regexp {^spare_[0-9]+_(inverter|buffer|nand|nor)_[0-9]+$} [$inst getName]]
                    && [$inst isDoNotTouch]
                    && [lsearch -exact $::metal_spare_masters [$master getName]] >= 0}]

    # A spare flip-flop is not dont_touch, since the tree builder stops on a
    # dont_touch sink, so its name and master alone mark it.
    set flop [expr {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]]
                    && [$master getName] eq $::metal_spare_flop_master}]
    set spare [expr {$gate || $flop}]
    if {$kind eq "spare" && !$spare} {
      error "$where: $cell_name is not a spare cell"
    }
    if {$kind eq "input" && $spare} {
      error "$where: $cell_name is a spare cell, use spare"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
      error "$where: $cell_name ([$master getName]) has no pin $pin_name"
    }
    if {[lsearch -exact {POWER GROUND} [[$pin getMTerm] getSigType]] >= 0} {
      error "$where: $cell_name/$pin_name is a supply pin"
    }
    if {$flop && $pin_name ne "D"} {
      error "$where: $cell_name/$pin_name belongs to [dict get $::metal_spare_flop_fixed $pin_name],\
             and only D of a spare flip-flop moves"
    }
    if {$flop && $to eq "-"} {
      error "$where: $cell_name/D would be left open, and a register input needs a net"
    }
    if {[dict exists $touched $cell_name/$pin_name]} {
      error "$where: $cell_name/$pin_name moves twice"
    }
    dict set touched $cell_name/$pin_name 1
    set current [metal_pin_net $pin]
    if {$current ne $from && [string map {\\ {}} $current] ne $from} {
      error "$where: $cell_name/$pin_name is on $current, not on $from"
    }
    if {$to ne "-" && [lsearch -exact $nets $to] < 0 && [metal_find_net $block $to] eq "NULL"} {
      error "$where: no net $to"
    }
    if {$spare && [regexp {^spare_([0-9]+)_(low|high)$} $to -> tie_group]
        && [regexp {^spare_([0-9]+)_} $cell_name -> cell_group] && $tie_group != $cell_group} {
      error "$where: $to is a tie net of group $tie_group, and $cell_name is in group $cell_group"
    }
    if {$kind eq "input" && [$pin getIoType] ne "INPUT"} {
      error "$where: $cell_name/$pin_name is not an input"
    }
    if {$kind eq "spare" && [$pin getIoType] eq "OUTPUT" && $to ne "-"} {
      if {[dict exists $driven $to]} {
        error "$where: net $to has two spare drivers"
      }
      dict set driven $to $cell_name
    }
  }

  # An input of another cell may only take a net that a spare now drives,
  # and every new net needs that driver.
  foreach move $moves {
    lassign $move kind cell_name pin_name from to where
    if {$kind eq "input" && ![dict exists $driven $to]} {
      error "$where: $to is driven by no spare output of the patch"
    }
  }
  foreach name $nets {
    if {![dict exists $driven $name]} {
      error "$file: new net $name has no spare driver"
    }
  }
  return [dict create level $level change $change nets $nets moves $moves]
}

# -----------------------------------------------------------------------------
# Applying
# -----------------------------------------------------------------------------
# Returns the names of the nets whose pins changed, new nets included.
proc metal_patch_apply {patch block} {
  set changed {}
  foreach name [dict get $patch nets] {
    odb::dbNet_create $block $name
    lappend changed $name
  }
  foreach move [dict get $patch moves] {
    lassign $move kind cell_name pin_name from to where
    set inst [metal_find_inst $block $cell_name]
    set pin  [$inst findITerm $pin_name]
    set old  [$pin getNet]
    set net  [expr {$to eq "-" ? "NULL" : [metal_find_net $block $to]}]

    # Spares and their tie nets are dont_touch, which also bars their pins
    # from moving, so the flags are lifted for the move alone.
    set flags {}
    foreach object [list $inst $old $net] {
      if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend flags $object
      }
    }
    if {$old ne "NULL"} {
      lappend changed [$old getName]
      $pin disconnect
    }
    if {$net ne "NULL"} {
      $pin connect $net
      lappend changed [$net getName]
    }
    foreach object $flags {
      $object setDoNotTouch 1
    }
    puts [format "metal patch: %-6s %-48s %-3s %-28s -> %s" $kind $cell_name $pin_name $from $to]
  }
  return [lsort -unique $changed]
}
