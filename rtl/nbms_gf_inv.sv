// ----------------------------------------------------------------------------
// nbms_gf_inv.sv
// GF(32) multiplicative inverse table
// ----------------------------------------------------------------------------

module nbms_gf_inv
  import nbms_pkg::*;
(
  input  logic [IDX_W-1:0] value,
  output logic [IDX_W-1:0] inverse
);

  // Zero has no inverse and maps to zero
  always_comb begin
    case (value)
      5'd0  : inverse = 5'd0;
      5'd1  : inverse = 5'd1;
      5'd2  : inverse = 5'd18;
      5'd3  : inverse = 5'd28;
      5'd4  : inverse = 5'd9;
      5'd5  : inverse = 5'd23;
      5'd6  : inverse = 5'd14;
      5'd7  : inverse = 5'd12;
      5'd8  : inverse = 5'd22;
      5'd9  : inverse = 5'd4;
      5'd10 : inverse = 5'd25;
      5'd11 : inverse = 5'd16;
      5'd12 : inverse = 5'd7;
      5'd13 : inverse = 5'd15;
      5'd14 : inverse = 5'd6;
      5'd15 : inverse = 5'd13;
      5'd16 : inverse = 5'd11;
      5'd17 : inverse = 5'd24;
      5'd18 : inverse = 5'd2;
      5'd19 : inverse = 5'd29;
      5'd20 : inverse = 5'd30;
      5'd21 : inverse = 5'd26;
      5'd22 : inverse = 5'd8;
      5'd23 : inverse = 5'd5;
      5'd24 : inverse = 5'd17;
      5'd25 : inverse = 5'd10;
      5'd26 : inverse = 5'd21;
      5'd27 : inverse = 5'd31;
      5'd28 : inverse = 5'd3;
      5'd29 : inverse = 5'd19;
      5'd30 : inverse = 5'd20;
      5'd31 : inverse = 5'd27;
    endcase
  end

endmodule
