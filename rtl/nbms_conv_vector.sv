// ----------------------------------------------------------------------------
// nbms_conv_vector.sv
// Bit LLRs to a sorted symbol vector
// ----------------------------------------------------------------------------

module nbms_conv_vector
  import nbms_pkg::*;
(
  input  logic               stage1_clk,
  input  logic               stage2_clk,
  input  logic [LLR_W*5-1:0] llr,
  output logic [VEC_W-1:0]   vec
);

  // --------------------------------------------------------------------------
  // Stage 1: reliability and hard decision per bit
  // --------------------------------------------------------------------------

  logic [4:0][MAG_W-1:0] rel_d;
  logic [4:0][MAG_W-1:0] rel_q;
  logic [4:0]            hard_d;
  logic [4:0]            hard_q;
  logic [4:0][LLR_W-1:0] value;
  logic [4:0][LLR_W-1:0] size;

  // An unsigned 6-bit size holds |-32| = 32
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      value[k]  = llr[LLR_W*k +: LLR_W];
      hard_d[k] = value[k][LLR_W-1];
      size[k]   = value[k][LLR_W-1] ? (~value[k] + 1'b1) : value[k];

      if (size[k] >= 6'd30)
        rel_d[k] = 4'd15;
      else
        rel_d[k] = size[k][4:1];
    end
  end

  always_ff @(posedge stage1_clk) begin
    rel_q  <= rel_d;
    hard_q <= hard_d;
  end

  // --------------------------------------------------------------------------
  // Stage 2: three least reliable bits, ties to the lower bit
  // --------------------------------------------------------------------------

  logic [4:0][4:0]       ahead;
  logic [4:0][2:0]       rank;
  logic [4:0]            first_d;
  logic [4:0]            second_d;
  logic [4:0]            third_d;
  logic [MAG_W-1:0]      rel_a_d;
  logic [MAG_W-1:0]      rel_b_d;
  logic [MAG_W-1:0]      rel_c_d;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (j == i)
          ahead[i][j] = 1'b0;
        else if (j < i)
          ahead[i][j] = rel_q[j] <= rel_q[i];
        else
          ahead[i][j] = rel_q[j] < rel_q[i];
      end
    end

    for (int i = 0; i < 5; i++) begin
      rank[i] = 3'd0;
      for (int j = 0; j < 5; j++)
        rank[i] = rank[i] + {2'b00, ahead[i][j]};
      first_d[i]  = rank[i] == 3'd0;
      second_d[i] = rank[i] == 3'd1;
      third_d[i]  = rank[i] == 3'd2;
    end

    rel_a_d = '0;
    rel_b_d = '0;
    rel_c_d = '0;
    for (int i = 0; i < 5; i++) begin
      rel_a_d = rel_a_d | (rel_q[i] & {MAG_W{first_d[i]}});
      rel_b_d = rel_b_d | (rel_q[i] & {MAG_W{second_d[i]}});
      rel_c_d = rel_c_d | (rel_q[i] & {MAG_W{third_d[i]}});
    end
  end

  logic [4:0]       first_q;
  logic [4:0]       second_q;
  logic [4:0]       third_q;
  logic [MAG_W-1:0] rel_a_q;
  logic [MAG_W-1:0] rel_b_q;
  logic [MAG_W-1:0] rel_c_q;
  logic [4:0]       hard_2_q;

  always_ff @(posedge stage2_clk) begin
    first_q  <= first_d;
    second_q <= second_d;
    third_q  <= third_d;
    rel_a_q  <= rel_a_d;
    rel_b_q  <= rel_b_d;
    rel_c_q  <= rel_c_d;
    hard_2_q <= hard_q;
  end

  // --------------------------------------------------------------------------
  // Stage 3: vector fields, registered by the caller
  // --------------------------------------------------------------------------

  logic [MAG_W:0]   pair_sum;
  logic             take_third;
  logic [IDX_W-1:0] idx3;
  logic [MAG_W-1:0] mag3;

  assign pair_sum   = {1'b0, rel_a_q} + {1'b0, rel_b_q};
  assign take_third = {1'b0, rel_c_q} <= pair_sum;

  // The pair sum is below the third reliability here, so it needs no saturation
  assign idx3 = take_third ? (hard_2_q ^ third_q) : (hard_2_q ^ first_q ^ second_q);
  assign mag3 = take_third ? rel_c_q : pair_sum[MAG_W-1:0];

  assign vec = {hard_2_q,
                hard_2_q ^ first_q,
                hard_2_q ^ second_q,
                idx3,
                rel_a_q,
                rel_b_q,
                mag3};

endmodule
