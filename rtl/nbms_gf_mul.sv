// ----------------------------------------------------------------------------
// nbms_gf_mul.sv
// GF(32) multiplier, polynomial basis
// ----------------------------------------------------------------------------

module nbms_gf_mul
  import nbms_pkg::*;
(
  input  logic [IDX_W-1:0] operand,
  input  logic [IDX_W-1:0] coef,
  output logic [IDX_W-1:0] product
);

  logic [2*IDX_W-2:0] full;

  always_comb begin
    full = '0;

    // Partial products
    for (int i = 0; i < IDX_W; i++) begin
      if (coef[i]) begin
        full = full ^ ((2*IDX_W-1)'(operand) << i);
      end
    end

    // Reduction by x^5 + x^2 + 1
    for (int j = 2*IDX_W-2; j >= IDX_W; j--) begin
      if (full[j]) begin
        full = full ^ ((2*IDX_W-1)'(GF_POLY) << (j - IDX_W));
      end
    end
  end

  assign product = full[IDX_W-1:0];

endmodule
