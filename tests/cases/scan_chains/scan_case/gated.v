// ----------------------------------------------------------------------------
// gated.v
// Two chains, one flop behind a gate without test enable
// ----------------------------------------------------------------------------

module scan_case (core_clk,
    scan_en,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b1_qn_bar;
 wire gated_clock;
 wire low;

 SDFHx1_ASAP7_75t_R a0 (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 SDFHx1_ASAP7_75t_L a1 (.CLK(core_clk),
    .D(a0_qn),
    .SE(scan_en),
    .SI(a0_qn),
    .QN(a1_qn));
 SDFHx2_ASAP7_75t_SL a2 (.CLK(core_clk),
    .D(a1_qn),
    .SE(scan_en),
    .SI(a1_qn),
    .QN(a2_qn));
 BUFx2_ASAP7_75t_R a_out (.A(a2_qn),
    .Y(scan_out[0]));

 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R b0 (.CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 SDFHx1_ASAP7_75t_R b1 (.CLK(gated_clock),
    .D(b0_qn),
    .SE(scan_en),
    .SI(b0_qn),
    .QN(b1_qn));
 INVx1_ASAP7_75t_R b_inv (.A(b1_qn),
    .Y(b1_qn_bar));
 SDFHx1_ASAP7_75t_R b2 (.CLK(core_clk),
    .D(b1_qn_bar),
    .SE(scan_en),
    .SI(b1_qn_bar),
    .QN(scan_out[1]));
endmodule
