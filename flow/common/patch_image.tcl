# =============================================================================
# patch_image.tcl  Zoomed picture of a metal-only change, its nets highlighted
# =============================================================================
# Reads BLOCK_DIR/7_eco.odb and the change's net list (NETS_FILE, one name a
# line, written by the metal-only stage) and saves IMAGE: the region around
# the change's cells, with the change's nets in highlight group 0, the
# spares it uses in group 1, the other cells on its nets in group 2, and
# the wiring of every other net hidden. The selection commands need the
# GUI, so the picture is drawn in a hidden GUI session (gui::show ... false).
if {![info exists ::patch_image_loaded]} {
  set ::patch_image_loaded 1
  read_db $::env(BLOCK_DIR)/7_eco.odb
  gui::show "source [info script]" false
} elseif {[catch {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set channel [open $::env(NETS_FILE)]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend names $line }
  }
  close $channel
  if {[llength $names] == 0} {
    error "patch_image: no net in $::env(NETS_FILE)"
  }

  # Region: the cells on the change's nets, widened by 8 um; the tiles'
  # pins on a net would stretch it across the strip, so macros are left out.
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "patch_image: net $name not found" }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { continue }
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  set margin 8.0
  set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
                 [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
  puts "patch_image: region $area um, [llength $names] nets"

  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  foreach name $names {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  # The change's cells: the spares it uses (group 1) and the other cells on
  # its nets (group 2)
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} { continue }
      set group [expr {[string match spare_* [$inst getName]] ? 1 : 2}]
      select -type Inst -name [$inst getName] -highlight $group
    }
  }
  gui::clear_selections
  # The wiring of every other net is hidden, so that the highlight shows.
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  save_image -area $area -resolution 0.02 $::env(IMAGE)
  puts "patch_image: wrote $::env(IMAGE)"
} message]} {
  # An error inside the hidden GUI would leave the session waiting
  puts stderr "patch_image: $message"
  exit 1
}
