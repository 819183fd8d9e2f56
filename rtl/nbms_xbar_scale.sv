// ----------------------------------------------------------------------------
// nbms_xbar_scale.sv
// Multiplies the four indices of a vector by a coefficient
// ----------------------------------------------------------------------------

module nbms_xbar_scale
  import nbms_pkg::*;
(
  input  logic [VEC_W-1:0]  vec_in,
  input  logic [COEF_W-1:0] coef,
  output logic [VEC_W-1:0]  vec_out
);

  localparam int ENTRIES = 4;
  localparam int MAG_BITS = VEC_W - ENTRIES * IDX_W;

  // Index fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_index
    nbms_gf_mul u_mul (
      .operand (vec_in[VEC_W-1-IDX_W*i -: IDX_W]),
      .coef    (coef),
      .product (vec_out[VEC_W-1-IDX_W*i -: IDX_W])
    );
  end

  // Magnitudes pass unchanged
  assign vec_out[MAG_BITS-1:0] = vec_in[MAG_BITS-1:0];

endmodule
