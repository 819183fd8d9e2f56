rtl/nbms_pkg.sv
rtl/nbms_clock_gate.sv
rtl/nbms_conv.sv
rtl/nbms_conv_margin.sv
rtl/nbms_conv_vector.sv
rtl/nbms_gf_inv.sv
rtl/nbms_gf_mul.sv
rtl/nbms_merge_rank.sv
rtl/nbms_merge_select.sv
rtl/nbms_merge_sum.sv
rtl/nbms_regs.sv
rtl/nbms_reset_sync.sv
rtl/nbms_seq.sv
rtl/nbms_slice.sv
rtl/nbms_slice_lane.sv
rtl/nbms_sram_256x128.sv
rtl/nbms_sram_256x64.sv
rtl/nbms_sync.sv
rtl/nbms_top.sv
rtl/nbms_xbar.sv
rtl/nbms_xbar_lane.sv
rtl/nbms_xbar_queue.sv
rtl/nbms_xbar_scale.sv
sim/fakeram_256x128.v
sim/fakeram_256x64.v
sim/ICGx1_ASAP7_75t_R.v
model/nbms_model_pkg.sv
tb/nbms_tb.sv
