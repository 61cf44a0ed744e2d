# ==============================================================================
# monal_fst.toml
# Frozen check of the top's control patch
# ==============================================================================
# Run with --only frozen and an --out of its own: the control is judged by
# what it changed, and its run must not empty the release's folders.

include = "signoff/monal_fst.limits.toml"
design  = "design.json"

[files]
odb = "build/eco/control/monal_fst/7_eco.odb"

[[macro]]
name = "fst_tile"
lef  = "build/eco/config_revision/fst_tile/fst_tile.lef"
gds  = "build/eco/config_revision/fst_tile/fst_tile.gds"
lib  = { slow = "build/eco/config_revision/fst_tile/fst_tile_ss.lib", typical = "build/eco/config_revision/fst_tile/fst_tile_tt.lib", fast = "build/eco/config_revision/fst_tile/fst_tile_ff.lib" }

[frozen]
start  = "build/eco/config_revision/start/monal_fst.odb"
keep   = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
except = ["spare_7_nand_0"]
reason = "the control moves one input of this spare gate from one tie net of its group to the other"

[[goal]]
figure = "nets_rerouted"
max    = 2
