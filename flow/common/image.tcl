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
