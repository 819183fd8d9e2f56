// ----------------------------------------------------------------------------
// nbms_slice_lane.sv
// Merge lane pipeline for reads and write-backs
// ----------------------------------------------------------------------------

module nbms_slice_lane
  import nbms_pkg::*;
#(
  parameter int GROUPS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                req_valid,
  input  logic                                req_write,
  input  logic [LADDR_W-1:0]                  req_addr,
  input  logic [VEC_W-1:0]                    req_vec,

  input  logic [GROUPS-1:0][4*VEC_W-1:0]      d_rdata,
  input  logic [GROUPS-1:0][1:0][2*VEC_W-1:0] e_rdata,

  output logic                                rsp_valid,
  output logic [VEC_W-1:0]                    rsp_vec,

  output logic                                writeback_valid,
  output logic                                writeback_group,
  output logic                                writeback_bank,
  output logic [7:0]                          writeback_word,
  output logic [2*VEC_W-1:0]                  writeback_data
);

  localparam int CANDIDATES = 8;
  localparam int SUM_W      = MAG_W + 1;

  // --------------------------------------------------------------------------
  // Input register (edge 2)
  // --------------------------------------------------------------------------

  logic               input_valid_q;
  logic               input_write_q;
  logic [LADDR_W-1:0] input_addr_q;
  logic [VEC_W-1:0]   input_vec_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_write_q <= req_write;
    input_addr_q  <= req_addr;
    input_vec_q   <= req_vec;
  end

  // --------------------------------------------------------------------------
  // Access register (edge 3, SRAM read)
  // --------------------------------------------------------------------------

  // Vector sources: D position g*4+p, E position g*4+b*2+p
  localparam int SOURCES = 4 * GROUPS;

  logic [SOURCES-1:0] d_select_next;
  logic [SOURCES-1:0] e_select_next;
  logic [SOURCES-1:0] other_select_next;
  logic [SOURCES-1:0] e_first_select_next;
  logic [SOURCES-1:0] e_second_select_next;
  logic               input_group;

  if (GROUPS == 2) begin : g_input_group
    assign input_group = input_addr_q[0];
  end else begin : g_input_fixed
    assign input_group = 1'b0;
  end

  // Reads merge D with E, writes merge E with the incoming vector
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      d_select_next[s]        = ~input_write_q
                              & (3'(s) == {input_group, input_addr_q[2:1]});
      e_select_next[s]        = 3'(s) == {input_group, input_addr_q[1], input_addr_q[10]};
      other_select_next[s]    = 3'(s) == {input_group, input_addr_q[1], ~input_addr_q[10]};
      e_first_select_next[s]  = input_write_q & e_select_next[s];
      e_second_select_next[s] = ~input_write_q & e_select_next[s];
    end
  end

  logic               access_valid_q;
  logic               access_write_q;
  logic [LADDR_W-1:0] access_addr_q;
  logic [SOURCES-1:0] access_d_select_q;
  logic [SOURCES-1:0] access_e_first_select_q;
  logic [SOURCES-1:0] access_e_second_select_q;
  logic [SOURCES-1:0] access_other_select_q;
  logic [VEC_W-1:0]   access_vec_q;
  logic               access_clk;
  logic               access_write_clk;
  logic               input_write_valid;

  assign input_write_valid = input_valid_q & input_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid_q <= 1'b0;
    end else begin
      access_valid_q <= input_valid_q;
    end
  end

  nbms_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (input_valid_q),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  nbms_clock_gate u_gate_access_write (
    .clk         (clk),
    .enable      (input_write_valid),
    .test_enable (scan_en),
    .gated_clk   (access_write_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write_q           <= input_write_q;
    access_d_select_q        <= d_select_next;
    access_e_first_select_q  <= e_first_select_next;
    access_e_second_select_q <= e_second_select_next;
    access_other_select_q    <= other_select_next;
  end

  // Only a write needs its vector and address past this point
  always_ff @(posedge access_write_clk) begin
    access_vec_q  <= input_vec_q;
    access_addr_q <= input_addr_q;
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------

  logic [SOURCES-1:0][VEC_W-1:0] d_source;
  logic [SOURCES-1:0][VEC_W-1:0] e_source;
  logic [VEC_W-1:0]              vec_a;
  logic [VEC_W-1:0]              vec_b;
  logic [VEC_W-1:0]              e_other;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < 4; p++) begin
        d_source[4*g+p] = d_rdata[g][VEC_W*p +: VEC_W];
        e_source[4*g+p] = e_rdata[g][p/2][VEC_W*(p%2) +: VEC_W];
      end
    end
  end

  // One-hot selects from the access register keep the SRAM path short
  always_comb begin
    vec_a   = '0;
    vec_b   = {VEC_W{access_write_q}} & access_vec_q;
    e_other = '0;
    for (int s = 0; s < SOURCES; s++) begin
      vec_a   = vec_a   | ({VEC_W{access_d_select_q[s]}} & d_source[s])
                        | ({VEC_W{access_e_first_select_q[s]}} & e_source[s]);
      vec_b   = vec_b   | ({VEC_W{access_e_second_select_q[s]}} & e_source[s]);
      e_other = e_other | ({VEC_W{access_other_select_q[s]}} & e_source[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Merge stage 1 (edge 4)
  // --------------------------------------------------------------------------

  // Candidate 0 sums to 15 at most and candidate 4 to 15 or 31, so their
  // constant bits are not stored
  localparam int SUMS_W = CANDIDATES * SUM_W - SUM_W;

  function automatic logic [SUMS_W-1:0] pack_sums(
    input logic [CANDIDATES-1:0][SUM_W-1:0] sums
  );
    return {sums[7], sums[6], sums[5], sums[4][SUM_W-1],
            sums[3], sums[2], sums[1], sums[0][SUM_W-2:0]};
  endfunction

  function automatic logic [CANDIDATES-1:0][SUM_W-1:0] unpack_sums(
    input logic [SUMS_W-1:0] packed_sums
  );
    logic [CANDIDATES-1:0][SUM_W-1:0] sums;
    sums[0] = {1'b0, packed_sums[SUM_W-2:0]};
    sums[1] = packed_sums[1*SUM_W-1 +: SUM_W];
    sums[2] = packed_sums[2*SUM_W-1 +: SUM_W];
    sums[3] = packed_sums[3*SUM_W-1 +: SUM_W];
    sums[4] = {packed_sums[4*SUM_W-1], {(SUM_W-1){1'b1}}};
    sums[5] = packed_sums[4*SUM_W +: SUM_W];
    sums[6] = packed_sums[5*SUM_W +: SUM_W];
    sums[7] = packed_sums[6*SUM_W +: SUM_W];
    return sums;
  endfunction

  logic [CANDIDATES-1:0][SUM_W-1:0] sum_next;
  logic [CANDIDATES-1:0][IDX_W-1:0] idx_next;
  logic [27:0]                      idx_order_next;
  logic                             passthrough_next;
  logic [VEC_W-1:0]                 passthrough_vec_next;

  nbms_merge_sum u_merge_sum (
    .vec_a           (vec_a),
    .vec_b           (vec_b),
    .cand_sum        (sum_next),
    .cand_idx        (idx_next),
    .idx_order       (idx_order_next),
    .passthrough     (passthrough_next),
    .passthrough_vec (passthrough_vec_next)
  );

  logic                             stage1_valid_q;
  logic                             stage1_write_q;
  logic [SUMS_W-1:0]                stage1_sum_q;
  logic [CANDIDATES-1:0][IDX_W-1:0] stage1_idx_q;
  logic [27:0]                      stage1_idx_order_q;
  logic                             stage1_passthrough_q;
  logic [VEC_W-1:0]                 stage1_passthrough_vec_q;
  logic [VEC_W-1:0]                 stage1_other_q;
  logic [LADDR_W-1:0]               stage1_addr_q;
  logic                             stage1_clk;
  logic                             stage1_write_clk;
  logic                             access_write_valid;

  assign access_write_valid = access_valid_q & access_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= access_valid_q;
    end
  end

  nbms_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  nbms_clock_gate u_gate_stage1_write (
    .clk         (clk),
    .enable      (access_write_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_write_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_write_q           <= access_write_q;
    stage1_sum_q             <= pack_sums(sum_next);
    stage1_idx_q             <= idx_next;
    stage1_idx_order_q       <= idx_order_next;
    stage1_passthrough_q     <= passthrough_next;
    stage1_passthrough_vec_q <= passthrough_vec_next;
  end

  // The other vector of the E word rides along for the write-back
  always_ff @(posedge stage1_write_clk) begin
    stage1_other_q <= e_other;
    stage1_addr_q  <= access_addr_q;
  end

  // --------------------------------------------------------------------------
  // Merge stage 2 (edge 5)
  // --------------------------------------------------------------------------

  logic [CANDIDATES-1:0][SUM_W-1:0] stage1_sums;
  logic [3:0][CANDIDATES-1:0]       rank_select_next;

  assign stage1_sums = unpack_sums(stage1_sum_q);

  nbms_merge_rank u_merge_rank (
    .cand_sum    (stage1_sums),
    .idx_order   (stage1_idx_order_q),
    .rank_select (rank_select_next)
  );

  logic                             stage2_valid_q;
  logic                             stage2_write_q;
  logic [SUMS_W-1:0]                stage2_sum_q;
  logic [CANDIDATES-1:0][IDX_W-1:0] stage2_idx_q;
  logic [3:0][CANDIDATES-1:0]       stage2_rank_select_q;
  logic                             stage2_passthrough_q;
  logic [VEC_W-1:0]                 stage2_passthrough_vec_q;
  logic [VEC_W-1:0]                 stage2_other_q;
  logic [LADDR_W-1:0]               stage2_addr_q;
  logic                             stage2_clk;
  logic                             stage2_write_clk;
  logic                             stage1_write_valid;

  assign stage1_write_valid = stage1_valid_q & stage1_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  nbms_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  nbms_clock_gate u_gate_stage2_write (
    .clk         (clk),
    .enable      (stage1_write_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_write_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_write_q           <= stage1_write_q;
    stage2_sum_q             <= stage1_sum_q;
    stage2_idx_q             <= stage1_idx_q;
    stage2_rank_select_q     <= rank_select_next;
    stage2_passthrough_q     <= stage1_passthrough_q;
    stage2_passthrough_vec_q <= stage1_passthrough_vec_q;
  end

  always_ff @(posedge stage2_write_clk) begin
    stage2_other_q <= stage1_other_q;
    stage2_addr_q  <= stage1_addr_q;
  end

  // --------------------------------------------------------------------------
  // Merge stage 3 and result register (edge 6)
  // --------------------------------------------------------------------------

  logic [CANDIDATES-1:0][SUM_W-1:0] stage2_sums;
  logic [VEC_W-1:0]                 merged_next;

  assign stage2_sums = unpack_sums(stage2_sum_q);

  nbms_merge_select u_merge_select (
    .cand_sum        (stage2_sums),
    .cand_idx        (stage2_idx_q),
    .rank_select     (stage2_rank_select_q),
    .passthrough     (stage2_passthrough_q),
    .passthrough_vec (stage2_passthrough_vec_q),
    .merged_vec      (merged_next)
  );

  logic               rsp_valid_q;
  logic               writeback_valid_q;
  logic [VEC_W-1:0]   result_q;
  logic [VEC_W-1:0]   writeback_other_q;
  logic [LADDR_W-1:0] writeback_addr_q;
  logic               result_clk;
  logic               writeback_clk;
  logic               stage2_write_valid;

  assign stage2_write_valid = stage2_valid_q & stage2_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q       <= 1'b0;
      writeback_valid_q <= 1'b0;
    end else begin
      rsp_valid_q       <= stage2_valid_q & ~stage2_write_q;
      writeback_valid_q <= stage2_write_valid;
    end
  end

  nbms_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  nbms_clock_gate u_gate_writeback (
    .clk         (clk),
    .enable      (stage2_write_valid),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge result_clk) begin
    result_q <= merged_next;
  end

  always_ff @(posedge writeback_clk) begin
    writeback_other_q <= stage2_other_q;
    writeback_addr_q  <= stage2_addr_q;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign rsp_valid       = rsp_valid_q;
  assign rsp_vec         = result_q;
  assign writeback_valid = writeback_valid_q;
  assign writeback_group = writeback_addr_q[0];
  assign writeback_bank  = writeback_addr_q[1];
  assign writeback_word  = writeback_addr_q[9:2];

  // Rebuild the E word around the merged vector
  assign writeback_data = writeback_addr_q[10] ? {result_q, writeback_other_q}
                                               : {writeback_other_q, result_q};

endmodule
