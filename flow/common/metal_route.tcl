# =============================================================================
# metal_route.tcl  Routing of a metal patch's nets alone
# =============================================================================
# Runs in a scratch session of its own, from the patched DEF. The router
# moves neighbours and clock trunks even where their wires are FIXED or
# dont_touch, so every net outside the patch is turned into special wiring
# here, which it only avoids. The database built from the DEF is thrown
# away; the stage splices the patch's new wires back into its own.
source $::env(FLOW_DIR)/$::env(BLOCK)/settings.tcl
set platform_dir $::env(PLATFORM_DIR)
set macro_views  [expr {[info exists ::env(MACRO_VIEWS)] ? $::env(MACRO_VIEWS) : ""}]

# -----------------------------------------------------------------------------
# Views and the patched design
# -----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $macro_views {
  read_lef $view.lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set channel [open $::env(METAL_NETS)]
set changed {}
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# -----------------------------------------------------------------------------
# Patch shapes
# -----------------------------------------------------------------------------
# The path iterator below returns segments and vias but not the router's
# RECT patches, so those are read from the DEF text.
set rects {}
set channel [open $::env(METAL_DEF)]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {[regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
         $line -> layer x y x1 y1 x2 y2]} {
    dict lappend rects $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  } elseif {[string match *RECT* $line]} {
    error "metal route: unread RECT in net $net_name: $line"
  }
}
close $channel

# -----------------------------------------------------------------------------
# Held nets as special wiring
# -----------------------------------------------------------------------------
set held     0
set boxes    0
set unrouted {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $changed $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    $net setSpecial
    continue
  }

  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
  }
  if {[dict exists $rects $name]} {
    foreach rect [dict get $rects $name] {
      lassign $rect layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
if {$unrouted ne ""} {
  error "metal route: nets outside the patch without wires: [lrange $unrouted 0 9]"
}
puts "metal route: $held nets held as special wiring ($boxes shapes), [dict size $changed] nets to route"

# -----------------------------------------------------------------------------
# Obstructions from the stage's check of an earlier round
# -----------------------------------------------------------------------------
# One a line: layer and box in database units (METAL_BLOCKAGES, may be empty)
set obstructions 0
if {[info exists ::env(METAL_BLOCKAGES)]} {
  set channel [open $::env(METAL_BLOCKAGES)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 5} {
      error "metal route: unread obstruction line: $line"
    }
    lassign $line layer x1 y1 x2 y2
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "metal route: obstruction on unknown layer $layer"
    }
    odb::dbObstruction_create $block $tech_layer $x1 $y1 $x2 $y2
    incr obstructions
  }
  close $channel
}
puts "metal route: $obstructions obstructions"

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# The patch is routed below M5, so that the straps, the clock trunk and
# every wire on M5 and above stay exactly as released.
set_routing_layers -signal $min_routing_layer-M4
global_route -verbose
# METAL_END_ITER bounds the router's passes (20 by default).
set end_iter [expr {[info exists ::env(METAL_END_ITER)] ? $::env(METAL_END_ITER) : 20}]
detailed_route -output_drc $::env(METAL_DRC) -droute_end_iter $end_iter -verbose 1
# The router also counts markers between held nets, which it cannot move
# (a held route across the whole tile met hundreds of them), so the route
# lists the markers on the patch's nets and leaves them to the stage's
# check of the spliced database, which turns each one on a patch net into
# an obstruction for the next round.
set violations [drt::detailed_route_num_drvs]
set own 0
if {$violations > 0} {
  set channel [open $::env(METAL_DRC)]
  set markers 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed [string map {\\ ""} $name]]} {
          incr own
          break
        }
      }
    }
  }
  close $channel
  if {$markers != $violations} {
    error "metal route: $markers markers read from $::env(METAL_DRC), the router counted $violations"
  }
}
puts "metal route: $violations violations after detailed routing, $own on the patch's nets"
write_def $::env(METAL_OUT)
