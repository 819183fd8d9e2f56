// ----------------------------------------------------------------------------
// nbms_merge_rank.sv
// Merge stage two: pairwise key compares and ranks
// ----------------------------------------------------------------------------

module nbms_merge_rank
  import nbms_pkg::*;
(
  input  logic [7:0][MAG_W:0]        cand_sum,
  input  logic [27:0]                idx_order,
  output logic [3:0][7:0]            rank_select
);

  localparam int CANDIDATES = 8;

  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0][2:0]            rank;

  // Key order by sum, then index, with equal keys to the lower position
  always_comb begin
    int pair;
    pair  = 0;
    ahead = '0;
    for (int p = 0; p < CANDIDATES; p++) begin
      for (int c = p + 1; c < CANDIDATES; c++) begin
        ahead[p][c] = (cand_sum[p] < cand_sum[c])
                    | ((cand_sum[p] == cand_sum[c]) & idx_order[pair]);
        ahead[c][p] = ~ahead[p][c];
        pair++;
      end
    end
  end

  // Rank is the count of candidates ahead
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      rank[c] = 3'(ahead[0][c]) + 3'(ahead[1][c]) + 3'(ahead[2][c]) + 3'(ahead[3][c])
              + 3'(ahead[4][c]) + 3'(ahead[5][c]) + 3'(ahead[6][c]) + 3'(ahead[7][c]);
    end
  end

  // Dropped candidates sort last, so the first four ranks are kept ones
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        rank_select[k][c] = rank[c] == 3'(k);
      end
    end
  end

endmodule
