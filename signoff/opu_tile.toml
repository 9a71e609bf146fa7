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
