# =============================================================================
# image.tcl  Layout picture of a stage database
# =============================================================================
set block_dir $::env(BLOCK_DIR)
set stage     $::env(STAGE)

read_db $block_dir/$stage.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / double([$block getDefUnits])}]

# Cells, macros and pins; the supply rails would hide the cells
save_image -resolution [expr {$span / 900.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $block_dir/reports/$stage.png

# West end of a wide block, where the ports meet the strip
set dbu [$block getDefUnits]
if {[$die dx] > 300 * $dbu} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  save_image -area [list 0 [expr {$middle - 45}] 180 [expr {$middle + 45}]] -resolution 0.2 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $block_dir/reports/${stage}_west.png
}
