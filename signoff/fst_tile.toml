# ==============================================================================
# fst_tile.toml
# Sign-off configuration of the Poseidon2 tile
# ==============================================================================

include = "signoff/fst_tile.limits.toml"
design  = "designs/fst_tile.json"

[files]
synth = "build/flow/fst_tile/synth/fst_tile.v"
odb   = "build/flow/fst_tile/final/fst_tile.odb"
gds   = "build/flow/fst_tile/final/fst_tile.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fst_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fst_tile_shift.sdc"]
