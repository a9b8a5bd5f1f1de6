# ============================================================================
# frontend.toml: sign-off configuration of the frontend partition
# ============================================================================
include = "signoff/frontend.limits.toml"
design  = "designs/frontend.json"

[files]
synth = "build/frontend/synth.v"
odb   = "build/frontend/final.odb"
gds   = "build/frontend/final.gds"

# ------------------------------------------------------------------ modes ---
[[mode]]
name = "func"
sdc  = ["constraints/frontend/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frontend/shift.sdc"]

# ------------------------------------------------------------------- scan ---
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"
