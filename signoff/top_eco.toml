# ============================================================================
# top_eco.toml: sign-off configuration of the top on the bank revision
# ============================================================================
include = ["signoff/top.limits.toml", "signoff/top.power.toml"]
design  = "build/top_eco/design.json"

[files]
synth = "build/top/synth.v"
odb   = "build/top_eco/final.odb"
gds   = "build/top_eco/final.gds"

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

# The bank is the eviction revision, judged by its own sign-off run
[[macro]]
name   = "batzen_bank"
lef    = "build/bank_eco/batzen_bank.lef"
gds    = "build/bank_eco/final.gds"
lib    = { slow = "build/bank_eco/batzen_bank_slow.lib", fast = "build/bank_eco/batzen_bank_fast.lib", typical = "build/bank_eco/batzen_bank_typical.lib" }
report = "build/signoff/bank_eco/report.json"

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
# As in the base top, the top's chain segment k ends on u_frontend/scan_in[k]
# after stitching, and that pin is held in the functional comparison.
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
# The bench's runs read their cases from the patched copy
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/top/"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------- frozen ---
# The start is the base top's final database. The revision top is the same
# layout on the changed bank, so its cells, places, pins and every wire of
# the top's own layers stay as they are.
[frozen]
start  = "build/top/final.odb"
keep   = ["netlist", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "the revision changes the bank alone, and the top stays frozen with its macros, pins, outline and clock tree (Batzen-FST Specification, section 12.4, Implementation)"
