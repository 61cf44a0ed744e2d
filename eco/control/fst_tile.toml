# ==============================================================================
# fst_tile.toml
# Frozen check of the tile's control patch
# ==============================================================================
# Run with --only frozen and an --out of its own: the control is judged by
# what it changed, and its run must not empty the release's folders.

include = "signoff/fst_tile.limits.toml"
design  = "designs/fst_tile.json"

[files]
odb = "build/eco/control/fst_tile/7_eco.odb"

[frozen]
start  = "build/eco/config_revision/start/fst_tile.odb"
keep   = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "V4"]
except = ["spare_3_nand_0"]
reason = "the control moves one input of this spare gate from one tie net of its group to the other"

[[goal]]
figure = "nets_rerouted"
max    = 2
