# ======================================================================
# opu_top_eco1.toml
# Sign-off configuration of the top after ECO 1 (OVERFLOWS)
# ======================================================================

# Same limits, bumps, macros, modes and crossings as the release's top
include = ["signoff/opu_top.limits.toml", "signoff/opu_top.bumps.toml", "signoff/opu_top.common.toml"]
design = "eco/opu_top_eco1.json"

# files.synth is the patched RTL's synthesis, against which equiv proves
# the changed layout
[files]
synth = "build/flow/opu_top_eco1/synth.v"
odb   = "build/flow/opu_top_eco1/final.odb"
gds   = "build/flow/opu_top_eco1/final.gds"

# ----------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------
# The gates that ECO 1's changed cones left without a load, as
# eco/eco1_netlist.py removed them (reports/eco_netlist.rpt of its build)

[frozen]
start  = "build/flow/opu_top/final.odb"
keep   = ["ports", "placement", "pins", "pin_order", "outline"]
except = [
  "_19018_",
  "_19019_",
  "_19030_",
  "_19031_",
  "_19036_",
  "_19037_",
  "_36003_",
  "_36004_",
  "_36005_",
  "_36006_",
  "_36007_",
  "_36008_",
  "_36010_",
  "_36011_",
  "_36012_",
  "_36013_",
  "_36014_",
]
reason = "gates left without a load by the changed cones are removed"

# ----------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "nets_rerouted"
max    = 900

[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# 1% above release 1.3's 121.76 mW on the workload at TT
[[goal]]
figure = "power_mw"
max    = 122.98
