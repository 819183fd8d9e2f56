# ----------------------------------------------------------------------
# nbms_top_eco.toml
# Sign-off configuration of the top level's 1.06 GHz ECO
# ----------------------------------------------------------------------

include  = ["signoff/nbms_top.limits.toml", "signoff/nbms_top.bumps.toml"]
design   = "build/nbms_top/eco/design.json"
patience = 3

[files]
synth = "build/nbms_top/1_synth.v"
def   = "build/nbms_top/eco/6_final.def"
gds   = "build/nbms_top/eco/6_final.gds"

# Modes, the functional one at the ECO's period and budgets
[[mode]]
name = "func"
sdc  = ["constraints/nbms_top.func.sdc"]
vars = { revision = "eco" }

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_top.shift.sdc"]

# Port budgets of the ECO revision
[[timing.port]]
name       = ["det_*"]
modes      = ["func"]
input_ns   = [0.0, 0.330]
output_ns  = [0.0, 0.330]

[[timing.port]]
name       = ["dec_*"]
modes      = ["func"]
input_ns   = [0.0, 0.425]
output_ns  = [0.0, 0.425]

# Scan outputs in the functional mode, from the last register of a chain;
# chain 23 is the fabric chain
[[timing.port]]
name      = ["scan_out[23]"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4717]

# Hardened partitions, by the views of their ECO databases
[[macro]]
name = "nbms_slice"
lef  = "build/nbms_slice/eco/views/nbms_slice.lef"
gds  = "build/nbms_slice/eco/6_final.gds"
lib  = { slow = "build/nbms_slice/eco/views/nbms_slice_slow.lib", fast = "build/nbms_slice/eco/views/nbms_slice_fast.lib", typical = "build/nbms_slice/eco/views/nbms_slice_typical.lib" }

[[macro]]
name = "nbms_xbar"
lef  = "build/nbms_xbar/eco/views/nbms_xbar.lef"
gds  = "build/nbms_xbar/eco/6_final.gds"
lib  = { slow = "build/nbms_xbar/eco/views/nbms_xbar_slow.lib", fast = "build/nbms_xbar/eco/views/nbms_xbar_fast.lib", typical = "build/nbms_xbar/eco/views/nbms_xbar_typical.lib" }

# SRAM macros inside the slices
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Shift-mode port budgets
[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["det_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Structure
[[allow]]
what   = "constant_output"
names  = [
  "ahb_hrdata[15]", "ahb_hrdata[16]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]",
  "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]",
  "det_out_llr[0]", "det_out_llr[6]", "det_out_llr[12]", "det_out_llr[18]", "det_out_llr[24]",
  "det_out_llr[30]", "det_out_llr[36]", "det_out_llr[42]", "det_out_llr[48]",
  "det_out_llr[54]"
]
reason = "read data bits that no register can return as 1 are tied low, and a marginalised LLR is always even, so bit 0 of each detector output LLR is 0"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_htrans[0]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]",
  "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
  "ahb_hwdata[31]"
]
reason = "HBURST and HPROT are ignored and HTRANS[0] only tells SEQ from NONSEQ, which are served alike; no register has a field above bit 13 of HWDATA"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q", "u_regs.cmd_code_q", "u_regs.cmd_length_q", "u_seq.ack_q", "u_seq.phase_q",
          "u_seq.err_coef_q", "u_seq.err_addr_q", "u_seq.err_cmd_q", "u_seq.cmd_dropped_q",
          "u_seq.done_toggle_q", "u_seq.coef_toggle_q", "u_seq.addr_toggle_q",
          "u_core_rst_sync.stage2_q", "core_rst_n"]
to     = ["u_seq.u_cmd_sync.stage1_q", "u_regs.u_status_sync.stage1_q"]
reason = "commands cross by a four-phase handshake whose code and length are held while the request is high; phase, error bits, acknowledge, the core-in-reset bit and the three event toggles are held levels; every bit has its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1_q"]
reason = "the core reset pin is asynchronous and both of its edges pass through the two-flop synchroniser, whose output gates the decoder and detector ports and drives every synchronous reset of the core"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "the test-mode bypass of the core reset synchroniser; test_mode is held at 0 in this mode, so the pin does not pass the bypass multiplexer, which synthesis merged with the reset gating into complex cells that the search does not resolve; only the synchroniser's first stage samples the pin"

# The routed 1.02 GHz layout, as DEF, since sign-off cannot read the
# layout tool's database. The keep list is what the ECO rules freeze.
# Netlist changes by buffers and sizes are what logic allows. The rules
# let a round move cells, so placement is not kept; macro places are held
# by make macro-places, and base_layers is not kept since cells change.
[frozen]
start  = "build/nbms_top/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# Targets of the ECO
[[goal]]
figure = "period_ns"
max    = 0.9434

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
