#!/bin/sh
# =============================================================================
# stream.sh  GDS of the routed block, merged with cell layouts
# =============================================================================
set -eu

utils=$FLOW_HOME/util
lef_dir=$PLATFORM_DIR/lef
gds_dir=$PLATFORM_DIR/gds

# Technology file
# The LEF paths in the .lyt count from the DEF's folder, so the DEF and
# the .lyt stay side by side in the block folder.
lef_files="$lef_dir/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lef_files="$lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for view in $MACRO_VIEWS; do
  lef_files="$lef_files $(realpath "$view.lef")"
done
python3 "$utils/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$BLOCK_DIR/klayout.lyt" \
  --lef-files $lef_files \
  --reference-dir "$BLOCK_DIR"

# Merge
cell_gds=""
for vt in L R SL; do
  cell_gds="$cell_gds $gds_dir/asap7sc7p5t_28_${vt}_220121a.gds"
done
for gds in $MACRO_GDS; do
  cell_gds="$cell_gds $(realpath "$gds")"
done
klayout -zz -rd design_name="$DESIGN" \
  -rd in_def="$BLOCK_DIR/6_final.def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$BLOCK_DIR/6_final.gds" \
  -rd tech_file="$BLOCK_DIR/klayout.lyt" \
  -rd layer_map="" \
  -r "$utils/def2stream.py"
test -s "$BLOCK_DIR/6_final.gds"
