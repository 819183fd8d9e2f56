# ----------------------------------------------------------------------
# nbms_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include  = "signoff/nbms_top.limits.toml"
design   = "designs/nbms_top.json"
patience = 3

[files]
synth = "build/nbms_top/1_synth.v"
def   = "build/nbms_top/6_final.def"
gds   = "build/nbms_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nbms_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_top.shift.sdc"]

# Port budgets of this revision, tighter than the locked shares
[[timing.port]]
name       = ["det_*"]
modes      = ["func"]
input_ns   = [0.0, 0.345]
output_ns  = [0.0, 0.345]

[[timing.port]]
name       = ["dec_*"]
modes      = ["func"]
input_ns   = [0.0, 0.440]
output_ns  = [0.0, 0.440]

# Scan outputs in the functional mode, from the last register of a chain;
# chain 23 is the fabric chain
[[timing.port]]
name      = ["scan_out[23]"]
modes     = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.4902]

# Hardened partitions
[[macro]]
name = "nbms_slice"
lef  = "build/nbms_slice/views/nbms_slice.lef"
gds  = "build/nbms_slice/6_final.gds"
lib  = { slow = "build/nbms_slice/views/nbms_slice_slow.lib", fast = "build/nbms_slice/views/nbms_slice_fast.lib", typical = "build/nbms_slice/views/nbms_slice_typical.lib" }

[[macro]]
name = "nbms_xbar"
lef  = "build/nbms_xbar/views/nbms_xbar.lef"
gds  = "build/nbms_xbar/6_final.gds"
lib  = { slow = "build/nbms_xbar/views/nbms_xbar_slow.lib", fast = "build/nbms_xbar/views/nbms_xbar_fast.lib", typical = "build/nbms_xbar/views/nbms_xbar_typical.lib" }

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
          "u_core_rst_sync.stage2_q", "core_rst_n"]
to     = ["u_seq.u_cmd_sync.stage1_q", "u_regs.u_status_sync.stage1_q"]
reason = "commands cross by a four-phase handshake whose code and length are held while the request is high; phase, error bits, acknowledge and the core-in-reset bit are held levels; every bit has its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1_q", "u_core_rst_sync.stage2_q"]
reason = "the pin clears both stages of the core reset synchroniser asynchronously, and the release passes through them"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "the pin's assertion reaches the synchronous resets of the core registers and of the partitions through the synchroniser's asynchronous clear; the pin is held low for at least 8 core cycles, so each register takes the reset at an edge after it has settled, and the release is synchronised"

