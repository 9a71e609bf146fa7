# ======================================================================
# opu_top.common.toml
# Macros, modes, ports and crossings of every top configuration
# ======================================================================

[[macro]]
name  = "opu_tile"
lef   = "build/flow/opu_tile/abstract/opu_tile.lef"
gds   = "build/flow/opu_tile/final.gds"
lib   = { slow = "build/flow/opu_tile/abstract/opu_tile_slow.lib", typical = "build/flow/opu_tile/abstract/opu_tile_typical.lib", fast = "build/flow/opu_tile/abstract/opu_tile_fast.lib" }
report = "build/signoff_runs/opu_tile/report.json"

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/opu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/opu_top_shift.sdc"]

# ----------------------------------------------------------------------
# Scan port budgets
# ----------------------------------------------------------------------
# In functional mode the scan ports carry the issue inputs' and the ready
# output's budgets, since scan_en holds them out of use
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.44]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# In scan shift, 40% of the 10 ns period each way

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the slave decodes an access from apb_psel in its setup phase and holds apb_pready low until it answers, so apb_penable adds nothing; registers are word-aligned, so the two low address bits are not decoded"

# ----------------------------------------------------------------------
# Crossings between clk and apb_clk
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
to     = ["u_control.u_core_reset_sync.u_sync.first_stage", "u_control.u_apb_reset_sync.u_sync.first_stage"]
modes  = ["func"]
reason = "reset ports, asserted and released through two-stage synchronizers in their own domains"

[[crossing]]
scheme = "reset"
from   = ["u_control.u_apb_reset_sync.u_sync.q"]
modes  = ["func"]
reason = "the APB domain's internal reset, taken into the core domain as a level by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.u_apb.config_request", "u_control.u_apb.status_request", "u_control.u_core.cfg_ready", "u_control.u_core.config_acknowledge", "u_control.u_core.status_acknowledge"]
reason = "request and acknowledge toggles of the configuration and status handshakes, and the configured level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_apb.config_length", "u_control.u_apb.config_overwrite", "u_control.u_apb.status_index"]
to     = ["u_control.u_core.cfg_length", "u_control.u_core.cfg_overwrite", "u_control.u_core.status_value"]
reason = "held in the APB domain from the request toggle until its acknowledge returns; the core samples them in the cycle after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_control.u_core.config_error", "u_control.u_core.status_error", "u_control.u_core.status_value"]
to     = ["u_control.u_apb.apb_pslverr", "u_control.u_apb.resend_pending", "u_control.u_apb.u_register_gate.u_icg.ENA", "u_control.u_apb.apb_prdata"]
reason = "held in the core domain with the acknowledge toggle until the next request; the APB side samples them in the cycle after the synchronized acknowledge changes"
