// ----------------------------------------------------------------------------
// nbms_conv_margin.sv
// Symbol vector marginalised to bit LLRs
// ----------------------------------------------------------------------------

module nbms_conv_margin
  import nbms_pkg::*;
(
  input  logic [VEC_W-1:0]      vec,
  output logic [4:0]            sign,
  output logic [4:0][MAG_W-1:0] size
);

  logic [3:0][IDX_W-1:0] idx;
  logic [3:1][MAG_W-1:0] mag;
  logic                  empty;

  assign idx[0] = vec[31:27];
  assign idx[1] = vec[26:22];
  assign idx[2] = vec[21:17];
  assign idx[3] = vec[16:12];
  assign mag[1] = vec[11:8];
  assign mag[2] = vec[7:4];
  assign mag[3] = vec[3:0];
  assign empty  = vec == EMPTY_VEC;

  // Entry 0 has magnitude 0, so the side of bit j that entry 0 takes has
  // minimum 0. The LLR is then twice the other side's minimum, negative when
  // entry 0 has the bit set. The caller forms the two's complement.
  logic [4:0][3:1][MAG_W-1:0] other;
  logic [4:0]                 first_least;
  logic [4:0]                 second_least;
  logic [4:0]                 less_12;
  logic [4:0]                 less_13;
  logic [4:0]                 less_23;

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      for (int i = 1; i < 4; i++)
        other[j][i] = mag[i] | {MAG_W{idx[i][j] == idx[0][j]}};

      less_12[j] = other[j][1] < other[j][2];
      less_13[j] = other[j][1] < other[j][3];
      less_23[j] = other[j][2] < other[j][3];

      first_least[j]  = less_12[j] & less_13[j];
      second_least[j] = ~less_12[j] & less_23[j];

      if (empty)
        size[j] = '0;
      else if (first_least[j])
        size[j] = other[j][1];
      else if (second_least[j])
        size[j] = other[j][2];
      else
        size[j] = other[j][3];

      sign[j] = idx[0][j] & ~empty;
    end
  end

endmodule
