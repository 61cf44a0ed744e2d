# ==============================================================================
# monal_fst.toml
# Sign-off configuration of the top with sixteen tiles
# ==============================================================================

include = "signoff/monal_fst.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/monal_fst/synth/monal_fst.v"
odb   = "build/flow/monal_fst/final/monal_fst.odb"
gds   = "build/flow/monal_fst/final/monal_fst.gds"

[[mode]]
name = "func"
sdc  = ["constraints/monal_fst.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/monal_fst_shift.sdc"]
