// ----------------------------------------------------------------------------
// nbms_conv.sv
// Detector converter between detector ports and slices
// ----------------------------------------------------------------------------

module nbms_conv
  import nbms_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // Pass control
  input  logic                        start,
  input  logic [LEN_W-1:0]            length,
  output logic                        done,

  // Detector ports
  input  logic                        det_in_valid,
  output logic                        det_in_ready,
  input  logic [LLR_W*LLRS-1:0]       det_in_llr,
  output logic                        det_out_valid,
  input  logic                        det_out_ready,
  output logic [LLR_W*LLRS-1:0]       det_out_llr,

  // Slice ports
  output logic [SLICES-1:0]           conv_d_valid,
  output logic [SLICES*LADDR_W-1:0]   conv_d_addr,
  output logic [SLICES*VEC_W-1:0]     conv_d_vec,
  output logic [SLICES-1:0]           conv_e_valid,
  output logic [SLICES*LADDR_W-1:0]   conv_e_addr,
  input  logic [SLICES-1:0]           conv_e_rsp_valid,
  input  logic [SLICES*VEC_W-1:0]     conv_e_rsp_vec,
  output logic                        flush
);

  localparam int BEAT_W      = 12;
  localparam int SYMBOL_BITS = LLR_W * 5;
  localparam int BEAT_BITS   = LLR_W * LLRS;
  localparam int HALF_BITS   = (LLR_W - 1) * LLRS;
  localparam int FIFO_DEPTH  = 8;
  localparam int PTR_W       = 3;

  // Beat b goes to slices 2*(b mod 2) and 2*(b mod 2) + 1
  localparam logic [SLICES-1:0] PAIR_0 = 4'b0011;
  localparam logic [SLICES-1:0] PAIR_1 = 4'b1100;

  // Beats a pass may have requested and not yet delivered: the FIFO plus the
  // output register. Nine covers the request-to-handshake loop of nine edges.
  localparam logic [3:0] SLOTS = 4'd9;

  // --------------------------------------------------------------------------
  // Pass length
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] last_beat_q;

  // N/2 - 1 in twelve bits: 8192 has no bit in length[12:1] and wraps to 4095
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      last_beat_q <= '0;
    else if (start)
      last_beat_q <= length[BEAT_W:1] - 1'b1;
  end

  // --------------------------------------------------------------------------
  // Detector input
  // --------------------------------------------------------------------------

  logic                 in_ready_q;
  logic [BEAT_W-1:0]    in_index_q;
  logic                 in_take;
  logic                 in_valid_q;
  logic                 in_clk;
  logic [BEAT_BITS-1:0] in_llr_q;

  assign in_take = det_in_valid & in_ready_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      in_index_q <= '0;
    end else if (start) begin
      in_ready_q <= 1'b1;
      in_index_q <= '0;
    end else if (in_take) begin
      in_index_q <= in_index_q + 1'b1;
      if (in_index_q == last_beat_q)
        in_ready_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_take;
  end

  // The pin register loads on every ready cycle so that its gate enable
  // comes from a register and not from the detector's valid pin
  nbms_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (in_ready_q),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_llr_q <= det_in_llr;
  end

  // --------------------------------------------------------------------------
  // Bits to vectors
  // --------------------------------------------------------------------------

  logic              stage1_valid_q;
  logic              stage2_valid_q;
  logic              stage1_clk;
  logic              stage2_clk;
  logic [VEC_W-1:0]  vec_even;
  logic [VEC_W-1:0]  vec_odd;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= in_valid_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  nbms_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  nbms_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  nbms_conv_vector u_vector_even (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .llr        (in_llr_q[SYMBOL_BITS-1:0]),
    .vec        (vec_even)
  );

  nbms_conv_vector u_vector_odd (
    .stage1_clk (stage1_clk),
    .stage2_clk (stage2_clk),
    .llr        (in_llr_q[BEAT_BITS-1:SYMBOL_BITS]),
    .vec        (vec_odd)
  );

  // --------------------------------------------------------------------------
  // D writes
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] d_index_q;
  logic              d_pair;
  logic              d_last;
  logic [SLICES-1:0] d_valid_q;

  assign d_pair = d_index_q[0];
  assign d_last = stage2_valid_q & (d_index_q == last_beat_q);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      d_index_q <= '0;
    else if (start)
      d_index_q <= '0;
    else if (stage2_valid_q)
      d_index_q <= d_index_q + 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      d_valid_q <= '0;
    else if (stage2_valid_q)
      d_valid_q <= d_pair ? PAIR_1 : PAIR_0;
    else
      d_valid_q <= '0;
  end

  for (genvar p = 0; p < 2; p++) begin : g_d_pair
    localparam logic PAIR = 1'(p);

    logic                 pair_clk;
    logic [VEC_W-1:0]     even_vec_q;
    logic [VEC_W-1:0]     odd_vec_q;
    logic [LADDR_W-1:0]   addr_q;

    nbms_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (stage2_valid_q & (d_pair == PAIR)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      even_vec_q <= vec_even;
      odd_vec_q  <= vec_odd;
      addr_q     <= d_index_q[BEAT_W-1:1];
    end

    assign conv_d_vec[VEC_W*(2*p)   +: VEC_W]     = even_vec_q;
    assign conv_d_vec[VEC_W*(2*p+1) +: VEC_W]     = odd_vec_q;
    assign conv_d_addr[LADDR_W*(2*p)   +: LADDR_W] = addr_q;
    assign conv_d_addr[LADDR_W*(2*p+1) +: LADDR_W] = addr_q;
  end

  assign conv_d_valid = d_valid_q;

  // --------------------------------------------------------------------------
  // Flush of partly gathered D words
  // --------------------------------------------------------------------------

  // One idle cycle separates the last D write from the flush
  logic flush_wait_q;
  logic flush_gap_q;
  logic flush_q;
  logic d_finished_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_wait_q <= 1'b0;
      flush_gap_q  <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      flush_wait_q <= d_last;
      flush_gap_q  <= flush_wait_q;
      flush_q      <= flush_gap_q;
    end
  end

  assign flush = flush_q;

  // --------------------------------------------------------------------------
  // E reads, prefetched against free output slots
  // --------------------------------------------------------------------------

  logic              e_active_q;
  logic [BEAT_W-1:0] e_index_q;
  logic [3:0]        pending_q;
  logic              e_send;
  logic [SLICES-1:0] e_valid_q;
  logic              out_take;

  assign e_send = e_active_q & (pending_q != SLOTS);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e_active_q <= 1'b0;
      e_index_q  <= '0;
    end else if (start) begin
      e_active_q <= 1'b1;
      e_index_q  <= '0;
    end else if (e_send) begin
      e_index_q <= e_index_q + 1'b1;
      if (e_index_q == last_beat_q)
        e_active_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      pending_q <= '0;
    else if (e_send & ~out_take)
      pending_q <= pending_q + 1'b1;
    else if (~e_send & out_take)
      pending_q <= pending_q - 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      e_valid_q <= '0;
    else if (e_send)
      e_valid_q <= e_index_q[0] ? PAIR_1 : PAIR_0;
    else
      e_valid_q <= '0;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_e_addr
    logic [LADDR_W-1:0] addr_q;

    // Address follows the index, so it needs no enable
    always_ff @(posedge core_clk) begin
      addr_q <= e_index_q[BEAT_W-1:1];
    end

    assign conv_e_addr[LADDR_W*s +: LADDR_W] = addr_q;
  end

  assign conv_e_valid = e_valid_q;

  // --------------------------------------------------------------------------
  // E responses
  // --------------------------------------------------------------------------

  logic [SLICES-1:0]            rsp_valid_q;
  logic [SLICES-1:0][VEC_W-1:0] rsp_vec;

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      rsp_valid_q <= '0;
    else
      rsp_valid_q <= conv_e_rsp_valid;
  end

  // The capture gate opens from the request's own delay line, four edges
  // after the request register, when the slice response is on the pins
  for (genvar p = 0; p < 2; p++) begin : g_rsp_pair
    logic [2:0] wait_q;
    logic       pair_clk;

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        wait_q <= '0;
      else
        wait_q <= {wait_q[1:0], e_valid_q[2*p]};
    end

    nbms_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (wait_q[2]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    logic [VEC_W-1:0] even_vec_q;
    logic [VEC_W-1:0] odd_vec_q;

    always_ff @(posedge pair_clk) begin
      even_vec_q <= conv_e_rsp_vec[VEC_W*(2*p)   +: VEC_W];
      odd_vec_q  <= conv_e_rsp_vec[VEC_W*(2*p+1) +: VEC_W];
    end

    assign rsp_vec[2*p]   = even_vec_q;
    assign rsp_vec[2*p+1] = odd_vec_q;
  end

  // --------------------------------------------------------------------------
  // Vectors to bits, as sign and size of LLR/2
  // --------------------------------------------------------------------------

  logic                       rsp_pair;
  logic                       rsp_any;
  logic [VEC_W-1:0]           rsp_even;
  logic [VEC_W-1:0]           rsp_odd;
  logic [LLRS-1:0]            margin_sign;
  logic [LLRS-1:0][MAG_W-1:0] margin_size;
  logic                       margin_valid_q;
  logic                       margin_clk;
  logic [HALF_BITS-1:0]       margin_half_q;

  assign rsp_pair = rsp_valid_q[2];
  assign rsp_any  = |rsp_valid_q;
  assign rsp_even = rsp_pair ? rsp_vec[2] : rsp_vec[0];
  assign rsp_odd  = rsp_pair ? rsp_vec[3] : rsp_vec[1];

  nbms_conv_margin u_margin_even (
    .vec  (rsp_even),
    .sign (margin_sign[4:0]),
    .size (margin_size[4:0])
  );

  nbms_conv_margin u_margin_odd (
    .vec  (rsp_odd),
    .sign (margin_sign[9:5]),
    .size (margin_size[9:5])
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      margin_valid_q <= 1'b0;
    else
      margin_valid_q <= rsp_any;
  end

  nbms_clock_gate u_margin_gate (
    .clk         (core_clk),
    .enable      (rsp_any),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    margin_half_q <= {margin_sign, margin_size};
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [PTR_W-1:0]                     wr_ptr_q;
  logic [PTR_W-1:0]                     rd_ptr_q;
  logic [PTR_W:0]                       count_q;
  logic [FIFO_DEPTH-1:0][HALF_BITS-1:0] fifo_data;
  logic                                 fifo_pop;
  logic                                 out_load;
  logic                                 out_valid_q;
  logic [HALF_BITS-1:0]                 out_half_q;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    localparam logic [PTR_W-1:0] SLOT = PTR_W'(i);

    logic                 entry_clk;
    logic [HALF_BITS-1:0] entry_q;

    nbms_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (margin_valid_q & (wr_ptr_q == SLOT)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= margin_half_q;
    end

    assign fifo_data[i] = entry_q;
  end

  assign out_load = ~out_valid_q | det_out_ready;
  assign fifo_pop = out_load & (count_q != '0);
  assign out_take = out_valid_q & det_out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end else begin
      if (margin_valid_q)
        wr_ptr_q <= wr_ptr_q + 1'b1;
      if (fifo_pop)
        rd_ptr_q <= rd_ptr_q + 1'b1;
      if (margin_valid_q & ~fifo_pop)
        count_q <= count_q + 1'b1;
      else if (~margin_valid_q & fifo_pop)
        count_q <= count_q - 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO head, two's complement of LLR/2
  // --------------------------------------------------------------------------

  logic [HALF_BITS-1:0]        head;
  logic [LLRS-1:0]             head_sign;
  logic [LLRS-1:0][MAG_W-1:0]  head_size;
  logic [LLRS-1:0][LLR_W-2:0]  head_half;

  assign head                   = fifo_data[rd_ptr_q];
  assign {head_sign, head_size} = head;

  for (genvar k = 0; k < LLRS; k++) begin : g_head
    assign head_half[k] = head_sign[k] ? (~{1'b0, head_size[k]} + 1'b1) : {1'b0, head_size[k]};
  end

  // --------------------------------------------------------------------------
  // Detector output registers
  // --------------------------------------------------------------------------

  // A hold multiplexer rather than a clock gate: the load depends on the
  // ready pin, which arrives too late for a gate enable
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else if (out_load)
      out_valid_q <= count_q != '0;
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop)
      out_half_q <= head_half;
  end

  // --------------------------------------------------------------------------
  // Pass completion
  // --------------------------------------------------------------------------

  logic [BEAT_W-1:0] out_index_q;
  logic              out_finished_q;
  logic              busy_q;
  logic              done_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_index_q    <= '0;
      out_finished_q <= 1'b0;
    end else if (start) begin
      out_index_q    <= '0;
      out_finished_q <= 1'b0;
    end else if (out_take) begin
      out_index_q <= out_index_q + 1'b1;
      if (out_index_q == last_beat_q)
        out_finished_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      d_finished_q <= 1'b0;
    else if (start)
      d_finished_q <= 1'b0;
    else if (flush_q)
      d_finished_q <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      done_q <= busy_q & d_finished_q & out_finished_q;
      if (d_finished_q & out_finished_q)
        busy_q <= 1'b0;
    end
  end

  assign done          = done_q;
  assign det_in_ready  = in_ready_q;
  assign det_out_valid = out_valid_q;

  // Marginalised LLRs are even
  for (genvar k = 0; k < LLRS; k++) begin : g_out_llr
    assign det_out_llr[LLR_W*k +: LLR_W] = {out_half_q[(LLR_W-1)*k +: LLR_W-1], 1'b0};
  end

endmodule
