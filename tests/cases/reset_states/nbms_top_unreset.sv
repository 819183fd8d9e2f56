// ----------------------------------------------------------------------------
// nbms_top_unreset.sv
// Stand-in top whose interrupt register has no reset
// ----------------------------------------------------------------------------

module nbms_top
  import nbms_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          fabric_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [23:0]                   scan_in,
  output logic [23:0]                   scan_out,
  input  logic [PORTS-1:0]              dec_wr_valid,
  output logic [PORTS-1:0]              dec_wr_ready,
  input  logic [PORTS*VEC_W-1:0]        dec_wr_vec,
  input  logic [PORTS*ADDR_W-1:0]       dec_wr_addr,
  input  logic [PORTS*COEF_W-1:0]       dec_wr_coef,
  input  logic [PORTS-1:0]              dec_rd_valid,
  output logic [PORTS-1:0]              dec_rd_ready,
  input  logic [PORTS*ADDR_W-1:0]       dec_rd_addr,
  input  logic [PORTS*COEF_W-1:0]       dec_rd_coef,
  output logic [PORTS-1:0]              dec_rsp_valid,
  output logic [PORTS*VEC_W-1:0]        dec_rsp_vec,
  input  logic                          det_in_valid,
  output logic                          det_in_ready,
  input  logic [LLR_W*LLRS-1:0]         det_in_llr,
  output logic                          det_out_valid,
  input  logic                          det_out_ready,
  output logic [LLR_W*LLRS-1:0]         det_out_llr,
  input  logic                          ahb_hresetn,
  input  logic                          ahb_hsel,
  input  logic                          ahb_hwrite,
  input  logic                          ahb_hready,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic                          irq,
  output logic [31:0]                   ahb_hrdata
);

  logic core_ready_q;
  logic bus_ready_q;
  logic irq_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_ready_q <= 1'b0;
    else
      core_ready_q <= 1'b1;
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn)
      bus_ready_q <= 1'b0;
    else
      bus_ready_q <= 1'b1;
  end

  // The fault: no reset, and the register only ever holds itself
  always_ff @(posedge fabric_clk) begin
    irq_q <= irq_q;
  end

  assign dec_wr_ready  = {PORTS{core_ready_q}};
  assign dec_rd_ready  = {PORTS{core_ready_q}};
  assign dec_rsp_valid = '0;
  assign dec_rsp_vec   = '0;
  assign det_in_ready  = core_ready_q;
  assign det_out_valid = 1'b0;
  assign det_out_llr   = '0;
  assign ahb_hreadyout = bus_ready_q;
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = '0;
  assign irq           = irq_q;
  assign scan_out      = '0;

endmodule
