# ==============================================================================
# fst_tile.toml
# Sign-off configuration of the Poseidon2 tile
# ==============================================================================

include = "signoff/fst_tile.limits.toml"
design  = "designs/fst_tile.json"

# The tile's results may come from another build folder (-D tile=...)
[vars]
tile = "build/flow/fst_tile"

[files]
synth = "$tile/1_synth.v"
odb   = "$tile/7_eco.odb"
gds   = "$tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fst_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fst_tile_shift.sdc"]

# ------------------------------------------------------------------------------
# Tile port budgets, derived in the tile's constraints from the chain hop
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["chain_in_*", "chain_out_*"]
input_ns  = [-0.040, 0.275]
output_ns = [-0.032, 0.733]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["core_rst_n", "test_mode", "scan_in*", "scan_out*"]
input_ns  = [-0.040, 0.350]
output_ns = [-0.032, 0.733]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [-0.040, 0.350]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# The tester's window for scan_en, derived in the tile's shift constraints
[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.500, 3.000]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan, swapped in and stitched by the flow after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for its scan twin, adds the spare groups' scan flip-flops and stitches the chains after synthesis"