# Flip-chip bump array, one bump for each rail every 43.2 um, three points
# over each 14 um pad. Generated by scripts/bump_sources.py from the routed
# DEF; do not edit by hand.
[power]
sources.VDD = [["M9", 1.796, 8.000], ["M9", 1.796, 15.000], ["M9", 1.796, 44.200], ["M9", 1.796, 51.200], ["M9", 1.796, 58.200], ["M9", 1.796, 87.400], ["M9", 1.796, 94.400], ["M9", 29.600, 8.000], ["M9", 29.600, 15.000], ["M9", 29.600, 44.200], ["M9", 29.600, 51.200], ["M9", 29.600, 58.200], ["M9", 29.600, 87.400], ["M9", 29.600, 94.400], ["M9", 29.600, 101.400], ["M9", 29.600, 130.600], ["M9", 29.600, 137.600], ["M9", 29.600, 144.600], ["M9", 29.600, 173.800], ["M9", 29.600, 180.800], ["M9", 72.800, 8.000], ["M9", 72.800, 15.000], ["M9", 72.800, 44.200], ["M9", 72.800, 51.200], ["M9", 72.800, 58.200], ["M9", 72.800, 87.400], ["M9", 72.800, 94.400], ["M9", 72.800, 101.400], ["M9", 72.800, 130.600], ["M9", 72.800, 137.600], ["M9", 72.800, 144.600], ["M9", 72.800, 173.800], ["M9", 72.800, 180.800], ["M9", 116.000, 8.000], ["M9", 116.000, 15.000], ["M9", 116.000, 44.200], ["M9", 116.000, 51.200], ["M9", 116.000, 58.200], ["M9", 116.000, 87.400], ["M9", 116.000, 94.400], ["M9", 116.000, 101.400], ["M9", 116.000, 130.600], ["M9", 116.000, 137.600], ["M9", 116.000, 144.600], ["M9", 116.000, 173.800], ["M9", 116.000, 180.800], ["M9", 159.200, 8.000], ["M9", 159.200, 15.000], ["M9", 159.200, 44.200], ["M9", 159.200, 51.200], ["M9", 159.200, 58.200], ["M9", 159.200, 87.400], ["M9", 159.200, 94.400], ["M9", 159.200, 101.400], ["M9", 159.200, 130.600], ["M9", 159.200, 137.600], ["M9", 159.200, 144.600], ["M9", 159.200, 173.800], ["M9", 159.200, 180.800], ["M9", 202.400, 8.000], ["M9", 202.400, 15.000], ["M9", 202.400, 44.200], ["M9", 202.400, 51.200], ["M9", 202.400, 58.200], ["M9", 202.400, 87.400], ["M9", 202.400, 94.400], ["M9", 202.400, 101.400], ["M9", 245.600, 8.000], ["M9", 245.600, 15.000], ["M9", 245.600, 44.200], ["M9", 245.600, 51.200], ["M9", 245.600, 58.200], ["M9", 245.600, 87.400], ["M9", 245.600, 94.400], ["M9", 245.600, 101.400], ["M9", 288.800, 8.000], ["M9", 288.800, 15.000], ["M9", 288.800, 44.200], ["M9", 288.800, 51.200], ["M9", 288.800, 58.200], ["M9", 288.800, 87.400], ["M9", 288.800, 94.400], ["M9", 288.800, 101.400]]
sources.VSS = [["M9", 27.000, 5.400], ["M9", 27.000, 12.400], ["M9", 27.000, 41.600], ["M9", 27.000, 48.600], ["M9", 27.000, 55.600], ["M9", 27.000, 84.800], ["M9", 27.000, 91.800], ["M9", 27.000, 98.800], ["M9", 27.000, 106.400], ["M9", 27.000, 113.400], ["M9", 27.000, 120.400], ["M9", 27.000, 149.600], ["M9", 27.000, 156.600], ["M9", 27.000, 163.600], ["M9", 70.200, 5.400], ["M9", 70.200, 12.400], ["M9", 70.200, 41.600], ["M9", 70.200, 48.600], ["M9", 70.200, 55.600], ["M9", 70.200, 84.800], ["M9", 70.200, 91.800], ["M9", 70.200, 98.800], ["M9", 70.200, 106.400], ["M9", 70.200, 113.400], ["M9", 70.200, 120.400], ["M9", 70.200, 149.600], ["M9", 70.200, 156.600], ["M9", 70.200, 163.600], ["M9", 113.400, 5.400], ["M9", 113.400, 12.400], ["M9", 113.400, 41.600], ["M9", 113.400, 48.600], ["M9", 113.400, 55.600], ["M9", 113.400, 84.800], ["M9", 113.400, 91.800], ["M9", 113.400, 98.800], ["M9", 113.400, 106.400], ["M9", 113.400, 113.400], ["M9", 113.400, 120.400], ["M9", 113.400, 149.600], ["M9", 113.400, 156.600], ["M9", 113.400, 163.600], ["M9", 156.600, 5.400], ["M9", 156.600, 12.400], ["M9", 156.600, 41.600], ["M9", 156.600, 48.600], ["M9", 156.600, 55.600], ["M9", 156.600, 84.800], ["M9", 156.600, 91.800], ["M9", 156.600, 98.800], ["M9", 156.600, 106.400], ["M9", 156.600, 113.400], ["M9", 156.600, 120.400], ["M9", 156.600, 149.600], ["M9", 156.600, 156.600], ["M9", 156.600, 163.600], ["M9", 199.800, 5.400], ["M9", 199.800, 12.400], ["M9", 199.800, 41.600], ["M9", 199.800, 48.600], ["M9", 199.800, 55.600], ["M9", 199.800, 84.800], ["M9", 199.800, 91.800], ["M9", 199.800, 98.800], ["M9", 199.800, 106.400], ["M9", 199.800, 113.400], ["M9", 243.000, 5.400], ["M9", 243.000, 12.400], ["M9", 243.000, 41.600], ["M9", 243.000, 48.600], ["M9", 243.000, 55.600], ["M9", 243.000, 84.800], ["M9", 243.000, 91.800], ["M9", 243.000, 98.800], ["M9", 243.000, 106.400], ["M9", 243.000, 113.400], ["M9", 286.200, 5.400], ["M9", 286.200, 12.400], ["M9", 286.200, 41.600], ["M9", 286.200, 48.600], ["M9", 286.200, 55.600], ["M9", 286.200, 84.800], ["M9", 286.200, 91.800], ["M9", 286.200, 98.800], ["M9", 286.200, 106.400], ["M9", 286.200, 113.400]]
