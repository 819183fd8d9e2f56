// ----------------------------------------------------------------------------
// nbms_merge_select.sv
// Merge stage three: select, renormalise and pack
// ----------------------------------------------------------------------------

module nbms_merge_select
  import nbms_pkg::*;
(
  input  logic [7:0][MAG_W:0]        cand_sum,
  input  logic [7:0][IDX_W-1:0]      cand_idx,
  input  logic [3:0][7:0]            rank_select,
  input  logic                       passthrough,
  input  logic [VEC_W-1:0]           passthrough_vec,
  output logic [VEC_W-1:0]           merged_vec
);

  localparam int CANDIDATES = 8;
  localparam int ENTRIES    = 4;

  logic [ENTRIES-1:0][MAG_W:0]   best_sum;
  logic [ENTRIES-1:0][IDX_W-1:0] best_idx;
  logic [ENTRIES-1:1][MAG_W:0]   distance;
  logic [ENTRIES-1:1][MAG_W-1:0] best_mag;

  // One-hot select by rank
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      best_sum[k] = '0;
      best_idx[k] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        best_sum[k] = best_sum[k] | ({(MAG_W+1){rank_select[k][c]}} & cand_sum[c]);
        best_idx[k] = best_idx[k] | ({IDX_W{rank_select[k][c]}} & cand_idx[c]);
      end
    end
  end

  // Relative magnitudes, saturated at 15
  always_comb begin
    for (int k = 1; k < ENTRIES; k++) begin
      distance[k] = best_sum[k] - best_sum[0];
      best_mag[k] = distance[k][MAG_W] ? {MAG_W{1'b1}} : distance[k][MAG_W-1:0];
    end
  end

  // Pack, or pass the non-empty operand
  always_comb begin
    if (passthrough) begin
      merged_vec = passthrough_vec;
    end else begin
      merged_vec = {best_idx[0], best_idx[1], best_idx[2], best_idx[3],
                    best_mag[1], best_mag[2], best_mag[3]};
    end
  end

endmodule
