// ----------------------------------------------------------------------------
// nbms_seq.sv
// Sweep sequencer and core side of the command crossing
// ----------------------------------------------------------------------------

module nbms_seq
  import nbms_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,

  // Command crossing, held by the fabric while the request is high
  input  logic               cmd_req,
  input  logic [2:0]         cmd_code,
  input  logic [LEN_W-1:0]   cmd_length,
  output logic               cmd_ack,

  // Status towards the fabric
  output logic [2:0]         status_phase,
  output logic               status_err_coef,
  output logic               status_err_addr,
  output logic               status_err_cmd,
  output logic               status_cmd_dropped,
  output logic               status_done_toggle,
  output logic               status_coef_toggle,
  output logic               status_addr_toggle,

  // Slices
  output logic               ctl_clear_valid,
  output logic [7:0]         ctl_clear_word,

  // Converter
  output logic               conv_start,
  output logic [LEN_W-1:0]   conv_length,
  input  logic               conv_done,

  // Crossbar
  output logic               ctl_decode,
  output logic [LEN_W-1:0]   ctl_length,
  input  logic               sts_idle,
  input  logic               sts_err_coef,
  input  logic               sts_err_addr
);

  localparam logic [2:0] CMD_CLEAR        = 3'd1;
  localparam logic [2:0] CMD_DETECT       = 3'd2;
  localparam logic [2:0] CMD_DECODE       = 3'd3;
  localparam logic [2:0] CMD_STOP         = 3'd4;
  localparam logic [2:0] CMD_CLEAR_ERRORS = 3'd5;

  localparam int PHASE_CLEAR  = 0;
  localparam int PHASE_DETECT = 1;
  localparam int PHASE_DECODE = 2;

  // Cycles between the end of a phase's traffic and the return to idle. For
  // STOP it also covers the crossbar's last handshake and its idle flag,
  // which can lag that handshake by two edges.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  logic             req_sync;
  logic [2:0]       code_sync;
  logic [LEN_W-1:0] length_sync;
  logic             req_seen_q;
  logic             ack_q;
  logic             drop_armed_q;
  logic             act;
  logic             drop;
  logic             execute;

  nbms_sync #(
    .WIDTH (1 + 3 + LEN_W)
  ) u_cmd_sync (
    .clk      (core_clk),
    .async_in ({cmd_req, cmd_code, cmd_length}),
    .sync_out ({req_sync, code_sync, length_sync})
  );

  // Code and length are sampled one cycle after the request is seen, so
  // their synchronisers have settled even if they resolved an edge late
  assign act     = req_sync & req_seen_q & ~ack_q;
  assign drop    = act & drop_armed_q;
  assign execute = act & ~drop_armed_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_seen_q <= 1'b0;
      ack_q      <= 1'b0;
    end else begin
      req_seen_q <= req_sync;
      if (act)
        ack_q <= 1'b1;
      else if (~req_sync)
        ack_q <= 1'b0;
    end
  end

  // A request still high when the reset ends was written before it, so it is
  // acknowledged without acting
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      drop_armed_q <= 1'b1;
    else if (act | ~req_sync)
      drop_armed_q <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic [2:0] phase_q;
  logic       idle;
  logic       run_clear;
  logic       run_detect;
  logic       run_decode;
  logic       run_stop;
  logic       run_clear_errors;
  logic       refused;

  assign idle             = phase_q == 3'b000;
  assign run_clear        = execute & (code_sync == CMD_CLEAR)  & idle;
  assign run_detect       = execute & (code_sync == CMD_DETECT) & idle;
  assign run_decode       = execute & (code_sync == CMD_DECODE) & idle;
  assign run_stop         = execute & (code_sync == CMD_STOP)   & phase_q[PHASE_DECODE];
  assign run_clear_errors = execute & (code_sync == CMD_CLEAR_ERRORS);
  assign refused          = execute & ~(run_clear | run_detect | run_decode | run_stop | run_clear_errors);

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  logic             clear_valid_q;
  logic [7:0]       clear_word_q;
  logic             start_q;
  logic [LEN_W-1:0] length_q;
  logic             decode_q;
  logic             draining_q;
  logic [3:0]       drain_count_q;
  logic             idle_q;
  logic             clear_last;
  logic             done_toggle_q;

  assign clear_last = clear_valid_q & (clear_word_q == 8'hff);

  always_ff @(posedge core_clk) begin
    if (!rst_n)
      idle_q <= 1'b0;
    else
      idle_q <= sts_idle;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_q       <= '0;
      clear_valid_q <= 1'b0;
      clear_word_q  <= '0;
      start_q       <= 1'b0;
      length_q      <= '0;
      decode_q      <= 1'b0;
      draining_q    <= 1'b0;
      drain_count_q <= '0;
      done_toggle_q <= 1'b0;
    end else begin
      start_q <= run_detect;

      // Phase entry
      if (run_clear) begin
        phase_q[PHASE_CLEAR] <= 1'b1;
        clear_valid_q        <= 1'b1;
        clear_word_q         <= '0;
      end
      if (run_detect) begin
        phase_q[PHASE_DETECT] <= 1'b1;
        length_q              <= length_sync;
      end
      if (run_decode) begin
        phase_q[PHASE_DECODE] <= 1'b1;
        length_q              <= length_sync;
        decode_q              <= 1'b1;
      end

      // Clear sweep
      if (clear_valid_q)
        clear_word_q <= clear_word_q + 1'b1;
      if (clear_last)
        clear_valid_q <= 1'b0;

      // Traffic ends, drain follows
      if (clear_last | conv_done | run_stop) begin
        draining_q    <= 1'b1;
        drain_count_q <= DRAIN_CYCLES;
      end else if (draining_q) begin
        if (drain_count_q != '0)
          drain_count_q <= drain_count_q - 1'b1;
        else if (~phase_q[PHASE_DECODE] | idle_q) begin
          draining_q    <= 1'b0;
          phase_q       <= '0;
          done_toggle_q <= ~done_toggle_q;
        end
      end
      if (run_stop)
        decode_q <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Sticky errors
  // --------------------------------------------------------------------------

  // A new error wins over CLEAR_ERRORS in the same cycle
  logic err_coef_pulse_q;
  logic err_addr_pulse_q;
  logic err_coef_q;
  logic err_addr_q;
  logic err_cmd_q;
  logic cmd_dropped_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      err_coef_pulse_q <= 1'b0;
      err_addr_pulse_q <= 1'b0;
      err_coef_q       <= 1'b0;
      err_addr_q       <= 1'b0;
      err_cmd_q        <= 1'b0;
      cmd_dropped_q    <= 1'b0;
    end else begin
      err_coef_pulse_q <= sts_err_coef;
      err_addr_pulse_q <= sts_err_addr;
      err_coef_q       <= (err_coef_q & ~run_clear_errors) | err_coef_pulse_q;
      err_addr_q       <= (err_addr_q & ~run_clear_errors) | err_addr_pulse_q;
      err_cmd_q        <= (err_cmd_q & ~run_clear_errors) | refused;
      cmd_dropped_q    <= (cmd_dropped_q & ~run_clear_errors) | drop;
    end
  end

  // --------------------------------------------------------------------------
  // Event toggles
  // --------------------------------------------------------------------------

  // The idle phase after a phase end, and ERR_COEF or ERR_ADDR at 0 between
  // CLEAR_ERRORS and a request that sets it again, can be shorter than a
  // fabric_clk cycle, so the phase end (above) and every setting of these two
  // bits also flip a toggle of their own. A bit already set is not set again,
  // except in the cycle in which CLEAR_ERRORS clears it. ERR_CMD and
  // CMD_DROPPED need none: each stays 0 for at least a command handshake or
  // a core reset before it is set.
  logic coef_toggle_q;
  logic addr_toggle_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      coef_toggle_q <= 1'b0;
      addr_toggle_q <= 1'b0;
    end else begin
      coef_toggle_q <= coef_toggle_q ^ (err_coef_pulse_q & (~err_coef_q | run_clear_errors));
      addr_toggle_q <= addr_toggle_q ^ (err_addr_pulse_q & (~err_addr_q | run_clear_errors));
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign cmd_ack            = ack_q;
  assign status_phase       = phase_q;
  assign status_err_coef    = err_coef_q;
  assign status_err_addr    = err_addr_q;
  assign status_err_cmd     = err_cmd_q;
  assign status_cmd_dropped = cmd_dropped_q;
  assign status_done_toggle = done_toggle_q;
  assign status_coef_toggle = coef_toggle_q;
  assign status_addr_toggle = addr_toggle_q;
  assign ctl_clear_valid    = clear_valid_q;
  assign ctl_clear_word     = clear_word_q;
  assign conv_start         = start_q;
  assign conv_length        = length_q;
  assign ctl_decode         = decode_q;
  assign ctl_length         = length_q;

endmodule
