// ----------------------------------------------------------------------------
// nbms_xbar_queue.sv
// Decoder batch queue, four batches deep
// ----------------------------------------------------------------------------

module nbms_xbar_queue
  import nbms_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               decode,
  input  logic [LEN_W-1:0]                   length,

  // Decoder requests
  input  logic [PORTS-1:0]                   wr_valid,
  input  logic [PORTS-1:0][VEC_W-1:0]        wr_vec,
  input  logic [PORTS-1:0][ADDR_W-1:0]       wr_addr,
  input  logic [PORTS-1:0][COEF_W-1:0]       wr_coef,
  input  logic [PORTS-1:0]                   rd_valid,
  input  logic [PORTS-1:0][ADDR_W-1:0]       rd_addr,
  input  logic [PORTS-1:0][COEF_W-1:0]       rd_coef,
  output logic                               ready,

  // Head batch
  input  logic [XBAR_LANES-1:0][2*PORTS-1:0] taken,
  input  logic                               head_drained,
  output logic [XBAR_LANES-1:0][2*PORTS-1:0] head_pending,
  output logic [2*PORTS-1:0][ADDR_W-1:0]     head_addr,
  output logic [PORTS-1:0][VEC_W-1:0]        head_wr_vec,
  output logic [PORTS-1:0][COEF_W-1:0]       head_wr_inverse,
  output logic [PORTS-1:0][COEF_W-1:0]       head_rd_coef,

  // Status
  output logic                               empty,
  output logic                               err_coef,
  output logic                               err_addr
);

  localparam int DEPTH     = 4;
  localparam int REQS      = 2 * PORTS;
  localparam int LANE_BITS = (XBAR_LANES == 8) ? 3 : 2;

  // --------------------------------------------------------------------------
  // Interface errors
  // --------------------------------------------------------------------------

  logic [PORTS-1:0]             wr_coef_zero;
  logic [PORTS-1:0]             wr_addr_over;
  logic [PORTS-1:0]             rd_coef_zero;
  logic [PORTS-1:0]             rd_addr_over;
  logic [PORTS-1:0][COEF_W-1:0] rd_coef_checked;
  logic [PORTS-1:0][COEF_W-1:0] wr_inverse;

  // A faulty read keeps its place with coefficient zero, which returns EMPTY
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    assign wr_coef_zero[p]    = (wr_coef[p] == '0);
    assign rd_coef_zero[p]    = (rd_coef[p] == '0);
    assign wr_addr_over[p]    = ({1'b0, wr_addr[p]} >= length);
    assign rd_addr_over[p]    = ({1'b0, rd_addr[p]} >= length);
    assign rd_coef_checked[p] = rd_addr_over[p] ? '0 : rd_coef[p];

    // Stored inverted, beside the error compare, to shorten the write path
    nbms_gf_inv u_inv (
      .value   (wr_coef[p]),
      .inverse (wr_inverse[p])
    );
  end

  logic [REQS-1:0] coef_fault;
  logic [REQS-1:0] addr_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_fault <= '0;
      addr_fault <= '0;
      err_coef   <= 1'b0;
      err_addr   <= 1'b0;
    end else begin
      coef_fault <= {REQS{ready}} & {rd_valid & rd_coef_zero, wr_valid & wr_coef_zero};
      addr_fault <= {REQS{ready}} & {rd_valid & rd_addr_over, wr_valid & wr_addr_over};
      err_coef   <= |coef_fault;
      err_addr   <= |addr_fault;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  logic             accept;
  logic             retire;
  logic             queued;
  logic [DEPTH-1:0] head;
  logic [DEPTH-1:0] head_next;
  logic [DEPTH-1:0] tail;
  logic [2:0]       count;
  logic [2:0]       booked;

  assign accept    = ready & (|wr_valid | |rd_valid);
  assign empty     = (count == '0);
  assign queued    = (count > 3'd1);
  assign retire    = head_drained & ~empty;
  assign head_next = {head[DEPTH-2:0], head[DEPTH-1]};

  // A batch may arrive whenever ready is high, so ready counts it as booked
  assign booked = count + 3'(ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      head  <= DEPTH'(1);
      tail  <= DEPTH'(1);
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (retire) begin
        head <= head_next;
      end
      if (accept) begin
        tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
      end
      count <= count + 3'(accept) - 3'(retire);
      ready <= decode & ((booked != 3'(DEPTH)) | retire);
    end
  end

  // --------------------------------------------------------------------------
  // Batch entries
  // --------------------------------------------------------------------------

  logic [REQS-1:0]                 arriving;
  logic [REQS-1:0]                 view_pending [DEPTH];
  logic [REQS-1:0][ADDR_W-1:0]     view_addr    [DEPTH];
  logic [PORTS-1:0][VEC_W-1:0]     view_wr_vec  [DEPTH];
  logic [PORTS-1:0][COEF_W-1:0]    view_wr_inv  [DEPTH];
  logic [PORTS-1:0][COEF_W-1:0]    view_rd_coef [DEPTH];

  // Faulty writes never become pending
  assign arriving = {rd_valid, wr_valid & ~wr_coef_zero & ~wr_addr_over};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                         entry_clk;
    logic [REQS-1:0]              pending_q;
    logic [PORTS-1:0][VEC_W-1:0]  wr_vec_q;
    logic [PORTS-1:0][ADDR_W-1:0] wr_addr_q;
    logic [PORTS-1:0][COEF_W-1:0] wr_inverse_q;
    logic [PORTS-1:0][ADDR_W-1:0] rd_addr_q;
    logic [PORTS-1:0][COEF_W-1:0] rd_coef_q;

    nbms_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept & tail[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pending_q    <= arriving;
      wr_vec_q     <= wr_vec;
      wr_addr_q    <= wr_addr;
      wr_inverse_q <= wr_inverse;
      rd_addr_q    <= rd_addr;
      rd_coef_q    <= rd_coef_checked;
    end

    // The entry after the head feeds the head stage, the head entry the data
    assign view_pending[i] = {REQS{head_next[i]}} & pending_q;
    assign view_addr[i]    = {REQS*ADDR_W{head_next[i]}} & {rd_addr_q, wr_addr_q};
    assign view_wr_vec[i]  = {PORTS*VEC_W{head[i]}} & wr_vec_q;
    assign view_wr_inv[i]  = {PORTS*COEF_W{head[i]}} & wr_inverse_q;
    assign view_rd_coef[i] = {PORTS*COEF_W{head[i]}} & rd_coef_q;
  end

  logic [REQS-1:0]             next_pending;
  logic [REQS-1:0][ADDR_W-1:0] next_addr;

  always_comb begin
    next_pending    = '0;
    next_addr       = '0;
    head_wr_vec     = '0;
    head_wr_inverse = '0;
    head_rd_coef    = '0;
    for (int i = 0; i < DEPTH; i++) begin
      next_pending    = next_pending    | view_pending[i];
      next_addr       = next_addr       | view_addr[i];
      head_wr_vec     = head_wr_vec     | view_wr_vec[i];
      head_wr_inverse = head_wr_inverse | view_wr_inv[i];
      head_rd_coef    = head_rd_coef    | view_rd_coef[i];
    end
  end

  // --------------------------------------------------------------------------
  // Head stage
  // --------------------------------------------------------------------------

  // The head batch's pending requests, sorted by lane, and its addresses are
  // kept in registers of their own, so that the lane decisions start from
  // flops and not from the entry multiplexer. A batch that arrives while the
  // head drains loads straight in.
  logic                        load_head;
  logic [REQS-1:0]             incoming_pending;
  logic [REQS-1:0][ADDR_W-1:0] incoming_addr;

  assign load_head        = head_drained & (queued | accept);
  assign incoming_pending = queued ? next_pending : ({REQS{ready}} & arriving);
  assign incoming_addr    = queued ? next_addr : {rd_addr, wr_addr};

  for (genvar k = 0; k < XBAR_LANES; k++) begin : g_lane
    logic [REQS-1:0] incoming_lane;

    for (genvar r = 0; r < REQS; r++) begin : g_request
      assign incoming_lane[r] = incoming_pending[r] & (incoming_addr[r][LANE_BITS-1:0] == LANE_BITS'(k));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_pending[k] <= '0;
      end else begin
        head_pending[k] <= (head_pending[k] & ~taken[k]) | ({REQS{head_drained}} & incoming_lane);
      end
    end
  end

  // A plain load enable, since a clock gate would want the late drain signal
  // a clock-tree depth before the edge
  always_ff @(posedge clk) begin
    if (load_head) begin
      head_addr <= incoming_addr;
    end
  end

endmodule
