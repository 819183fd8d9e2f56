// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_plan::*;

  localparam real PERIOD = 10.0;

  // ==========================================================================
  // Plan
  // ==========================================================================

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + PATTERN + 8;

  // Alternating bits, a walking one among zeros, a walking zero among ones,
  // then alternation again. Each chain has its own positions, since 5 and 11
  // are odd and every chain index maps to a different place in the window.
  function automatic bit stream_bit(int chain, int position);
    int one_at;
    int zero_at;
    one_at  = (5 * chain + 3) % WINDOW;
    zero_at = (11 * chain + 7) % WINDOW;
    if (position < ALTERNATING)
      return position[0];
    if (position < ALTERNATING + WINDOW)
      return (position - ALTERNATING) == one_at;
    if (position < PATTERN)
      return (position - ALTERNATING - WINDOW) != zero_at;
    return position[0];
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut u_dut (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic samples [CHAINS][];

  function automatic int mismatches(int chain, int delay, bit inverted, output int unknown);
    int wrong = 0;
    unknown = 0;
    for (int cycle = delay; cycle < CYCLES; cycle++) begin
      if ($isunknown(samples[chain][cycle]))
        unknown++;
      else if (samples[chain][cycle] !== (stream_bit(chain, cycle - delay) ^ inverted))
        wrong++;
    end
    return wrong;
  endfunction

  // The first shift of the pattern, either way up, that the chain matches
  function automatic int measured_length(int chain);
    int unknown;
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (mismatches(chain, delay, inverted[0], unknown) == 0 && unknown == 0)
          return delay;
    return -1;
  endfunction

  initial begin
    int failed;
    int wrong;
    int unknown;

    for (int chain = 0; chain < CHAINS; chain++)
      samples[chain] = new[CYCLES];

    // Samples are taken with the clock low, after the flops have settled,
    // and each scan input is set for the next rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(PERIOD / 4);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
    end

    // Chain k shows the bit that it took n edges ago after n = LENGTH[k]
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, LENGTH[chain], INVERTED[chain], unknown);
      $display("CHAIN %0d length %0d errors %0d unknown %0d measured %0d", chain, LENGTH[chain], wrong, unknown,
               (wrong == 0 && unknown == 0) ? LENGTH[chain] : measured_length(chain));
      if (wrong != 0 || unknown != 0)
        failed++;
    end
    $display("SHIFT DONE");
    if (failed != 0)
      $error("%0d of %0d chains do not shift the pattern", failed, CHAINS);
    $finish;
  end

endmodule
