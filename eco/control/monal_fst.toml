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

# Release 2.0's tile views, on which the top was built
[[macro]]
name = "fst_tile"
lef  = "build/flow/fst_tile/fst_tile.lef"
gds  = "build/flow/fst_tile/fst_tile.gds"
lib  = { slow = "build/flow/fst_tile/fst_tile_ss.lib", typical = "build/flow/fst_tile/fst_tile_tt.lib", fast = "build/flow/fst_tile/fst_tile_ff.lib" }

# The start is release 2.0's routed top as the metal-only stage copied it.
# The netlist check reports the moved pin under the cell's name, so the two
# tie nets are not listed, and their new wires are counted by nets_rerouted.
[frozen]
start  = "build/eco/control/start/monal_fst.odb"
keep   = ["ports", "netlist", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "V5", "V6"]
except = ["spare_7_flop_0"]
reason = "the control moves D of this spare flip-flop from the low tie net of its group to the high one"

[[goal]]
figure = "nets_rerouted"
max    = 2
