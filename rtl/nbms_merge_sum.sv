// ----------------------------------------------------------------------------
// nbms_merge_sum.sv
// Merge stage one: index matches and candidate sums
// ----------------------------------------------------------------------------

module nbms_merge_sum
  import nbms_pkg::*;
(
  input  logic [VEC_W-1:0]           vec_a,
  input  logic [VEC_W-1:0]           vec_b,
  output logic [7:0][MAG_W:0]        cand_sum,
  output logic [7:0][IDX_W-1:0]      cand_idx,
  output logic [27:0]                idx_order,
  output logic                       passthrough,
  output logic [VEC_W-1:0]           passthrough_vec
);

  localparam int ENTRIES    = 4;
  localparam int CANDIDATES = 8;
  localparam int SUM_W      = MAG_W + 1;

  // Kept sums reach 30 at most, so a dropped candidate sorts after all of them
  localparam logic [SUM_W-1:0] DROPPED_SUM = '1;

  logic [ENTRIES-1:0][IDX_W-1:0]              idx_a;
  logic [ENTRIES-1:0][IDX_W-1:0]              idx_b;
  logic [ENTRIES-1:0][MAG_W-1:0]              mag_a;
  logic [ENTRIES-1:0][MAG_W-1:0]              mag_b;
  logic [ENTRIES-1:0][ENTRIES-1:0]            match;
  logic [ENTRIES-1:0][ENTRIES-1:0]            lowest_match;
  logic [ENTRIES-1:0]                         no_match;
  logic [ENTRIES-1:0][ENTRIES-1:0][SUM_W-1:0] pair_sum;
  logic [ENTRIES-1:0][SUM_W-1:0]              absent_sum;
  logic [ENTRIES-1:0][SUM_W-1:0]              sum_a;
  logic [ENTRIES-1:0][SUM_W-1:0]              sum_b;
  logic                                       empty_a;
  logic                                       empty_b;

  // Field split
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      idx_a[e] = vec_a[VEC_W-1-IDX_W*e -: IDX_W];
      idx_b[e] = vec_b[VEC_W-1-IDX_W*e -: IDX_W];
    end
    mag_a[0] = '0;
    mag_b[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      mag_a[e] = vec_a[MAG_W*(ENTRIES-e)-1 -: MAG_W];
      mag_b[e] = vec_b[MAG_W*(ENTRIES-e)-1 -: MAG_W];
    end
  end

  // Index matches, lowest second-operand entry first
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        match[i][j] = idx_a[i] == idx_b[j];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      no_match[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        lowest_match[i][j] = match[i][j] & no_match[i];
        no_match[i]        = no_match[i] & ~match[i][j];
      end
    end
  end

  // Every pairing is summed beside the compares
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      absent_sum[i] = {1'b0, mag_a[i]} + SUM_W'(ABSENT_MAG);
      for (int j = 0; j < ENTRIES; j++) begin
        pair_sum[i][j] = {1'b0, mag_a[i]} + {1'b0, mag_b[j]};
      end
    end
  end

  // Candidates from the first operand
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sum_a[i] = {SUM_W{no_match[i]}} & absent_sum[i];
      for (int j = 0; j < ENTRIES; j++) begin
        sum_a[i] = sum_a[i] | ({SUM_W{lowest_match[i][j]}} & pair_sum[i][j]);
      end
    end
  end

  // Candidates from the second operand
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      sum_b[j] = SUM_W'(ABSENT_MAG) + {1'b0, mag_b[j]};
      for (int i = 0; i < ENTRIES; i++) begin
        if (match[i][j]) begin
          sum_b[j] = DROPPED_SUM;
        end
      end
    end
  end

  // Positions 0 to 3 from the first operand, 4 to 7 from the second
  assign cand_sum = {sum_b, sum_a};
  assign cand_idx = {idx_b, idx_a};

  // Index order of each pair, in the order (0,1), (0,2) .. (6,7)
  always_comb begin
    int pair;
    pair = 0;
    for (int p = 0; p < CANDIDATES; p++) begin
      for (int c = p + 1; c < CANDIDATES; c++) begin
        idx_order[pair] = cand_idx[p] <= cand_idx[c];
        pair++;
      end
    end
  end

  // Empty operand. The vector is only used when one operand is empty, so an
  // OR passes the other one without a wide select.
  assign empty_a         = vec_a == EMPTY_VEC;
  assign empty_b         = vec_b == EMPTY_VEC;
  assign passthrough     = empty_a | empty_b;
  assign passthrough_vec = vec_a | vec_b;

endmodule
