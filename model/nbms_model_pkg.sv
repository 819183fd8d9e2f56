// ----------------------------------------------------------------------------
// nbms_model_pkg.sv
// Reference model of vectors, field and converter
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package nbms_model_pkg;

  import nbms_pkg::*;

  // ==========================================================================
  // Vector fields
  // ==========================================================================

  function automatic logic [4:0] vec_index(input logic [31:0] vec, input int entry);
    return vec[31 - 5 * entry -: 5];
  endfunction

  // Entry 0 holds the most likely symbol and carries magnitude 0
  function automatic int vec_magnitude(input logic [31:0] vec, input int entry);
    if (entry == 0)
      return 0;
    return int'(vec[11 - 4 * (entry - 1) -: 4]);
  endfunction

  function automatic logic [31:0] vec_pack(input logic [4:0] index [4], input int magnitude [4]);
    logic [31:0] vec;
    vec[31:27] = index[0];
    vec[26:22] = index[1];
    vec[21:17] = index[2];
    vec[16:12] = index[3];
    vec[11:8]  = 4'(magnitude[1]);
    vec[7:4]   = 4'(magnitude[2]);
    vec[3:0]   = 4'(magnitude[3]);
    return vec;
  endfunction

  // ==========================================================================
  // GF(32), polynomial form
  // ==========================================================================

  function automatic logic [4:0] gf_mul(input logic [4:0] a, input logic [4:0] b);
    logic [9:0] product;
    product = '0;
    for (int i = 0; i < 5; i++)
      if (b[i])
        product ^= 10'(a) << i;
    for (int i = 9; i >= 5; i--)
      if (product[i])
        product ^= 10'(GF_POLY) << (i - 5);
    return product[4:0];
  endfunction

  function automatic logic [4:0] gf_inv(input logic [4:0] c);
    for (int x = 1; x < 32; x++)
      if (gf_mul(c, 5'(x)) == 5'd1)
        return 5'(x);
    return 5'd0;
  endfunction

  // Every index field times the coefficient, magnitudes kept
  function automatic logic [31:0] vec_scale(input logic [31:0] vec, input logic [4:0] coef);
    logic [31:0] scaled;
    scaled = vec;
    for (int entry = 0; entry < 4; entry++)
      scaled[31 - 5 * entry -: 5] = gf_mul(vec_index(vec, entry), coef);
    return scaled;
  endfunction

  // ==========================================================================
  // Merge, first operand a
  // ==========================================================================

  function automatic logic [31:0] merge(input logic [31:0] a, input logic [31:0] b);
    logic [4:0]  cand_index [8];
    int          cand_sum   [8];
    bit          cand_keep  [8];
    bit          taken      [8];
    logic [4:0]  out_index  [4];
    int          out_sum    [4];
    int          out_magnitude [4];
    bit          found;

    if (a == 32'd0)
      return b;
    if (b == 32'd0)
      return a;

    // Candidates of a, summed with the lowest matching entry of b
    for (int i = 0; i < 4; i++) begin
      found = 1'b0;
      cand_index[i] = vec_index(a, i);
      cand_sum[i]   = vec_magnitude(a, i) + ABSENT_MAG;
      cand_keep[i]  = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (!found && vec_index(b, j) == vec_index(a, i)) begin
          found = 1'b1;
          cand_sum[i] = vec_magnitude(a, i) + vec_magnitude(b, j);
        end
      end
    end

    // Candidates of b that a does not hold
    for (int j = 0; j < 4; j++) begin
      cand_index[4 + j] = vec_index(b, j);
      cand_sum[4 + j]   = ABSENT_MAG + vec_magnitude(b, j);
      cand_keep[4 + j]  = 1'b1;
      for (int i = 0; i < 4; i++)
        if (vec_index(a, i) == vec_index(b, j))
          cand_keep[4 + j] = 1'b0;
    end

    // Four smallest by (sum, index, position)
    for (int position = 0; position < 8; position++)
      taken[position] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      int best;
      best = -1;
      for (int position = 0; position < 8; position++) begin
        if (cand_keep[position] && !taken[position]) begin
          if (best < 0)
            best = position;
          else if (cand_sum[position] < cand_sum[best])
            best = position;
          else if (cand_sum[position] == cand_sum[best] && cand_index[position] < cand_index[best])
            best = position;
        end
      end
      taken[best]  = 1'b1;
      out_index[k] = cand_index[best];
      out_sum[k]   = cand_sum[best];
    end

    // Renormalise and saturate
    out_magnitude[0] = 0;
    for (int k = 1; k < 4; k++)
      out_magnitude[k] = (out_sum[k] - out_sum[0] > 15) ? 15 : out_sum[k] - out_sum[0];
    return vec_pack(out_index, out_magnitude);
  endfunction

  // ==========================================================================
  // Detector conversion, five LLRs of one symbol
  // ==========================================================================

  function automatic int llr_reliability(input logic [5:0] llr);
    int value;
    int magnitude;
    value     = int'($signed(llr));
    magnitude = (value < 0) ? -value : value;
    magnitude = magnitude >> 1;
    return (magnitude > 15) ? 15 : magnitude;
  endfunction

  function automatic logic [31:0] bits_to_vec(input logic [29:0] llrs);
    int          reliability [5];
    int          order       [5];
    logic [4:0]  hard;
    logic [4:0]  index     [4];
    int          magnitude [4];
    int          ra, rb, rc;
    int          a, b, c;

    for (int k = 0; k < 5; k++) begin
      reliability[k] = llr_reliability(llrs[6 * k +: 6]);
      hard[k]        = llrs[6 * k + 5];
      order[k]       = k;
    end

    // Stable sort of bit positions by reliability
    for (int i = 1; i < 5; i++)
      for (int j = i; j > 0; j--)
        if (reliability[order[j]] < reliability[order[j - 1]]) begin
          int swap;
          swap         = order[j];
          order[j]     = order[j - 1];
          order[j - 1] = swap;
        end

    a  = order[0];
    b  = order[1];
    c  = order[2];
    ra = reliability[a];
    rb = reliability[b];
    rc = reliability[c];

    index[0] = hard;
    index[1] = hard ^ (5'd1 << a);
    index[2] = hard ^ (5'd1 << b);
    index[3] = (rc <= ra + rb) ? hard ^ (5'd1 << c) : hard ^ (5'd1 << a) ^ (5'd1 << b);

    magnitude[0] = 0;
    magnitude[1] = ra;
    magnitude[2] = rb;
    magnitude[3] = (rc < ra + rb) ? rc : ra + rb;
    if (magnitude[3] > 15)
      magnitude[3] = 15;
    return vec_pack(index, magnitude);
  endfunction

  function automatic logic [29:0] vec_to_llrs(input logic [31:0] vec);
    logic [29:0] llrs;
    logic [4:0]  index;
    int          min_one;
    int          min_zero;
    int          value;

    llrs = '0;
    if (vec == 32'd0)
      return llrs;
    for (int j = 0; j < 5; j++) begin
      min_one  = 15;
      min_zero = 15;
      for (int entry = 0; entry < 4; entry++) begin
        index = vec_index(vec, entry);
        if (index[j]) begin
          if (vec_magnitude(vec, entry) < min_one)
            min_one = vec_magnitude(vec, entry);
        end else begin
          if (vec_magnitude(vec, entry) < min_zero)
            min_zero = vec_magnitude(vec, entry);
        end
      end
      value = 2 * (min_one - min_zero);
      llrs[6 * j +: 6] = 6'(value);
    end
    return llrs;
  endfunction

endpackage
