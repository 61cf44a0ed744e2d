# ==============================================================================
# monal_fst.toml
# Sign-off configuration of the top with sixteen tiles
# ==============================================================================

include = "signoff/monal_fst.limits.toml"
design  = "design.json"

# The tile's views: the routed tile's by default, the placed tile's for
# the early checks in CI (-D views=build/flow/fst_tile/placed). The top's
# own results may come from another build folder (-D top=...).
[vars]
views = "build/flow/fst_tile"
top   = "build/flow/monal_fst"

[files]
synth = "$top/1_synth.v"
odb   = "$top/7_eco.odb"
gds   = "$top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/monal_fst.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monal_fst_shift.sdc"]

# ------------------------------------------------------------------------------
# The hardened tile
# ------------------------------------------------------------------------------

[[macro]]
name = "fst_tile"
lef  = "$views/fst_tile.lef"
gds  = "$views/fst_tile.gds"
lib  = { slow = "$views/fst_tile_ss.lib", typical = "$views/fst_tile_tt.lib", fast = "$views/fst_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's: test ports in mission mode and the
# functional interfaces during shift, which keep their mission budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in[8]", "scan_out[8]"]
modes     = ["func", "shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["cmt_*", "cmd_*", "chl_*", "qry_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ------------------------------------------------------------------------------
# Scan, swapped in and stitched by the flow after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flip-flop for its scan twin and stitches the chains after synthesis"
