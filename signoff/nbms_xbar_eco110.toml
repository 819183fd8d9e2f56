# ----------------------------------------------------------------------
# nbms_xbar_eco110.toml
# Sign-off configuration of the crossbar's 1.10 GHz ECO
# ----------------------------------------------------------------------

include = "signoff/nbms_xbar.limits.toml"
design  = "build/nbms_xbar/eco110/design.json"

[files]
synth = "build/nbms_xbar/1_synth.v"
def   = "build/nbms_xbar/eco110/6_final.def"
gds   = "build/nbms_xbar/eco110/6_final.gds"

# Modes, the functional one at the ECO's period
[[mode]]
name = "func"
sdc  = ["constraints/nbms_xbar.func.sdc"]
vars = { revision = "eco110" }

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_xbar.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# SRAM macros of the slices around it in the testbench
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Partition port budgets, fixed in ps and the same as at 1.02 GHz; decoder
# pins keep the 500 ps of the base revision
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5392]
output_ns = [0.0, 0.7353]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# The routed 1.02 GHz layout, as DEF, since sign-off cannot read the
# layout tool's database. The keep list is what the ECO rules freeze.
# Netlist changes by buffers and sizes are what logic allows. The rules
# let a round move cells, so placement is not kept; macro places are held
# by make macro-places, and base_layers is not kept since cells change.
[frozen]
start  = "build/nbms_xbar/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Targets of the ECO
[[goal]]
figure = "period_ns"
max    = 0.90909

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
