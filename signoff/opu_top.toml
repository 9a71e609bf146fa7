# ======================================================================
# opu_top.toml
# Sign-off configuration of the OPU top partition
# ======================================================================

# The supplies are fed at the bumps of the chip, modelled as feed points
# on the M9 straps (make bumps writes them)
include = ["signoff/opu_top.limits.toml", "signoff/opu_top.bumps.toml", "signoff/opu_top.common.toml"]
design = "designs/opu_top.json"

[files]
synth = "build/flow/opu_top/synth.v"
odb   = "build/flow/opu_top/final.odb"
gds   = "build/flow/opu_top/final.gds"
