# ======================================================================
# opu_top.toml
# Sign-off configuration of the OPU top partition
# ======================================================================

include = "signoff/opu_top.limits.toml"
design = "designs/opu_top.json"

[files]
synth = "build/flow/opu_top/synth.v"
odb   = "build/flow/opu_top/final.odb"
gds   = "build/flow/opu_top/final.gds"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]
