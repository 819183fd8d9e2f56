// ----------------------------------------------------------------------------
// nbms_top.sv
// Sylph-NBMS message store top level
// ----------------------------------------------------------------------------

module nbms_top
  import nbms_pkg::*;
(
  // Clocks, reset and test
  input  logic                          core_clk,
  input  logic                          fabric_clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [23:0]                   scan_in,
  output logic [23:0]                   scan_out,

  // Decoder write
  input  logic [PORTS-1:0]              dec_wr_valid,
  output logic [PORTS-1:0]              dec_wr_ready,
  input  logic [PORTS*VEC_W-1:0]        dec_wr_vec,
  input  logic [PORTS*ADDR_W-1:0]       dec_wr_addr,
  input  logic [PORTS*COEF_W-1:0]       dec_wr_coef,

  // Decoder read
  input  logic [PORTS-1:0]              dec_rd_valid,
  output logic [PORTS-1:0]              dec_rd_ready,
  input  logic [PORTS*ADDR_W-1:0]       dec_rd_addr,
  input  logic [PORTS*COEF_W-1:0]       dec_rd_coef,

  // Decoder response
  output logic [PORTS-1:0]              dec_rsp_valid,
  output logic [PORTS*VEC_W-1:0]        dec_rsp_vec,

  // Detector
  input  logic                          det_in_valid,
  output logic                          det_in_ready,
  input  logic [LLR_W*LLRS-1:0]         det_in_llr,
  output logic                          det_out_valid,
  input  logic                          det_out_ready,
  output logic [LLR_W*LLRS-1:0]         det_out_llr,

  // Registers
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

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_rst_sync_n;

  nbms_reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Partition nets
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]                xbar_wr_ready;
  logic [PORTS-1:0]                xbar_rd_ready;
  logic [PORTS-1:0]                xbar_rsp_valid;

  logic [XBAR_LANES-1:0]           lane_valid;
  logic [XBAR_LANES-1:0]           lane_write;
  logic [XBAR_LANES*LADDR_W-1:0]   lane_addr;
  logic [XBAR_LANES*VEC_W-1:0]     lane_vec;
  wire  [XBAR_LANES-1:0]           lane_rsp_valid;
  wire  [XBAR_LANES*VEC_W-1:0]     lane_rsp_vec;

  logic [SLICES-1:0]               conv_d_valid;
  logic [SLICES*LADDR_W-1:0]       conv_d_addr;
  logic [SLICES*VEC_W-1:0]         conv_d_vec;
  logic [SLICES-1:0]               conv_e_valid;
  logic [SLICES*LADDR_W-1:0]       conv_e_addr;
  wire  [SLICES-1:0]               conv_e_rsp_valid;
  wire  [SLICES*VEC_W-1:0]         conv_e_rsp_vec;
  logic                            conv_flush;

  logic                            ctl_clear_valid;
  logic [7:0]                      ctl_clear_word;
  logic                            ctl_decode;
  logic [LEN_W-1:0]                ctl_length;
  logic                            sts_idle;
  logic                            sts_err_coef;
  logic                            sts_err_addr;

  logic                            conv_start;
  logic [LEN_W-1:0]                conv_length;
  logic                            conv_done;
  logic                            conv_in_ready;
  logic                            conv_out_valid;

  wire  [4*SLICES+CHAINS-1:0]      partition_scan_out;

  logic                            cmd_req;
  logic [2:0]                      cmd_code;
  logic [LEN_W-1:0]                cmd_length;
  logic                            cmd_ack;
  logic [2:0]                      status_phase;
  logic                            status_err_coef;
  logic                            status_err_addr;
  logic                            status_err_cmd;
  logic                            status_cmd_dropped;
  logic                            status_done_toggle;
  logic                            status_coef_toggle;
  logic                            status_addr_toggle;

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------

  nbms_xbar u_xbar (
    .core_clk       (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*SLICES +: CHAINS]),
    .scan_out       (partition_scan_out[4*SLICES +: CHAINS]),
    .dec_wr_valid   (dec_wr_valid),
    .dec_wr_ready   (xbar_wr_ready),
    .dec_wr_vec     (dec_wr_vec),
    .dec_wr_addr    (dec_wr_addr),
    .dec_wr_coef    (dec_wr_coef),
    .dec_rd_valid   (dec_rd_valid),
    .dec_rd_ready   (xbar_rd_ready),
    .dec_rd_addr    (dec_rd_addr),
    .dec_rd_coef    (dec_rd_coef),
    .dec_rsp_valid  (xbar_rsp_valid),
    .dec_rsp_vec    (dec_rsp_vec),
    .ctl_decode     (ctl_decode),
    .ctl_length     (ctl_length),
    .sts_idle       (sts_idle),
    .sts_err_coef   (sts_err_coef),
    .sts_err_addr   (sts_err_addr),
    .lane_valid     (lane_valid),
    .lane_write     (lane_write),
    .lane_addr      (lane_addr),
    .lane_vec       (lane_vec),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_vec   (lane_rsp_vec)
  );

  // --------------------------------------------------------------------------
  // Slices, lane j of slice s on crossbar lane s + SLICES*j
  // --------------------------------------------------------------------------

  wire [SLICES-1:0][LANES-1:0]         slice_valid;
  wire [SLICES-1:0][LANES-1:0]         slice_write;
  wire [SLICES-1:0][LANES*LADDR_W-1:0] slice_addr;
  wire [SLICES-1:0][LANES*VEC_W-1:0]   slice_vec;
  wire [SLICES-1:0][LANES-1:0]         slice_rsp_valid;
  wire [SLICES-1:0][LANES*VEC_W-1:0]   slice_rsp_vec;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int K = s + SLICES * j;

      assign slice_valid[s][j]                   = lane_valid[K];
      assign slice_write[s][j]                   = lane_write[K];
      assign slice_addr[s][LADDR_W*j +: LADDR_W] = lane_addr[LADDR_W*K +: LADDR_W];
      assign slice_vec[s][VEC_W*j +: VEC_W]      = lane_vec[VEC_W*K +: VEC_W];
      assign lane_rsp_valid[K]                   = slice_rsp_valid[s][j];
      assign lane_rsp_vec[VEC_W*K +: VEC_W]      = slice_rsp_vec[s][VEC_W*j +: VEC_W];
    end
  end

  nbms_slice u_slice_0 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: CHAINS]),
    .scan_out         (partition_scan_out[0 +: CHAINS]),
    .lane_valid       (slice_valid[0]),
    .lane_write       (slice_write[0]),
    .lane_addr        (slice_addr[0]),
    .lane_vec         (slice_vec[0]),
    .lane_rsp_valid   (slice_rsp_valid[0]),
    .lane_rsp_vec     (slice_rsp_vec[0]),
    .conv_d_valid     (conv_d_valid[0]),
    .conv_d_addr      (conv_d_addr[0 +: LADDR_W]),
    .conv_d_vec       (conv_d_vec[0 +: VEC_W]),
    .conv_e_valid     (conv_e_valid[0]),
    .conv_e_addr      (conv_e_addr[0 +: LADDR_W]),
    .conv_e_rsp_valid (conv_e_rsp_valid[0]),
    .conv_e_rsp_vec   (conv_e_rsp_vec[0 +: VEC_W]),
    .ctl_clear_valid  (ctl_clear_valid),
    .ctl_clear_word   (ctl_clear_word),
    .ctl_flush        (conv_flush)
  );

  nbms_slice u_slice_1 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[CHAINS +: CHAINS]),
    .scan_out         (partition_scan_out[CHAINS +: CHAINS]),
    .lane_valid       (slice_valid[1]),
    .lane_write       (slice_write[1]),
    .lane_addr        (slice_addr[1]),
    .lane_vec         (slice_vec[1]),
    .lane_rsp_valid   (slice_rsp_valid[1]),
    .lane_rsp_vec     (slice_rsp_vec[1]),
    .conv_d_valid     (conv_d_valid[1]),
    .conv_d_addr      (conv_d_addr[LADDR_W +: LADDR_W]),
    .conv_d_vec       (conv_d_vec[VEC_W +: VEC_W]),
    .conv_e_valid     (conv_e_valid[1]),
    .conv_e_addr      (conv_e_addr[LADDR_W +: LADDR_W]),
    .conv_e_rsp_valid (conv_e_rsp_valid[1]),
    .conv_e_rsp_vec   (conv_e_rsp_vec[VEC_W +: VEC_W]),
    .ctl_clear_valid  (ctl_clear_valid),
    .ctl_clear_word   (ctl_clear_word),
    .ctl_flush        (conv_flush)
  );

  nbms_slice u_slice_2 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*CHAINS +: CHAINS]),
    .scan_out         (partition_scan_out[2*CHAINS +: CHAINS]),
    .lane_valid       (slice_valid[2]),
    .lane_write       (slice_write[2]),
    .lane_addr        (slice_addr[2]),
    .lane_vec         (slice_vec[2]),
    .lane_rsp_valid   (slice_rsp_valid[2]),
    .lane_rsp_vec     (slice_rsp_vec[2]),
    .conv_d_valid     (conv_d_valid[2]),
    .conv_d_addr      (conv_d_addr[2*LADDR_W +: LADDR_W]),
    .conv_d_vec       (conv_d_vec[2*VEC_W +: VEC_W]),
    .conv_e_valid     (conv_e_valid[2]),
    .conv_e_addr      (conv_e_addr[2*LADDR_W +: LADDR_W]),
    .conv_e_rsp_valid (conv_e_rsp_valid[2]),
    .conv_e_rsp_vec   (conv_e_rsp_vec[2*VEC_W +: VEC_W]),
    .ctl_clear_valid  (ctl_clear_valid),
    .ctl_clear_word   (ctl_clear_word),
    .ctl_flush        (conv_flush)
  );

  nbms_slice u_slice_3 (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*CHAINS +: CHAINS]),
    .scan_out         (partition_scan_out[3*CHAINS +: CHAINS]),
    .lane_valid       (slice_valid[3]),
    .lane_write       (slice_write[3]),
    .lane_addr        (slice_addr[3]),
    .lane_vec         (slice_vec[3]),
    .lane_rsp_valid   (slice_rsp_valid[3]),
    .lane_rsp_vec     (slice_rsp_vec[3]),
    .conv_d_valid     (conv_d_valid[3]),
    .conv_d_addr      (conv_d_addr[3*LADDR_W +: LADDR_W]),
    .conv_d_vec       (conv_d_vec[3*VEC_W +: VEC_W]),
    .conv_e_valid     (conv_e_valid[3]),
    .conv_e_addr      (conv_e_addr[3*LADDR_W +: LADDR_W]),
    .conv_e_rsp_valid (conv_e_rsp_valid[3]),
    .conv_e_rsp_vec   (conv_e_rsp_vec[3*VEC_W +: VEC_W]),
    .ctl_clear_valid  (ctl_clear_valid),
    .ctl_clear_word   (ctl_clear_word),
    .ctl_flush        (conv_flush)
  );

  // --------------------------------------------------------------------------
  // Detector converter
  // --------------------------------------------------------------------------

  nbms_conv u_conv (
    .core_clk         (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .start            (conv_start),
    .length           (conv_length),
    .done             (conv_done),
    .det_in_valid     (det_in_valid),
    .det_in_ready     (conv_in_ready),
    .det_in_llr       (det_in_llr),
    .det_out_valid    (conv_out_valid),
    .det_out_ready    (det_out_ready),
    .det_out_llr      (det_out_llr),
    .conv_d_valid     (conv_d_valid),
    .conv_d_addr      (conv_d_addr),
    .conv_d_vec       (conv_d_vec),
    .conv_e_valid     (conv_e_valid),
    .conv_e_addr      (conv_e_addr),
    .conv_e_rsp_valid (conv_e_rsp_valid),
    .conv_e_rsp_vec   (conv_e_rsp_vec),
    .flush            (conv_flush)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  nbms_seq u_seq (
    .core_clk           (core_clk),
    .rst_n              (core_rst_sync_n),
    .cmd_req            (cmd_req),
    .cmd_code           (cmd_code),
    .cmd_length         (cmd_length),
    .cmd_ack            (cmd_ack),
    .status_phase       (status_phase),
    .status_err_coef    (status_err_coef),
    .status_err_addr    (status_err_addr),
    .status_err_cmd     (status_err_cmd),
    .status_cmd_dropped (status_cmd_dropped),
    .status_done_toggle (status_done_toggle),
    .status_coef_toggle (status_coef_toggle),
    .status_addr_toggle (status_addr_toggle),
    .ctl_clear_valid    (ctl_clear_valid),
    .ctl_clear_word     (ctl_clear_word),
    .conv_start         (conv_start),
    .conv_length        (conv_length),
    .conv_done          (conv_done),
    .ctl_decode         (ctl_decode),
    .ctl_length         (ctl_length),
    .sts_idle           (sts_idle),
    .sts_err_coef       (sts_err_coef),
    .sts_err_addr       (sts_err_addr)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  nbms_regs u_regs (
    .fabric_clk         (fabric_clk),
    .scan_en            (scan_en),
    .ahb_hresetn        (ahb_hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .cmd_req            (cmd_req),
    .cmd_code           (cmd_code),
    .cmd_length         (cmd_length),
    .cmd_ack            (cmd_ack),
    .status_phase       (status_phase),
    .status_err_coef    (status_err_coef),
    .status_err_addr    (status_err_addr),
    .status_err_cmd     (status_err_cmd),
    .status_cmd_dropped (status_cmd_dropped),
    .status_done_toggle (status_done_toggle),
    .status_coef_toggle (status_coef_toggle),
    .status_addr_toggle (status_addr_toggle),
    .core_rst_n         (core_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Port gating and unused scan chains
  // --------------------------------------------------------------------------

  // The synchronised reset closes the ports at the edge before the logic
  // behind them takes it, so no port handshakes while that logic is in reset
  assign dec_wr_ready  = xbar_wr_ready  & {PORTS{core_rst_sync_n}};
  assign dec_rd_ready  = xbar_rd_ready  & {PORTS{core_rst_sync_n}};
  assign dec_rsp_valid = xbar_rsp_valid & {PORTS{core_rst_sync_n}};
  assign det_in_ready  = conv_in_ready  & core_rst_sync_n;
  assign det_out_valid = conv_out_valid & core_rst_sync_n;

  // Top chains are stitched after placement
  assign scan_out = {4'b0000, partition_scan_out};

endmodule
