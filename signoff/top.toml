# ============================================================================
# top.toml: sign-off configuration of the top level
# ============================================================================
include = ["signoff/top.limits.toml", "signoff/top.power.toml"]
design  = "design.json"

[files]
synth = "build/top/synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

# ------------------------------------------------------------------ modes ---
[[mode]]
name = "func"
sdc  = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top/shift.sdc"]

# ----------------------------------------------------------------- macros ---
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "batzen_bank"
lef  = "build/bank/batzen_bank.lef"
gds  = "build/bank/final.gds"
lib  = { slow = "build/bank/batzen_bank_slow.lib", fast = "build/bank/batzen_bank_fast.lib", typical = "build/bank/batzen_bank_typical.lib" }

[[macro]]
name = "batzen_frontend"
lef  = "build/frontend/batzen_frontend.lef"
gds  = "build/frontend/final.gds"
lib  = { slow = "build/frontend/batzen_frontend_slow.lib", fast = "build/frontend/batzen_frontend_fast.lib", typical = "build/frontend/batzen_frontend_typical.lib" }

# -------------------------------------------------------------- crossings ---
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-stage synchronizer in its own domain"

# ------------------------------------------------------------------- scan ---
# The top's chain segment k ends on u_frontend/scan_in[k] after stitching,
# where the synthesized netlist and the RTL tie that pin to scan_in[k]. In
# functional mode (scan_en = 0) the frontend's first scan flop does not
# select its scan input, so the pin is held in the comparison; the chains
# through it are shifted by make check-scan-shift-top.
[[inserted]]
hold   = { scan_en = 0, "u_frontend/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after global placement and end on the frontend's scan inputs"

# ------------------------------------------------------------- structure ---
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes from aclk to clk registers"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so bit 0 of a response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded"

# ------------------------------------------------------------------ power ---
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
