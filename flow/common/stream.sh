#!/bin/sh
# =============================================================================
# stream.sh  GDS of the routed block, merged with cell layouts
# =============================================================================
set -eu

utils=$FLOW_HOME/util
lef_dir=$PLATFORM_DIR/lef
gds_dir=$PLATFORM_DIR/gds

# KLayout counts the .lyt's LEF paths from the DEF's folder. Both are kept in
# the block folder and named by its real path, past the build symlink.
block_dir=$(realpath "$BLOCK_DIR")

# Technology file
lef_files="$lef_dir/asap7_tech_1x_201209.lef"
for vt in L R SL; do
  lef_files="$lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
for view in $MACRO_VIEWS; do
  lef_files="$lef_files $(realpath "$view.lef")"
done
python3 "$utils/generate_klayout_tech.py" \
  --template "$PLATFORM_DIR/KLayout/asap7.lyt" \
  --output "$block_dir/klayout.lyt" \
  --lef-files $lef_files \
  --reference-dir "$block_dir"

# Merge
cell_gds=""
for vt in L R SL; do
  cell_gds="$cell_gds $gds_dir/asap7sc7p5t_28_${vt}_220121a.gds"
done
for gds in $MACRO_GDS; do
  cell_gds="$cell_gds $(realpath "$gds")"
done
mkdir -p "$block_dir/logs"
merge_log=$block_dir/logs/6_stream_merge.log
status=0
klayout -zz -rd design_name="$DESIGN" \
  -rd in_def="$block_dir/6_final.def" \
  -rd in_files="$cell_gds" \
  -rd seal_file="" \
  -rd out_file="$block_dir/6_final_stamped.gds" \
  -rd tech_file="$block_dir/klayout.lyt" \
  -rd layer_map="" \
  -r "$utils/def2stream.py" > "$merge_log" 2>&1 || status=$?
cat "$merge_log"
test "$status" -eq 0

# A via or cell that the LEFs lack is only a KLayout warning, and its shapes
# are left out of the GDS, so the stage stops on it.
if grep -E 'Invalid via name|not found in LEF|Cannot determine routing layers' "$merge_log" > /dev/null; then
  echo "stream.sh: the DEF names vias or cells that the .lyt's LEFs lack" >&2
  exit 1
fi

# Time stamps
# def2stream.py writes with KLayout's default options, which put the time of
# writing into the library and every cell header, and it takes no option to
# leave it out. The stream is read and written once more without the stamps,
# so two builds of one DEF give the same bytes.
restamp=$(mktemp --suffix=.py)
trap 'rm -f "$restamp"' EXIT
cat > "$restamp" <<'EOF'
import pya

layout = pya.Layout()
layout.read(in_file)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
EOF
klayout -zz -rd in_file="$block_dir/6_final_stamped.gds" \
  -rd out_file="$block_dir/6_final.gds" \
  -r "$restamp"
rm -f "$block_dir/6_final_stamped.gds"
test -s "$block_dir/6_final.gds"
