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

# The start is release 2.0's routed tile as the metal-only stage copied it.
# The netlist check reports the moved pin under the cell's name, so the two
# tie nets are not listed, and their new wires are counted by nets_rerouted.
[frozen]
start  = "build/eco/control/start/fst_tile.odb"
keep   = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M5", "V4"]
except = ["spare_3_flop_0"]
reason = "the control moves D of this spare flip-flop from the low tie net of its group to the high one"

[[goal]]
figure = "nets_rerouted"
max    = 2
