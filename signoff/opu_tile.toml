# ======================================================================
# opu_tile.toml
# Sign-off configuration of the OPU MAC tile
# ======================================================================

include = "signoff/opu_tile.limits.toml"
design = "designs/opu_tile.json"

[files]
synth = "build/flow/opu_tile/synth.v"
odb   = "build/flow/opu_tile/final.odb"
gds   = "build/flow/opu_tile/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/opu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/opu_tile_shift.sdc"]

# ----------------------------------------------------------------------
# Tile port budgets, derived in the specification's budget section
# ----------------------------------------------------------------------

[[timing.port]]
name      = "chain_in*"
modes     = ["func"]
input_ns  = [0.02, 0.4]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.6]
output_ns = [-0.02, 0.85]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.02, 4.0]
output_ns = [-0.02, 4.0]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
