# ----------------------------------------------------------------------
# nbms_xbar.toml
# Sign-off configuration of the permutation crossbar
# ----------------------------------------------------------------------

include = "signoff/nbms_xbar.limits.toml"
design  = "designs/nbms_xbar.json"

[files]
synth = "build/nbms_xbar/1_synth.v"
def   = "build/nbms_xbar/6_final.def"
gds   = "build/nbms_xbar/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nbms_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_xbar.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"
