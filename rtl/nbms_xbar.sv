// ----------------------------------------------------------------------------
// nbms_xbar.sv
// Permutation crossbar partition
// ----------------------------------------------------------------------------

module nbms_xbar
  import nbms_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [CHAINS-1:0]             scan_in,
  output logic [CHAINS-1:0]             scan_out,

  // Decoder ports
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

  // Sequencer
  input  logic                          ctl_decode,
  input  logic [LEN_W-1:0]              ctl_length,
  output logic                          sts_idle,
  output logic                          sts_err_coef,
  output logic                          sts_err_addr,

  // Slice lanes
  output logic [XBAR_LANES-1:0]         lane_valid,
  output logic [XBAR_LANES-1:0]         lane_write,
  output logic [XBAR_LANES*LADDR_W-1:0] lane_addr,
  output logic [XBAR_LANES*VEC_W-1:0]   lane_vec,
  input  logic [XBAR_LANES-1:0]         lane_rsp_valid,
  input  logic [XBAR_LANES*VEC_W-1:0]   lane_rsp_vec
);

  localparam int REQS      = 2 * PORTS;
  localparam int IN_FLIGHT = 7;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset and sequencer inputs
  // --------------------------------------------------------------------------

  logic             rst_q;
  logic             reset;
  logic [LEN_W-1:0] length_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      length_q <= LEN_W'(MAX_LEN);
    end else begin
      length_q <= ctl_length;
    end
  end

  // --------------------------------------------------------------------------
  // Batch queue
  // --------------------------------------------------------------------------

  logic                             ready;
  logic                             queue_empty;
  logic [XBAR_LANES-1:0][REQS-1:0]  lane_taken;
  logic                             head_drained;
  logic [XBAR_LANES-1:0][REQS-1:0]  head_pending;
  logic [REQS-1:0][ADDR_W-1:0]      head_addr;
  logic [PORTS-1:0][VEC_W-1:0]      head_wr_vec;
  logic [PORTS-1:0][COEF_W-1:0]     head_wr_inverse;
  logic [PORTS-1:0][COEF_W-1:0]     head_rd_coef;

  nbms_xbar_queue u_queue (
    .clk             (core_clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .decode          (ctl_decode),
    .length          (length_q),
    .wr_valid        (dec_wr_valid),
    .wr_vec          (dec_wr_vec),
    .wr_addr         (dec_wr_addr),
    .wr_coef         (dec_wr_coef),
    .rd_valid        (dec_rd_valid),
    .rd_addr         (dec_rd_addr),
    .rd_coef         (dec_rd_coef),
    .ready           (ready),
    .taken           (lane_taken),
    .head_drained    (head_drained),
    .head_pending    (head_pending),
    .head_addr       (head_addr),
    .head_wr_vec     (head_wr_vec),
    .head_wr_inverse (head_wr_inverse),
    .head_rd_coef    (head_rd_coef),
    .empty           (queue_empty),
    .err_coef        (sts_err_coef),
    .err_addr        (sts_err_addr)
  );

  assign dec_wr_ready = {PORTS{ready}};
  assign dec_rd_ready = {PORTS{ready}};

  // --------------------------------------------------------------------------
  // Inverse multiply of the head writes
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][VEC_W-1:0] head_wr_scaled;

  for (genvar p = 0; p < PORTS; p++) begin : g_write
    nbms_xbar_scale u_scale (
      .vec_in  (head_wr_vec[p]),
      .coef    (head_wr_inverse[p]),
      .vec_out (head_wr_scaled[p])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [XBAR_LANES-1:0]            lane_drained;
  logic [XBAR_LANES-1:0]            result_valid;
  logic [XBAR_LANES-1:0][2:0]       result_port;
  logic [XBAR_LANES-1:0][VEC_W-1:0] result_vec;

  for (genvar k = 0; k < XBAR_LANES; k++) begin : g_lane
    nbms_xbar_lane u_lane (
      .clk            (core_clk),
      .reset          (reset),
      .pending        (head_pending[k]),
      .addr           (head_addr),
      .wr_vec         (head_wr_scaled),
      .rd_coef        (head_rd_coef),
      .taken          (lane_taken[k]),
      .drained        (lane_drained[k]),
      .lane_valid     (lane_valid[k]),
      .lane_write     (lane_write[k]),
      .lane_addr      (lane_addr[LADDR_W*k +: LADDR_W]),
      .lane_vec       (lane_vec[VEC_W*k +: VEC_W]),
      .lane_rsp_valid (lane_rsp_valid[k]),
      .lane_rsp_vec   (lane_rsp_vec[VEC_W*k +: VEC_W]),
      .result_valid   (result_valid[k]),
      .result_port    (result_port[k]),
      .result_vec     (result_vec[k])
    );
  end

  assign head_drained = &lane_drained;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]            port_valid;
  logic [PORTS-1:0][VEC_W-1:0] port_vec;

  // At most one result per port in a cycle, since a port has one read per batch
  always_comb begin
    port_valid = '0;
    port_vec   = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < XBAR_LANES; k++) begin
        if (result_valid[k] && (result_port[k] == 3'(p))) begin
          port_valid[p] = 1'b1;
          port_vec[p]   = port_vec[p] | result_vec[k];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      dec_rsp_valid <= '0;
    end else begin
      dec_rsp_valid <= port_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    dec_rsp_vec <= port_vec;
  end

  // --------------------------------------------------------------------------
  // Idle status
  // --------------------------------------------------------------------------

  // Covers the slice write, 7 edges after the lane register, and the response
  logic [IN_FLIGHT-1:0] sent_recently;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sent_recently <= '0;
      sts_idle      <= 1'b1;
    end else begin
      sent_recently <= {sent_recently[IN_FLIGHT-2:0], |lane_valid};
      sts_idle      <= queue_empty & ~|lane_valid & ~|sent_recently & ~|dec_rsp_valid;
    end
  end

endmodule
