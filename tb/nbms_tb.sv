// ----------------------------------------------------------------------------
// nbms_tb.sv
// Self-checking top-level testbench of the message store
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nbms_tb;

  import nbms_pkg::*;
  import nbms_model_pkg::*;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_LENGTH     = 12'h008;
  localparam logic [11:0] REG_COMMAND    = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;

  localparam int CMD_CLEAR        = 1;
  localparam int CMD_DETECT       = 2;
  localparam int CMD_DECODE       = 3;
  localparam int CMD_STOP         = 4;
  localparam int CMD_CLEAR_ERRORS = 5;

  localparam logic [31:0] ST_CLEAR       = 32'h001;
  localparam logic [31:0] ST_DETECT      = 32'h002;
  localparam logic [31:0] ST_DECODE      = 32'h004;
  localparam logic [31:0] ST_PHASES      = 32'h007;
  localparam logic [31:0] ST_PENDING     = 32'h010;
  localparam logic [31:0] ST_CORE_RESET  = 32'h020;
  localparam logic [31:0] ST_ERR_COEF    = 32'h100;
  localparam logic [31:0] ST_ERR_ADDR    = 32'h200;
  localparam logic [31:0] ST_ERR_CMD     = 32'h400;
  localparam logic [31:0] ST_CMD_DROPPED = 32'h800;

  localparam logic [31:0] ID_VALUE     = 32'h4E42_4D53;
  localparam logic [31:0] CONFIG_VALUE = (32'(MAX_LEN) << 8) | (32'(SLICES) << 4) | 32'(LANES);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Bench figures. With one lane a slice, ports p and p + 4 share a lane,
  // so the sweeps take twice as long and their reads queue, and only the
  // sweep time has a bound.
  localparam int SWEEP_MESSAGES = 24576;
  localparam int SWEEP_ROUNDS   = SWEEP_MESSAGES / PORTS;
  localparam int BOUND_EDGE     = 6144 / LANES;
  localparam int BOUND_LATENCY  = 12;
  localparam int BOUND_VISIBLE  = 9;
  localparam int BOUND_DETECTOR = 4096;
  localparam int DESIGN_LATENCY = 9;
  localparam int DESIGN_VISIBLE = 6;

  // STATUS reads while a short pass is held
  localparam int HOLD_READS = 40;

  // An idle cycle in a sweep costs its own cycle and at most two bank waits
  localparam int IDLE_COST = 5;

  // Writes this close to a core reset may or may not have reached the SRAM
  localparam int RESET_WRITE_WINDOW  = 64;
  localparam int RESET_DETECT_WINDOW = 64;

  // CLEAR returns to IDLE this many core cycles after the edge at which it acts
  localparam int CLEAR_CYCLES = 265;

  // ==========================================================================
  // Clocks, resets and pins
  // ==========================================================================

  real period_ns;

  // Edges lie at whole picoseconds computed from their edge counts, so that
  // every simulator places them alike and no rounding error builds up
  localparam longint FABRIC_FIRST_PS = 1357;
  localparam longint FABRIC_HALF_PS  = 2000;

  longint period_fs      = 0;
  longint fabric_rise_ps = FABRIC_FIRST_PS;

  logic core_clk    = 1'b0;
  logic fabric_clk  = 1'b0;
  logic core_rst_n  = 1'b1;
  logic ahb_hresetn = 1'b0;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [23:0] scan_in   = '0;
  wire  [23:0] scan_out;

  logic [PORTS-1:0]             dec_wr_valid = '0;
  wire  [PORTS-1:0]             dec_wr_ready;
  logic [PORTS-1:0][VEC_W-1:0]  dec_wr_vec   = '0;
  logic [PORTS-1:0][ADDR_W-1:0] dec_wr_addr  = '0;
  logic [PORTS-1:0][COEF_W-1:0] dec_wr_coef  = '0;

  logic [PORTS-1:0]             dec_rd_valid = '0;
  wire  [PORTS-1:0]             dec_rd_ready;
  logic [PORTS-1:0][ADDR_W-1:0] dec_rd_addr  = '0;
  logic [PORTS-1:0][COEF_W-1:0] dec_rd_coef  = '0;

  wire  [PORTS-1:0]             dec_rsp_valid;
  wire  [PORTS-1:0][VEC_W-1:0]  dec_rsp_vec;

  logic        det_in_valid  = 1'b0;
  wire         det_in_ready;
  logic [59:0] det_in_llr    = '0;
  wire         det_out_valid;
  logic        det_out_ready = 1'b0;
  wire  [59:0] det_out_llr;

  logic        ahb_hsel   = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  nbms_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dec_wr_valid  (dec_wr_valid),
    .dec_wr_ready  (dec_wr_ready),
    .dec_wr_vec    (dec_wr_vec),
    .dec_wr_addr   (dec_wr_addr),
    .dec_wr_coef   (dec_wr_coef),
    .dec_rd_valid  (dec_rd_valid),
    .dec_rd_ready  (dec_rd_ready),
    .dec_rd_addr   (dec_rd_addr),
    .dec_rd_coef   (dec_rd_coef),
    .dec_rsp_valid (dec_rsp_valid),
    .dec_rsp_vec   (dec_rsp_vec),
    .det_in_valid  (det_in_valid),
    .det_in_ready  (det_in_ready),
    .det_in_llr    (det_in_llr),
    .det_out_valid (det_out_valid),
    .det_out_ready (det_out_ready),
    .det_out_llr   (det_out_llr),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Edge counts, and digests of the edge times
  localparam longint CORE_DIGEST_EDGES   = 100000;
  localparam longint FABRIC_DIGEST_EDGES = 12000;

  longint core_edges     = 0;
  longint fabric_edges   = 0;
  longint fabric_last_ps = 0;
  longint core_digest    = 0;
  longint fabric_digest  = 0;
  longint core_edge_at   [longint];
  longint fabric_edge_at [longint];

  // Latest edges whose work is done, each count assigned nonblocking: core
  // edges sampled by the monitor and driven by the drivers, fabric edges
  // taken by the bus master
  longint core_sampled   = 0;
  longint core_edge_done = 0;
  longint bus_edge_done  = 0;

  // Reporting, and a random source that is the same in every simulator
  int              error_count    = 0;
  bit              checks_enabled = 0;
  longint unsigned cycle          = 0;
  int unsigned     random_state   = 32'h1234_5678;

  // Store model; a count of 0 means unknown, 1 known, more a set of
  // values that a reset left open
  logic [31:0] d_cand    [MAX_LEN][8];
  int          d_count   [MAX_LEN];
  int          d_version [MAX_LEN];
  logic [31:0] e_cand    [MAX_LEN][8];
  int          e_count   [MAX_LEN];
  int          e_version [MAX_LEN];

  // Previous D of each symbol within the running detector pass
  logic [31:0] d_previous       [MAX_LEN];
  bit          d_previous_known [MAX_LEN];
  longint      det_in_edge      [MAX_LEN];

  // STATUS error bits
  bit sticky_coef    = 0;
  bit sticky_addr    = 0;
  bit sticky_cmd     = 0;
  bit sticky_dropped = 0;

  // Codeword lengths: decode, detector pass, and the LENGTH register
  int decode_length   = MAX_LEN;
  int detect_length   = MAX_LEN;
  int length_register = MAX_LEN;

  typedef struct {
    longint      accept_cycle;
    int          addr;
    bit          certain;
    logic [31:0] value_before;
    logic [31:0] value_after;
  } write_record_t;

  // Recent writes, for the outcome of a core reset
  write_record_t write_history [$];

  typedef struct {
    longint      accept_cycle;
    int          addr;
    logic [4:0]  coef;
    bit          interface_error;
    int          tag;
    int          count;
    logic [31:0] value   [16];
    logic [31:0] d_value [16];
    logic [31:0] e_value [16];
    int          d_version;
    int          e_version;
  } expected_t;

  // Expected responses per port, and tagged requests
  expected_t   expected_queue [PORTS][$];
  int          tag_latency    [int];
  logic [31:0] tag_value      [int];
  longint      tag_edge       [int];
  int          next_tag       = 1;

  int responses_checked   = 0;
  int unchecked_responses = 0;
  int dropped_writes      = 0;
  bit measuring           = 0;
  int max_latency         = 0;

  // Detector pass
  bit     detect_active     = 0;
  bit     det_out_all_zero  = 0;
  int     det_out_zeros     = 0;
  int     det_in_count      = 0;
  int     det_out_count     = 0;
  bit     det_in_opened     = 0;
  bit     det_out_streaming = 0;
  longint det_in_first      = 0;
  longint det_in_last       = 0;
  longint det_out_first     = 0;
  longint det_out_last      = 0;

  // Decoder and detector drivers
  typedef struct {
    int          addr;
    logic [4:0]  coef;
    logic [31:0] vec;
    longint      at_edge;
    int          tag;
  } request_t;

  request_t write_queue [PORTS][$];
  request_t read_queue  [PORTS][$];
  int       write_tag   [PORTS];
  int       read_tag    [PORTS];

  int idle_permille = 0;
  int idle_cycles   = 0;

  // Directed sequence, edges counted from its first handshake
  typedef struct {
    bit          write;
    int          port;
    int          addr;
    int          at;
    int          latency;
    bit          ordered;
    logic [4:0]  coef;
    logic [31:0] vec;
    int          tag;
  } step_t;

  step_t steps [$];

  // Source 0 holds, 1 streams, 2 streams with gaps; sink 0 stalls, 1 takes all, 2 random
  int det_source_mode = 0;
  int det_sink_mode   = 0;

  // Ports that must be closed, and whether decoder ready was seen
  bit dec_closed = 0;
  bit det_closed = 0;
  bit ready_seen = 0;

  // Sweep measurements
  longint wr_first        = -1;
  longint wr_last         = -1;
  longint rd_first        = -1;
  longint rd_last         = -1;
  int     wr_handshakes   = 0;
  int     rd_handshakes   = 0;
  int     handshake_total = 0;

  // AHB-Lite master
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          expect_error;
    bit          check;
    logic [31:0] expect_data;
    bit          deselect;
    bit          poll;
    logic [31:0] done_mask;
    logic [31:0] done_value;
  } ahb_op_t;

  // Bench state at the address phase of a transfer
  typedef struct {
    int det_in;
    int det_out;
    int reads_open;
  } ahb_snapshot_t;

  ahb_op_t       ahb_ops      [$];
  logic [31:0]   ahb_result   [$];
  bit            ahb_error    [$];
  ahb_snapshot_t ahb_snapshot [$];
  longint        ahb_address_ps [$];

  // The monitor's counts as of the end of the last core edge, which the
  // master reads in place of the live ones
  int det_in_seen     = 0;
  int det_out_seen    = 0;
  int reads_open_seen = 0;

  // Values for the pins, applied by the processes that own them
  logic [PORTS-1:0]             drive_wr_valid = '0;
  logic [PORTS-1:0][VEC_W-1:0]  drive_wr_vec   = '0;
  logic [PORTS-1:0][ADDR_W-1:0] drive_wr_addr  = '0;
  logic [PORTS-1:0][COEF_W-1:0] drive_wr_coef  = '0;
  logic [PORTS-1:0]             drive_rd_valid = '0;
  logic [PORTS-1:0][ADDR_W-1:0] drive_rd_addr  = '0;
  logic [PORTS-1:0][COEF_W-1:0] drive_rd_coef  = '0;
  logic                         drive_det_in_valid  = '0;
  logic [59:0]                  drive_det_in_llr    = '0;
  logic                         drive_det_out_ready = '0;
  logic                         drive_hresetn       = 1'b0;
  logic                         drive_hsel          = '0;
  logic                         drive_hwrite        = '0;
  logic [11:0]                  drive_haddr         = '0;
  logic [1:0]                   drive_htrans        = HTRANS_IDLE;
  logic [2:0]                   drive_hsize         = 3'd2;
  logic [31:0]                  drive_hwdata        = '0;
  logic [2:0]                   drive_hburst        = '0;
  logic [3:0]                   drive_hprot         = 4'b0011;
  logic                         drive_test_mode     = 1'b0;
  bit                           reset_request       = 0;

  // Ready as the monitor sampled it at the last core edge, for the drivers
  logic [PORTS-1:0] edge_wr_ready     = '0;
  logic [PORTS-1:0] edge_rd_ready     = '0;
  logic             edge_det_in_ready = 1'b0;

  // Core reset on its way to the ports. Outside test mode it closes them in
  // the time step of the second core edge after the fall, and handshakes at
  // those two edges are still taken. The initial fall counts as arrived.
  real fall_offset_ns        = 0.37;
  int  reset_edges_left      = 0;
  bit  reset_at_ports        = 1'b1;
  int  reset_edge_handshakes = 0;
  real core_edge_time        = 0.0;

  // AHB-Lite master state
  bit ahb_active        = 0;
  bit ahb_started       = 0;
  bit ahb_check_first   = 0;
  bit ahb_first_sample  = 0;
  int ahb_address_index = 0;
  int ahb_data_index    = -1;
  int ahb_waits         = 0;
  bit ahb_wait_error    = 0;
  int ahb_guard         = 0;

  // Background traffic
  bit traffic_on             = 0;
  int traffic_low            = 0;
  int traffic_high           = 0;
  int traffic_error_permille = 0;
  int traffic_write_percent  = 50;
  int traffic_hot_percent    = 0;
  int hot_symbols [$];

  // Issue model of the batch queue and the crossbar lanes, driven by the
  // handshakes, and the ready rule that it feeds
  localparam int QUEUE_DEPTH    = 4;
  localparam int WRITE_WINDOW   = 5;
  localparam int BANK_WAIT      = 2;
  localparam int ISSUE_TO_PORT  = 8;
  localparam int HISTORY        = 16;

  localparam int RULE_CLOSED  = 0;
  localparam int RULE_OPEN    = 1;
  localparam int RULE_STOPPED = 2;

  typedef struct {
    int batch;
    bit write;
    int addr;
    int port;
  } issue_t;

  typedef struct {
    int     id;
    longint accepted;
    int     remaining;
  } batch_t;

  issue_t lane_queue      [XBAR_LANES][$];
  batch_t batch_queue     [$];
  int     next_batch      = 0;
  longint head_start      = 0;
  longint last_complete   = -100;
  longint bank_wait_until [XBAR_LANES];
  bit     history_write   [XBAR_LANES][HISTORY];
  int     history_addr    [XBAR_LANES][HISTORY];
  longint read_due        [PORTS][$];

  int  rule_state       = RULE_CLOSED;
  bit  stop_written     = 0;
  bit  decode_written   = 0;
  bit  rule_ready       = 0;
  int  rule_count       = 0;
  bit  rule_ready_then  = 0;
  bit  rule_retire      = 0;
  int  rule_edges       = 0;
  int  rule_full_edges  = 0;
  int  issue_checked    = 0;

  // Edge record of the reset trials, in picoseconds
  bit     edge_record     = 0;
  longint core_rises      [$];
  longint fabric_rises    [$];
  bit     fabric_reset_at [$];
  longint pin_fall_ps     = -1;
  longint pin_rise_ps     = -1;

  // Edges of the trial in hand: W, the index of C0 in the record, n, F1,
  // the index of R1, and the first and last fabric reset edges
  longint trial_w  = 0;
  int     trial_c0 = 0;
  int     trial_n  = 0;
  longint trial_f1 = 0;
  int     trial_r1 = 0;
  longint trial_x  = -1;
  longint trial_y  = -1;

  // Outcomes of a command against a reset, as the registers show them
  localparam int OUTCOME_ACTED   = 0;
  localparam int OUTCOME_DROPPED = 1;
  localparam int OUTCOME_BOTH    = 2;
  localparam int OUTCOME_NEITHER = 3;

  // Run
  string test_name;
  string then_name;
  int    seed = 0;
  real   watchdog_us;

  // ==========================================================================
  // Bench steps, as class methods so that each exists once
  // ==========================================================================

  class bench;

    // ==========================================================================
    // Reporting and random values
    // ==========================================================================

    static function automatic void fail(input string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle_now(), message);
      else if (error_count == 41)
        $display("ERROR further errors not shown");
    endfunction

    static function automatic string pick(input bit condition, input string if_true, input string if_false);
      if (condition)
        return if_true;
      return if_false;
    endfunction

    static function automatic void note(input string message);
      $display("INFO  %0.3f ns, cycle %0d: %s", $realtime, cycle_now(), message);
    endfunction

    // Rising core edges up to now, which the monitor's count reaches once it
    // has run in this time step
    static function automatic longint cycle_now();
      return (core_rise_at(now_ps()) + 1) / 2;
    endfunction

    static function automatic int unsigned random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_below(input int limit);
      return int'(random_word() % limit);
    endfunction

    static function automatic logic [4:0] random_coef();
      return 5'(1 + random_below(31));
    endfunction

    // Mostly well-formed vectors, some raw words and a few empty ones
    static function automatic logic [31:0] random_vector();
      logic [4:0] index [4];
      int         magnitude [4];
      int         choice;
      bit         again;
      choice = random_below(16);
      if (choice == 0)
        return 32'd0;
      if (choice < 4)
        return random_word();
      for (int entry = 0; entry < 4; entry++) begin
        do begin
          index[entry] = 5'(random_below(32));
          again = 1'b0;
          for (int other = 0; other < entry; other++)
            if (index[other] == index[entry])
              again = 1'b1;
        end while (again);
      end
      magnitude[0] = 0;
      magnitude[1] = random_below(16);
      magnitude[2] = magnitude[1] + random_below(16 - magnitude[1]);
      magnitude[3] = magnitude[2] + random_below(16 - magnitude[2]);
      return vec_pack(index, magnitude);
    endfunction

    static function automatic logic [59:0] random_llrs();
      logic [59:0] llrs;
      for (int k = 0; k < 10; k++)
        llrs[6 * k +: 6] = 6'(random_word());
      return llrs;
    endfunction

    // ==========================================================================
    // Store model
    // ==========================================================================

    static function automatic int new_tag();
      next_tag++;
      return next_tag;
    endfunction

    static function automatic void set_e(input int symbol, input logic [31:0] value);
      e_cand[symbol][0] = value;
      e_count[symbol]   = 1;
      e_version[symbol]++;
    endfunction

    static function automatic void set_d(input int symbol, input logic [31:0] value);
      d_cand[symbol][0] = value;
      d_count[symbol]   = 1;
      d_version[symbol]++;
    endfunction

    // Adds a candidate unless present; false when the list is full
    static function automatic bit add_e_candidate(input int symbol, input logic [31:0] value);
      for (int i = 0; i < e_count[symbol]; i++)
        if (e_cand[symbol][i] === value)
          return 1'b1;
      if (e_count[symbol] >= 8)
        return 1'b0;
      e_cand[symbol][e_count[symbol]] = value;
      e_count[symbol]++;
      return 1'b1;
    endfunction

    static function automatic bit add_d_candidate(input int symbol, input logic [31:0] value);
      for (int i = 0; i < d_count[symbol]; i++)
        if (d_cand[symbol][i] === value)
          return 1'b1;
      if (d_count[symbol] >= 8)
        return 1'b0;
      d_cand[symbol][d_count[symbol]] = value;
      d_count[symbol]++;
      return 1'b1;
    endfunction

    static function automatic bit is_interface_error(input logic [12:0] addr, input logic [4:0] coef);
      return (coef == 5'd0) || (int'(addr) >= decode_length);
    endfunction

    static function automatic void flag_errors(input logic [12:0] addr, input logic [4:0] coef);
      if (coef == 5'd0)
        sticky_coef = 1'b1;
      if (int'(addr) >= decode_length)
        sticky_addr = 1'b1;
    endfunction

    static function automatic void model_clear();
      for (int symbol = 0; symbol < MAX_LEN; symbol++)
        set_e(symbol, 32'd0);
    endfunction

    // Store write, merge(E, V) with V inverse-multiplied
    static function automatic void model_write(input logic [12:0] addr, input logic [4:0] coef, input logic [31:0] vec);
      logic [31:0]   incoming;
      logic [31:0]   merged [8];
      int            count;
      write_record_t record;
      int            symbol;

      flag_errors(addr, coef);
      if (is_interface_error(addr, coef)) begin
        dropped_writes++;
        return;
      end

      symbol   = int'(addr);
      incoming = vec_scale(vec, gf_inv(coef));
      record.accept_cycle = longint'(cycle);
      record.addr         = symbol;
      record.certain      = (e_count[symbol] == 1);
      record.value_before = e_cand[symbol][0];

      count = e_count[symbol];
      for (int i = 0; i < count; i++)
        merged[i] = merge(e_cand[symbol][i], incoming);
      e_count[symbol] = 0;
      for (int i = 0; i < count; i++)
        void'(add_e_candidate(symbol, merged[i]));
      e_version[symbol]++;

      record.value_after = e_cand[symbol][0];
      write_history.push_back(record);
    endfunction

    // Store read, merge(D, E) times the coefficient
    static function automatic void model_read(input int port, input logic [12:0] addr, input logic [4:0] coef, input int tag);
      expected_t entry;
      int        symbol;

      symbol = int'(addr);
      entry.accept_cycle    = longint'(cycle);
      entry.addr            = symbol;
      entry.coef            = coef;
      entry.tag             = tag;
      entry.interface_error = is_interface_error(addr, coef);
      entry.d_version       = d_version[symbol];
      entry.e_version       = e_version[symbol];
      flag_errors(addr, coef);

      if (entry.interface_error) begin
        entry.count    = 1;
        entry.value[0] = 32'd0;
      end else if (d_count[symbol] == 0 || e_count[symbol] == 0 ||
                   d_count[symbol] * e_count[symbol] > 16) begin
        entry.count = 0;
      end else begin
        entry.count = 0;
        for (int di = 0; di < d_count[symbol]; di++)
          for (int ei = 0; ei < e_count[symbol]; ei++) begin
            entry.d_value[entry.count] = d_cand[symbol][di];
            entry.e_value[entry.count] = e_cand[symbol][ei];
            entry.value[entry.count]   = vec_scale(merge(d_cand[symbol][di], e_cand[symbol][ei]), coef);
            entry.count++;
          end
      end
      expected_queue[port].push_back(entry);
    endfunction

    // A matching response narrows the candidates of its symbol
    static function automatic void narrow(input expected_t entry, input logic [31:0] got);
      int symbol;
      symbol = entry.addr;
      if (d_version[symbol] != entry.d_version || e_version[symbol] != entry.e_version)
        return;
      d_count[symbol] = 0;
      e_count[symbol] = 0;
      for (int i = 0; i < entry.count; i++)
        if (entry.value[i] === got) begin
          void'(add_d_candidate(symbol, entry.d_value[i]));
          void'(add_e_candidate(symbol, entry.e_value[i]));
        end
      d_version[symbol]++;
      e_version[symbol]++;
    endfunction

    static function automatic void check_response(input int port, input logic [31:0] got);
      expected_t entry;
      int        latency;
      bit        matched;

      if (expected_queue[port].size() == 0) begin
        fail($sformatf("port %0d: response %h with no read outstanding", port, got));
        return;
      end
      entry   = expected_queue[port].pop_front();
      latency = int'(longint'(cycle) - entry.accept_cycle);
      responses_checked++;
      if (measuring && latency > max_latency)
        max_latency = latency;
      if (entry.tag != 0) begin
        tag_latency[entry.tag] = latency;
        tag_value[entry.tag]   = got;
      end
      if (entry.count == 0) begin
        unchecked_responses++;
        return;
      end
      matched = 1'b0;
      for (int i = 0; i < entry.count; i++)
        if (got === entry.value[i])
          matched = 1'b1;
      if (!matched) begin
        string kind;
        string others;
        kind   = "";
        others = "";
        if (entry.interface_error)
          kind = ", interface error";
        if (entry.count > 1)
          others = " or another candidate";
        fail($sformatf("port %0d: read of symbol %0d (coef %0d%s, handshake cycle %0d): expected %h%s, got %h",
                       port, entry.addr, entry.coef, kind, entry.accept_cycle, entry.value[0], others, got));
      end
      else if (entry.count > 1)
        narrow(entry, got);
    endfunction

    // Writes close to the reset and an interrupted detector pass leave
    // candidate sets, which later reads narrow
    static function automatic void model_core_reset();
      bit          rebuilt [int];
      bit          unknown [int];
      int          symbol;
      int          done_symbol;
      longint      done_edge;
      logic [31:0] current;

      for (int port = 0; port < PORTS; port++)
        expected_queue[port].delete();

      foreach (write_history[i]) begin
        if (write_history[i].accept_cycle + RESET_WRITE_WINDOW < longint'(cycle))
          continue;
        symbol = write_history[i].addr;
        if (unknown.exists(symbol))
          continue;
        if (!rebuilt.exists(symbol)) begin
          rebuilt[symbol] = 1'b1;
          if (!write_history[i].certain) begin
            unknown[symbol] = 1'b1;
            e_count[symbol] = 0;
            e_version[symbol]++;
            continue;
          end
          e_count[symbol] = 0;
          void'(add_e_candidate(symbol, write_history[i].value_before));
          e_version[symbol]++;
        end
        if (!add_e_candidate(symbol, write_history[i].value_after)) begin
          unknown[symbol] = 1'b1;
          e_count[symbol] = 0;
        end
      end
      write_history.delete();

      if (detect_active) begin
        for (symbol = 0; symbol < 2 * det_in_count; symbol++) begin
          done_symbol = symbol | 24;
          done_edge   = (done_symbol < 2 * det_in_count) ? det_in_edge[done_symbol] : -1;
          if (done_edge < 0 || done_edge + RESET_DETECT_WINDOW > longint'(cycle)) begin
            current = d_cand[symbol][0];
            if (d_previous_known[symbol]) begin
              d_count[symbol] = 0;
              void'(add_d_candidate(symbol, d_previous[symbol]));
              void'(add_d_candidate(symbol, current));
            end else begin
              d_count[symbol] = 0;
            end
            d_version[symbol]++;
          end
        end
      end
      detect_active = 1'b0;

      sticky_coef    = 1'b0;
      sticky_addr    = 1'b0;
      sticky_cmd     = 1'b0;
      sticky_dropped = 1'b0;
    endfunction

    // A clear that may have run for part of its sweep
    static function automatic void model_clear_uncertain();
      for (int symbol = 0; symbol < MAX_LEN; symbol++)
        if (e_count[symbol] == 1 && e_cand[symbol][0] !== 32'd0) begin
          void'(add_e_candidate(symbol, 32'd0));
          e_version[symbol]++;
        end
    endfunction

    // ==========================================================================
    // Detector model
    // ==========================================================================

    static function automatic void det_in_beat(input logic [59:0] llrs);
      int symbol;
      if (!detect_active || det_in_count >= detect_length / 2) begin
        fail("detector input beat taken outside a detector pass");
        return;
      end
      for (int half = 0; half < 2; half++) begin
        symbol = 2 * det_in_count + half;
        d_previous_known[symbol] = (d_count[symbol] == 1);
        d_previous[symbol]       = d_cand[symbol][0];
        set_d(symbol, bits_to_vec(llrs[30 * half +: 30]));
        det_in_edge[symbol] = longint'(cycle);
      end
      if (det_in_count == 0)
        det_in_first = longint'(cycle);
      det_in_last = longint'(cycle);
      det_in_count++;

      // Partly gathered D words are written with EMPTY in the unfilled positions
      if (det_in_count == detect_length / 2)
        for (symbol = detect_length; symbol < MAX_LEN; symbol++)
          if ((symbol & ~24) < detect_length)
            set_d(symbol, 32'd0);
    endfunction

    static function automatic void det_out_beat(input logic [59:0] llrs);
      int symbol;
      bit matched;
      if (!detect_active || det_out_count >= detect_length / 2) begin
        fail("detector output beat given outside a detector pass");
        return;
      end

      // An EMPTY E marginalizes to LLRs of 0, which is stated here rather
      // than taken from the model
      if (det_out_all_zero) begin
        if (llrs !== 60'd0)
          fail($sformatf("detector output beat %0d after CLEAR: expected LLRs %h, got %h",
                         det_out_count, 60'd0, llrs));
        else
          det_out_zeros++;
      end

      for (int half = 0; half < 2; half++) begin
        symbol = 2 * det_out_count + half;
        if (e_count[symbol] == 0)
          continue;
        matched = 1'b0;
        for (int i = 0; i < e_count[symbol]; i++)
          if (llrs[30 * half +: 30] === vec_to_llrs(e_cand[symbol][i]))
            matched = 1'b1;
        if (!matched)
          fail($sformatf("detector output beat %0d, symbol %0d: expected LLRs %h, got %h",
                         det_out_count, symbol, vec_to_llrs(e_cand[symbol][0]), llrs[30 * half +: 30]));
      end
      if (det_out_count == 0)
        det_out_first = longint'(cycle);
      det_out_last = longint'(cycle);
      det_out_count++;
    endfunction

    // ==========================================================================
    // Decoder and detector drivers
    // ==========================================================================

    static function automatic void push_write(input int port, input int addr, input logic [4:0] coef,
                                       input logic [31:0] vec, input longint at_edge = 0, input int tag = 0);
      request_t request;
      request.addr    = addr;
      request.coef    = coef;
      request.vec     = vec;
      request.at_edge = at_edge;
      request.tag     = tag;
      write_queue[port].push_back(request);
    endfunction

    static function automatic void push_read(input int port, input int addr, input logic [4:0] coef,
                                      input longint at_edge = 0, input int tag = 0);
      request_t request;
      request.addr    = addr;
      request.coef    = coef;
      request.vec     = 32'd0;
      request.at_edge = at_edge;
      request.tag     = tag;
      read_queue[port].push_back(request);
    endfunction

    // The order in which a call's arguments are evaluated is not defined,
    // and simulators differ, so random values are drawn one statement at a
    // time. The vector comes first, in the order Verilator has always used.
    static function automatic void push_random_write(input int port, input int addr, input longint at_edge = 0,
                                                     input int tag = 0);
      logic [31:0] vec;
      vec = random_vector();
      push_write(port, addr, random_coef(), vec, at_edge, tag);
    endfunction

    static function automatic int pending_requests();
      int count;
      count = $countones(dec_wr_valid) + $countones(dec_rd_valid);
      for (int port = 0; port < PORTS; port++)
        count += write_queue[port].size() + read_queue[port].size();
      return count;
    endfunction

    static function automatic int outstanding_reads();
      int count;
      count = 0;
      for (int port = 0; port < PORTS; port++)
        count += expected_queue[port].size();
      return count;
    endfunction

    static function automatic void measure_reset();
      wr_first      = -1;
      wr_last       = -1;
      rd_first      = -1;
      rd_last       = -1;
      wr_handshakes = 0;
      rd_handshakes = 0;
      max_latency   = 0;
      idle_cycles   = 0;
    endfunction

    static function automatic bit idle_now();
      return idle_permille > 0 && random_below(1000) < idle_permille;
    endfunction

    static function automatic void drive_decoder();
      bit       next_valid;
      request_t request;
      for (int port = 0; port < PORTS; port++) begin
        next_valid = dec_wr_valid[port] && !(edge_wr_ready[port] === 1'b1);
        if (!next_valid && write_queue[port].size() > 0 && write_queue[port][0].at_edge <= longint'(cycle) + 1) begin
          if (idle_now()) begin
            idle_cycles++;
          end else begin
            request = write_queue[port].pop_front();
            drive_wr_addr[port] = 13'(request.addr);
            drive_wr_coef[port] = request.coef;
            drive_wr_vec[port]  = request.vec;
            write_tag[port]     = request.tag;
            next_valid = 1'b1;
          end
        end
        drive_wr_valid[port] = next_valid;

        next_valid = dec_rd_valid[port] && !(edge_rd_ready[port] === 1'b1);
        if (!next_valid && read_queue[port].size() > 0 && read_queue[port][0].at_edge <= longint'(cycle) + 1) begin
          if (idle_now()) begin
            idle_cycles++;
          end else begin
            request = read_queue[port].pop_front();
            drive_rd_addr[port] = 13'(request.addr);
            drive_rd_coef[port] = request.coef;
            read_tag[port]      = request.tag;
            next_valid = 1'b1;
          end
        end
        drive_rd_valid[port] = next_valid;
      end
    endfunction

    static function automatic void drive_detector();
      bit next_valid;
      next_valid = det_in_valid && !(edge_det_in_ready === 1'b1);
      if (!next_valid && (det_source_mode == 1 || (det_source_mode == 2 && random_below(100) < 55))) begin
        drive_det_in_llr = random_llrs();
        next_valid = 1'b1;
      end
      drive_det_in_valid = next_valid;
      case (det_sink_mode)
        1:       drive_det_out_ready = 1'b1;
        2:       drive_det_out_ready = (random_below(100) < 60);
        default: drive_det_out_ready = 1'b0;
      endcase
    endfunction

    // ==========================================================================
    // Issue model and ready rule
    // ==========================================================================

    static function automatic void issue_clear();
      batch_queue.delete();
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        lane_queue[lane].delete();
        bank_wait_until[lane] = 0;
        for (int slot = 0; slot < HISTORY; slot++)
          history_write[lane][slot] = 1'b0;
      end
      for (int port = 0; port < PORTS; port++)
        read_due[port].delete();
      rule_ready = 1'b0;
    endfunction

    static function automatic int history_slot(input int back);
      return int'((cycle + HISTORY - back) % HISTORY);
    endfunction

    // A write to the same E bank, a[3:0], issued five edges back
    static function automatic bit bank_rule(input int lane, input int addr);
      int slot;
      slot = history_slot(WRITE_WINDOW);
      return history_write[lane][slot] && (history_addr[lane][slot] % 16) == (addr % 16);
    endfunction

    // A write of the read's symbol, or of the write's E word, a[11:0],
    // issued one to five edges back
    static function automatic bit hazard_rule(input int lane, input int addr, input bit write);
      int slot;
      for (int back = 1; back <= WRITE_WINDOW; back++) begin
        slot = history_slot(back);
        if (history_write[lane][slot]) begin
          if (write && (history_addr[lane][slot] % 4096) == (addr % 4096))
            return 1'b1;
          if (!write && history_addr[lane][slot] == addr)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Issue from the head batch at this edge; true when the head batch
    // leaves the queue
    static function automatic bit issue_step();
      issue_t request;
      int     slot;
      bit     wrote [XBAR_LANES];
      bit     head_live;

      slot      = history_slot(0);
      head_live = batch_queue.size() > 0 && head_start <= longint'(cycle);
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        wrote[lane] = 1'b0;
        if (!head_live || lane_queue[lane].size() == 0 || lane_queue[lane][0].batch != batch_queue[0].id)
          continue;
        if (longint'(cycle) < bank_wait_until[lane])
          continue;
        request = lane_queue[lane][0];
        if (bank_rule(lane, request.addr)) begin
          bank_wait_until[lane] = longint'(cycle) + BANK_WAIT;
          continue;
        end
        if (hazard_rule(lane, request.addr, request.write))
          continue;
        void'(lane_queue[lane].pop_front());
        batch_queue[0].remaining--;
        wrote[lane]               = request.write;
        history_addr[lane][slot]  = request.addr;
        if (!request.write)
          read_due[request.port].push_back(longint'(cycle) + ISSUE_TO_PORT);
      end
      for (int lane = 0; lane < XBAR_LANES; lane++)
        history_write[lane][slot] = wrote[lane];

      if (!head_live || batch_queue[0].remaining != 0)
        return 1'b0;
      void'(batch_queue.pop_front());
      last_complete = longint'(cycle);
      if (batch_queue.size() > 0)
        head_start = ((batch_queue[0].accepted > last_complete) ? batch_queue[0].accepted : last_complete) + 1;
      return 1'b1;
    endfunction

    // The batch of this edge, writes in port order and then reads. A write
    // with an interface error is dropped and never issues, and a read with
    // one keeps its place, as the design handles them.
    static function automatic void issue_accept();
      issue_t request;
      batch_t entry;
      entry.id        = next_batch++;
      entry.accepted  = longint'(cycle);
      entry.remaining = 0;
      request.batch   = entry.id;
      for (int port = 0; port < PORTS; port++)
        if (dec_wr_valid[port] && !is_interface_error(dec_wr_addr[port], dec_wr_coef[port])) begin
          request.write = 1'b1;
          request.addr  = int'(dec_wr_addr[port]);
          request.port  = port;
          lane_queue[request.addr % XBAR_LANES].push_back(request);
          entry.remaining++;
        end
      for (int port = 0; port < PORTS; port++)
        if (dec_rd_valid[port]) begin
          request.write = 1'b0;
          request.addr  = int'(dec_rd_addr[port]);
          request.port  = port;
          lane_queue[request.addr % XBAR_LANES].push_back(request);
          entry.remaining++;
        end
      batch_queue.push_back(entry);
      if (batch_queue.size() == 1)
        head_start = ((entry.accepted > last_complete) ? entry.accepted : last_complete) + 1;
    endfunction

    // Ready against the rule of the interface specification, section 9.1,
    // at every edge. Neither the DECODE command nor STOP shows at the ports,
    // so the check starts at the first rise of ready, and once STOP has been
    // written the first fall that the rule does not ask for is taken as STOP
    // closing the ports.
    static function automatic void rule_edge();
      bit ready_now;
      bit retire;
      int count_before;

      // A DECODE accepted since the last edge
      if (decode_written && rule_state == RULE_STOPPED)
        rule_state = RULE_CLOSED;
      decode_written = 1'b0;

      // The reset pin drops whatever the ports take until they close
      if (core_rst_n !== 1'b1)
        return;

      ready_now = (dec_wr_ready[0] === 1'b1);
      case (rule_state)
        RULE_CLOSED:
          if (ready_now)
            rule_state = RULE_OPEN;
        RULE_OPEN: begin
          rule_edges++;
          if (ready_now != rule_ready) begin
            if (stop_written && rule_ready)
              rule_state = RULE_STOPPED;
            else
              fail($sformatf("ready rule: decoder ready %b, the rule gives %b from %0d batches queued and ready %b at the edge before, head batch %s",
                             ready_now, rule_ready, rule_count, rule_ready_then,
                             pick(rule_retire, "leaving", "staying")));
          end
          if (!rule_ready)
            rule_full_edges++;
        end
        default:
          if (ready_now)
            fail("decoder ready high after STOP closed the ports");
      endcase

      count_before = batch_queue.size();
      retire       = issue_step();
      if (ready_now && (|dec_wr_valid || |dec_rd_valid))
        issue_accept();
      rule_count      = count_before;
      rule_ready_then = ready_now;
      rule_retire     = retire;
      rule_ready      = !(count_before + int'(ready_now) >= QUEUE_DEPTH && !retire);
    endfunction

    // A read issued at edge t is sampled at edge t + 8
    static function automatic void rule_response(input int port);
      longint due;
      if (read_due[port].size() == 0) begin
        if (rule_state != RULE_CLOSED)
          fail($sformatf("port %0d: response with no read issued by the model", port));
        return;
      end
      due = read_due[port].pop_front();
      if (due != longint'(cycle))
        fail($sformatf("port %0d: response at edge %0d, the issue order gives edge %0d", port, cycle, due));
      else
        issue_checked++;
    endfunction

    // Commands as the bus accepted them. The rule state belongs to the
    // monitor, which can run in the same time step, so the master assigns
    // nonblocking and a DECODE reopens a stopped rule at the next core edge.
    static function automatic void rule_command(input logic [2:0] code);
      if (code == 3'(CMD_DECODE)) begin
        stop_written   <= 1'b0;
        decode_written <= 1'b1;
      end else if (code == 3'(CMD_STOP)) begin
        stop_written <= 1'b1;
      end
    endfunction

    static function automatic void rule_reset();
      issue_clear();
      rule_state   = RULE_CLOSED;
      stop_written = 1'b0;
    endfunction

    // ==========================================================================
    // AHB-Lite master
    // ==========================================================================

    static function automatic void ahb_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata = 0,
                                    input int expect_error = 0, input bit check = 0,
                                    input logic [31:0] expect_data = 0, input logic [2:0] size = 3'd2,
                                    input logic [1:0] trans = HTRANS_NONSEQ);
      ahb_op_t op;
      op.write        = write;
      op.addr         = addr;
      op.wdata        = wdata;
      op.size         = size;
      op.trans        = trans;
      op.expect_error = expect_error;
      op.check        = check;
      op.expect_data  = expect_data;
      op.deselect     = 1'b0;
      op.poll         = 1'b0;
      op.done_mask    = '0;
      op.done_value   = '0;
      ahb_ops.push_back(op);
    endfunction

    // STATUS reads back to back; the run ends with the one after the first
    // read that matches, which is already in its address phase
    static function automatic void ahb_add_polls(input int count, input logic [31:0] mask, input logic [31:0] value);
      for (int i = 0; i < count; i++) begin
        ahb_add(1'b0, REG_STATUS);
        ahb_ops[ahb_ops.size() - 1].poll       = 1'b1;
        ahb_ops[ahb_ops.size() - 1].done_mask  = mask;
        ahb_ops[ahb_ops.size() - 1].done_value = value;
      end
    endfunction

    // A write on the bus while the register block is not selected
    static function automatic void ahb_add_deselected(input logic [11:0] addr, input logic [31:0] wdata);
      ahb_add(1'b1, addr, wdata);
      ahb_ops[ahb_ops.size() - 1].deselect = 1'b1;
    endfunction

    static function automatic void ahb_drive_address(input int index);
      if (index < ahb_ops.size()) begin
        drive_hsel   = !ahb_ops[index].deselect;
        drive_hburst = 3'(random_word());
        drive_hprot  = 4'(random_word());
        drive_htrans = ahb_ops[index].trans;
        drive_haddr  = ahb_ops[index].addr;
        drive_hwrite = ahb_ops[index].write;
        drive_hsize  = ahb_ops[index].size;
      end else begin
        drive_hsel   = 1'b0;
        drive_htrans = HTRANS_IDLE;
        drive_hwrite = 1'b0;
        drive_hsize  = 3'd2;
      end
    endfunction

    // The master takes a request at the first rising fabric edge after the
    // time step it was made in, and the caller resumes once the master, the
    // monitor and the drivers are done with the time step of the last edge
    static task automatic ahb_run();
      ahb_active <= 1'b1;
      @(negedge ahb_active);
      after_core_edge();
    endtask

    static function automatic void ahb_finish_op(input int index);
      ahb_op_t op;
      bit      value_checked;
      bit      error_shape;
      int      okay_waits;
      op = ahb_ops[index];
      ahb_result[index] = ahb_hrdata;
      ahb_error[index]  = (ahb_hresp === 1'b1);
      if (op.write && !op.deselect && op.trans[1] && op.size == 3'd2 && op.addr == REG_COMMAND &&
          ahb_hresp === 1'b0)
        rule_command(op.wdata[2:0]);

      // Word writes to LENGTH and COMMAND take one wait state for the value
      // check; an ERROR then follows the wait, unless the address phase
      // already refused the transfer
      value_checked = op.write && !op.deselect && op.trans[1] && op.size == 3'd2 &&
                      (op.addr == 12'h008 || op.addr == 12'h00c);
      okay_waits    = value_checked ? 1 : 0;
      error_shape   = ahb_wait_error && (ahb_waits == 1 || (value_checked && ahb_waits == 2));

      // Address phase at a fabric reset edge: not taken, so no wait state
      if (op.expect_error == 4) begin
        if (ahb_hresp !== 1'b0 || ahb_waits != 0)
          fail($sformatf("AHB %s at %h with its address phase at a reset edge: %s after %0d wait cycles, OKAY without a wait expected",
                         pick(op.write, "write", "read"), op.addr, pick(ahb_hresp === 1'b1, "ERROR", "OKAY"), ahb_waits));
      end else if (op.expect_error == 3) begin
        if (ahb_hresp !== 1'b1)
          fail($sformatf("AHB %s at %h: OKAY where ERROR was expected", pick(op.write, "write", "read"), op.addr));
        else if (!ahb_wait_error || ahb_waits != 1)
          fail($sformatf("AHB ERROR at %h took %0d wait cycles, the two-cycle response from the address phase expected",
                         op.addr, ahb_waits));
      end else if (op.expect_error == 2) begin
        if (ahb_hresp === 1'b1 && !error_shape)
          fail($sformatf("AHB ERROR at %h is not the two-cycle response (%0d wait cycles)", op.addr, ahb_waits));
        else if (ahb_hresp === 1'b0 && ahb_waits != okay_waits)
          fail($sformatf("AHB OKAY at %h took %0d wait cycles, expected %0d", op.addr, ahb_waits, okay_waits));
      end else if (op.expect_error == 1) begin
        if (ahb_hresp !== 1'b1)
          fail($sformatf("AHB %s at %h (size %0d): OKAY where ERROR was expected",
                         pick(op.write, "write", "read"), op.addr, op.size));
        else if (!error_shape)
          fail($sformatf("AHB ERROR at %h is not the two-cycle response (%0d wait cycles)", op.addr, ahb_waits));
      end else begin
        if (ahb_hresp !== 1'b0)
          fail($sformatf("AHB %s at %h: ERROR where OKAY was expected",
                         pick(op.write, "write", "read"), op.addr));
        else if (ahb_waits != okay_waits && op.trans == HTRANS_NONSEQ)
          fail($sformatf("AHB OKAY at %h took %0d wait cycles, expected %0d", op.addr, ahb_waits, okay_waits));
        else if (!op.write && op.check && ahb_hrdata !== op.expect_data)
          fail($sformatf("AHB read at %h: expected %h, got %h", op.addr, op.expect_data, ahb_hrdata));
      end
    endfunction

    // One fabric edge of the master: the queued transfers run back to
    // back, address phase of the next during the data phase of the last
    static function automatic void ahb_step();
      int count;
      if (!ahb_active)
        return;
      count = ahb_ops.size();

      // First edge puts the first address on the bus
      if (!ahb_started) begin
        ahb_started = 1'b1;
        ahb_result.delete();
        ahb_error.delete();
        ahb_snapshot.delete();
        ahb_address_ps.delete();
        for (int i = 0; i < count; i++) begin
          ahb_result.push_back(32'hDEAD_BEEF);
          ahb_error.push_back(1'b0);
          ahb_snapshot.push_back('{-1, -1, -1});
          ahb_address_ps.push_back(-1);
        end
        ahb_address_index = 0;
        ahb_data_index    = -1;
        ahb_waits         = 0;
        ahb_wait_error    = 1'b0;
        ahb_guard         = 0;
        ahb_first_sample  = 1'b1;
        ahb_drive_address(0);
        return;
      end

      ahb_guard++;
      if (ahb_guard > 40 * (count + 1)) begin
        fail("AHB transfer never completed");
        ahb_data_index    = -1;
        ahb_address_index = count;
      end else if (ahb_hready !== 1'b1) begin
        if (ahb_check_first && ahb_first_sample)
          fail("HREADY low at the first edge after the fabric reset");
        ahb_first_sample = 1'b0;
        if (ahb_data_index >= 0) begin
          ahb_waits++;
          if (ahb_hresp === 1'b1)
            ahb_wait_error = 1'b1;
        end
        return;
      end
      ahb_first_sample = 1'b0;

      // Data phase ends at this edge
      if (ahb_data_index >= 0) begin
        ahb_finish_op(ahb_data_index);
        if (ahb_ops[ahb_data_index].poll &&
            (ahb_hrdata & ahb_ops[ahb_data_index].done_mask) === ahb_ops[ahb_data_index].done_value)
          while (ahb_ops.size() > ahb_address_index + 1)
            ahb_ops.pop_back();
        count = ahb_ops.size();
      end

      // Address phase of the next transfer was taken at this edge
      ahb_data_index = (ahb_address_index < count) ? ahb_address_index : -1;
      if (ahb_data_index >= 0) begin
        ahb_snapshot[ahb_data_index]   = '{det_in_seen, det_out_seen, reads_open_seen};
        ahb_address_ps[ahb_data_index] = now_ps();
      end
      ahb_address_index++;
      ahb_waits      = 0;
      ahb_wait_error = 1'b0;
      ahb_drive_address(ahb_address_index);
      if (ahb_data_index >= 0)
        drive_hwdata = ahb_ops[ahb_data_index].write ? ahb_ops[ahb_data_index].wdata : random_word();
      if (ahb_data_index < 0) begin
        ahb_ops.delete();
        ahb_started     = 1'b0;
        ahb_check_first = 1'b0;
        ahb_active     <= 1'b0;
      end
    endfunction

    static task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
      ahb_add(1'b1, addr, data, expect_error);
      ahb_run();
    endtask

    static task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
      ahb_add(1'b0, addr, 0, expect_error);
      ahb_run();
      data = ahb_result[0];
    endtask

    static task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected);
      ahb_add(1'b0, addr, 0, 1'b0, 1'b1, expected);
      ahb_run();
    endtask

    // ==========================================================================
    // Clock edges and fabric phase
    // ==========================================================================

    // Edge k of the core clock, rising for odd k
    static function automatic longint core_edge_ps(input longint index);
      return (index * period_fs + 1000) / 2000;
    endfunction

    // Next fabric edge, the fall 2 ns after a rise
    static function automatic longint fabric_edge_ps();
      return fabric_clk ? fabric_last_ps + FABRIC_HALF_PS : fabric_rise_ps;
    endfunction

    // Whole picoseconds, the bound of a phase offset
    static function automatic int core_period_ps();
      return int'(period_fs / 1000);
    endfunction

    // Latest rising core edge at or before a time
    static function automatic longint core_rise_at(input longint time_ps);
      longint index = time_ps * 2000 / period_fs;
      while (core_edge_ps(index + 1) <= time_ps)
        index++;
      while (index > 0 && core_edge_ps(index) > time_ps)
        index--;
      if (index % 2 == 0)
        index--;
      return index;
    endfunction

    // $realtime goes through a variable, because Verilator truncates it to
    // whole nanoseconds where it stands directly in a real product.
    static function automatic longint now_ps();
      realtime now;
      now = $realtime;
      return longint'(now * 1000.0);
    endfunction

    // Offset of the next rising fabric edge from the rising core edge before it
    static function automatic int fabric_phase();
      return int'(fabric_rise_ps - core_edge_ps(core_rise_at(fabric_rise_ps)));
    endfunction

    // Delays the next rising fabric edge once, so the low phase before it
    // grows and no cycle gets shorter
    static task automatic fabric_stretch(input longint delay_ps);
      if (delay_ps < 0)
        fail($sformatf("fabric clock stretch of %0d ps", delay_ps));
      else
        fabric_rise_ps += delay_ps;
    endtask

    // The simulator's time of each edge, against the time planned for it
    static function automatic void core_edge_made();
      longint at_ps = now_ps();
      if (at_ps != core_edge_ps(core_edges))
        fail($sformatf("core edge %0d at %0d ps, planned for %0d ps", core_edges, at_ps, core_edge_ps(core_edges)));
      if (core_edges <= CORE_DIGEST_EDGES)
        core_digest = (core_digest ^ at_ps) * 64'h0000_0100_0000_01B3;
      if (core_edges inside {1000, CORE_DIGEST_EDGES})
        core_edge_at[core_edges] = at_ps;
    endfunction

    // High phases of exactly 2 ns, low phases of 2 ns or stretched
    static function automatic void fabric_edge_made(input longint planned_ps);
      longint at_ps = now_ps();
      if (at_ps != planned_ps)
        fail($sformatf("fabric edge %0d at %0d ps, planned for %0d ps", fabric_edges, at_ps, planned_ps));
      if (fabric_edges > 1 && fabric_clk && at_ps - fabric_last_ps < FABRIC_HALF_PS)
        fail($sformatf("fabric low phase of %0d ps", at_ps - fabric_last_ps));
      if (!fabric_clk && at_ps - fabric_last_ps != FABRIC_HALF_PS)
        fail($sformatf("fabric high phase of %0d ps", at_ps - fabric_last_ps));
      fabric_last_ps = at_ps;
      if (fabric_edges <= FABRIC_DIGEST_EDGES)
        fabric_digest = (fabric_digest ^ at_ps) * 64'h0000_0100_0000_01B3;
      if (fabric_edges inside {10000, FABRIC_DIGEST_EDGES})
        fabric_edge_at[fabric_edges] = at_ps;
    endfunction

    // Waits out the work of a rising core edge in this time step, monitor
    // and drivers, nonblocking assignments included
    static task automatic after_core_edge();
      longint now   = now_ps();
      longint index = core_rise_at(now);
      if (core_edge_ps(index) == now)
        wait (core_edge_done >= index);
    endtask

    // The same for a rising fabric edge and the bus master
    static task automatic after_bus_edge();
      longint now = now_ps();
      longint index;
      if (fabric_rise_ps == now)
        index = fabric_edges + 1;
      else if (fabric_clk && fabric_last_ps == now)
        index = fabric_edges;
      else
        return;
      wait (bus_edge_done >= index);
    endtask

    // Moves the next rising fabric edge to offset_ps after a rising core edge
    static task automatic fabric_phase_set(input int offset_ps);
      longint index;
      longint target;
      if (offset_ps < 0 || offset_ps >= core_period_ps()) begin
        fail($sformatf("fabric phase of %0d ps outside 0 to %0d ps", offset_ps, core_period_ps() - 1));
        return;
      end
      index  = core_rise_at(fabric_rise_ps);
      target = core_edge_ps(index) + offset_ps;
      if (target < fabric_rise_ps)
        target = core_edge_ps(index + 2) + offset_ps;
      fabric_stretch(target - fabric_rise_ps);
    endtask

    // ==========================================================================
    // Register access
    // ==========================================================================

    static task automatic core_cycles(input int count);
      repeat (count) @(posedge core_clk);
      after_core_edge();
    endtask

    // Returns at the fall before the last of count (2 or more) rising edges,
    // so that a transfer asked for next starts at that edge
    static task automatic fabric_cycles(input int count);
      repeat (count - 1) @(posedge fabric_clk);
      @(negedge fabric_clk);
      after_core_edge();
    endtask

    static task automatic read_status(output logic [31:0] status);
      ahb_read(REG_STATUS, status);
    endtask

    static task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_reads,
                               input string what, input int interval = 0);
      logic [31:0] status;
      for (int i = 0; i < timeout_reads; i++) begin
        read_status(status);
        if ((status & mask) === value)
          return;
        if (interval > 0)
          core_cycles(interval);
      end
      fail($sformatf("timeout waiting for %s, STATUS %h", what, status));
    endtask

    // Idle means no phase and no command in flight; every response is in
    static task automatic wait_idle(input int timeout_reads = 400, input int interval = 20);
      wait_status(ST_PHASES | ST_PENDING, 32'd0, timeout_reads, "the idle phase", interval);
      dec_closed = 1'b1;
      det_closed = 1'b1;
      if (outstanding_reads() != 0)
        fail($sformatf("%0d read responses still missing when the phase ended", outstanding_reads()));
      for (int port = 0; port < PORTS; port++)
        expected_queue[port].delete();
      if (detect_active) begin
        if (det_in_count != detect_length / 2 || det_out_count != detect_length / 2)
          fail($sformatf("detector pass ended after %0d input and %0d output beats, %0d expected",
                         det_in_count, det_out_count, detect_length / 2));
        detect_active = 1'b0;
      end
    endtask

    static task automatic write_length(input int length);
      ahb_write(REG_LENGTH, 32'(length));
      length_register = length;
    endtask

    static task automatic command(input int code, input bit expect_error = 0);
      wait_status(ST_PENDING, 32'd0, 100, "CMD_PENDING to clear");
      ahb_write(REG_COMMAND, 32'(code), expect_error);
    endtask

    static task automatic run_clear();
      command(CMD_CLEAR);
      model_clear();
      wait_status(ST_CLEAR, ST_CLEAR, 100, "the clear phase");
      wait_idle();
    endtask

    static function automatic void expect_detect(input int source_mode, input int sink_mode);
      det_in_count      = 0;
      det_out_count     = 0;
      det_in_opened     = 1'b0;
      det_out_streaming = 1'b0;
      detect_length     = length_register;
      detect_active     = 1'b1;
      det_closed        = 1'b0;
      det_source_mode   = source_mode;
      det_sink_mode     = sink_mode;
    endfunction

    static task automatic start_detect(input int source_mode = 1, input int sink_mode = 1);
      expect_detect(source_mode, sink_mode);
      command(CMD_DETECT);
    endtask

    static task automatic run_detect(input int source_mode = 1, input int sink_mode = 1);
      int guard;
      start_detect(source_mode, sink_mode);
      guard = 0;
      while (det_in_count < detect_length / 2 || det_out_count < detect_length / 2) begin
        @(negedge core_clk);
        guard++;
        if (guard > 8 * detect_length + 2000) begin
          fail($sformatf("detector pass stalled after %0d input and %0d output beats", det_in_count, det_out_count));
          break;
        end
      end
      wait_idle();
    endtask

    static task automatic start_decode();
      decode_length = length_register;
      dec_closed    = 1'b0;
      command(CMD_DECODE);
    endtask

    static task automatic wait_decoder_open();
      int guard;
      guard = 0;
      while (dec_wr_ready[0] !== 1'b1) begin
        @(negedge core_clk);
        guard++;
        if (guard > 400) begin
          fail("decoder ports never opened");
          return;
        end
      end
    endtask

    static task automatic wait_requests_sent(input int timeout_cycles = 100000);
      int guard;
      guard = 0;
      while (pending_requests() != 0) begin
        @(negedge core_clk);
        guard++;
        if (guard > timeout_cycles) begin
          fail($sformatf("%0d decoder requests never accepted", pending_requests()));
          return;
        end
      end
    endtask

    static task automatic wait_responses(input int timeout_cycles = 2000);
      int guard;
      guard = 0;
      while (outstanding_reads() != 0) begin
        @(negedge core_clk);
        guard++;
        if (guard > timeout_cycles) begin
          fail($sformatf("%0d read responses never arrived", outstanding_reads()));
          for (int port = 0; port < PORTS; port++)
            expected_queue[port].delete();
          return;
        end
      end
    endtask

    static task automatic drain();
      wait_requests_sent();
      wait_responses();
    endtask

    static task automatic stop_decode();
      drain();
      command(CMD_STOP);
      wait_idle();
    endtask

    static task automatic check_sticky(input string where);
      logic [31:0] status;
      logic [3:0]  expected;
      core_cycles(30);
      fabric_cycles(4);
      read_status(status);
      expected = {sticky_dropped, sticky_cmd, sticky_addr, sticky_coef};
      if (status[11:8] !== expected)
        fail($sformatf("%s: STATUS error bits %b, expected %b", where, status[11:8], expected));
    endtask

    static task automatic clear_errors();
      command(CMD_CLEAR_ERRORS);
      wait_status(ST_PENDING | 32'hF00, 32'd0, 100, "CLEAR_ERRORS to act");
      sticky_coef    = 1'b0;
      sticky_addr    = 1'b0;
      sticky_cmd     = 1'b0;
      sticky_dropped = 1'b0;
    endtask

    static task automatic clear_irq_status();
      ahb_write(REG_IRQ_STATUS, 32'h3);
    endtask

    // ==========================================================================
    // Traffic, sweeps and spacing scans
    // ==========================================================================

    static function automatic int traffic_address();
      int addr;
      if (traffic_hot_percent > 0 && hot_symbols.size() > 0 && random_below(100) < traffic_hot_percent)
        return hot_symbols[random_below(hot_symbols.size())];
      if (traffic_error_permille > 0 && decode_length < MAX_LEN && random_below(1000) < traffic_error_permille)
        return decode_length + random_below(MAX_LEN - decode_length);
      addr = traffic_low + random_below(traffic_high - traffic_low);
      if (addr >= traffic_high)
        addr -= 8;
      return addr;
    endfunction

    static function automatic logic [4:0] traffic_coef();
      if (traffic_error_permille > 0 && random_below(1000) < traffic_error_permille)
        return 5'd0;
      return random_coef();
    endfunction

    static task automatic traffic_process();
      logic [31:0] vec;
      logic [4:0]  coef;
      while (traffic_on) begin
        @(negedge core_clk);

        // After the bus master, which draws from the same random source
        after_bus_edge();
        if (!traffic_on)
          break;
        for (int port = 0; port < PORTS; port++) begin
          if (write_queue[port].size() < 2 && random_below(100) < 2 * traffic_write_percent) begin
            vec  = random_vector();
            coef = traffic_coef();
            push_write(port, traffic_address(), coef, vec);
          end
          if (read_queue[port].size() < 2 && random_below(100) < 2 * (100 - traffic_write_percent)) begin
            coef = traffic_coef();
            push_read(port, traffic_address(), coef);
          end
        end
      end
    endtask

    static task automatic traffic_start(input int low, input int high);
      traffic_low  = low;
      traffic_high = high;
      traffic_on   = 1'b1;
      fork
        traffic_process();
      join_none
    endtask

    static task automatic traffic_stop();
      traffic_on = 1'b0;
      @(negedge core_clk);
    endtask

    static function automatic void drop_queued_requests();
      for (int port = 0; port < PORTS; port++) begin
        write_queue[port].delete();
        read_queue[port].delete();
      end
    endfunction

    // One request per port and direction, port p at addresses p + 8m
    static task automatic sweep(input bit writes, input int permille, output int span, output int idles);
      measure_reset();
      idle_permille = permille;
      @(negedge core_clk);
      for (int round = 0; round < SWEEP_ROUNDS; round++)
        for (int port = 0; port < PORTS; port++)
          if (writes)
            push_random_write(port, port + 8 * round);
          else
            push_read(port, port + 8 * round, random_coef());
      measuring = !writes;
      wait_requests_sent(4 * SWEEP_MESSAGES);
      wait_responses();
      measuring     = 1'b0;
      idle_permille = 0;
      idles         = idle_cycles;
      if (writes) begin
        span = int'(wr_last - wr_first + 1);
        if (wr_handshakes != SWEEP_MESSAGES)
          fail($sformatf("write sweep took %0d handshakes", wr_handshakes));
      end else begin
        span = int'(rd_last - rd_first + 1);
        if (rd_handshakes != SWEEP_MESSAGES)
          fail($sformatf("read sweep took %0d handshakes", rd_handshakes));
      end
    endtask

    // Write then read of one symbol, the read `spacing` edges later
    static task automatic spacing_trial(input int write_port, input int read_port, input int symbol, input int spacing,
                                 output int latency, output int actual);
      longint start;
      int     write_id;
      int     read_id;
      drain();
      core_cycles(12);
      @(negedge core_clk);
      start    = longint'(cycle) + 3;
      write_id = new_tag();
      read_id  = new_tag();
      push_random_write(write_port, symbol, start, write_id);
      push_read(read_port, symbol, random_coef(), start + spacing, read_id);
      drain();
      latency = tag_latency.exists(read_id) ? tag_latency[read_id] : -1;
      actual  = (tag_edge.exists(read_id) && tag_edge.exists(write_id)) ?
                int'(tag_edge[read_id] - tag_edge[write_id]) : -1;
      if (actual != spacing)
        fail($sformatf("spacing trial %0d ran at spacing %0d", spacing, actual));
    endtask

    static task automatic lone_read_latency(input int port, input int symbol, output int latency);
      int read_id;
      drain();
      core_cycles(12);
      @(negedge core_clk);
      read_id = new_tag();
      push_read(port, symbol, random_coef(), longint'(cycle) + 3, read_id);
      drain();
      latency = tag_latency.exists(read_id) ? tag_latency[read_id] : -1;
    endtask

    // Least spacing from which every read returns at the uncontended latency
    static task automatic spacing_scan(input int write_port, input int read_port, input int symbol,
                                input bit strict, output int visible);
      int uncontended;
      int latency [13];
      int actual;
      string line;

      lone_read_latency(read_port, symbol, uncontended);
      if (strict && uncontended != DESIGN_LATENCY)
        fail($sformatf("uncontended read latency %0d, %0d specified", uncontended, DESIGN_LATENCY));
      line = "";
      for (int spacing = 0; spacing <= 12; spacing++) begin
        spacing_trial(write_port, read_port, symbol, spacing, latency[spacing], actual);
        line = {line, $sformatf(" %0d:%0d", spacing, latency[spacing])};
      end
      note($sformatf("write port %0d, read port %0d, symbol %0d: spacing:latency%s", write_port, read_port, symbol, line));

      visible = 99;
      for (int spacing = 12; spacing >= 1; spacing--) begin
        if (latency[spacing] != uncontended)
          break;
        visible = spacing;
      end
      if (strict) begin
        for (int spacing = DESIGN_VISIBLE; spacing <= 12; spacing++)
          if (latency[spacing] != DESIGN_LATENCY)
            fail($sformatf("read at spacing %0d after a write returned after %0d cycles, %0d specified",
                           spacing, latency[spacing], DESIGN_LATENCY));
      end
    endtask

    // ==========================================================================
    // Directed sequences
    // ==========================================================================

    static function automatic void step_write(input int port, input int addr, input int at, input bit ordered = 0);
      step_t step;
      step.write   = 1'b1;
      step.port    = port;
      step.addr    = addr;
      step.at      = at;
      step.latency = 0;
      step.ordered = ordered;
      step.coef    = 5'd0;
      step.vec     = 32'd0;
      step.tag     = 0;
      steps.push_back(step);
    endfunction

    static function automatic void step_read(input int port, input int addr, input int at, input int latency);
      step_t step;
      step.write   = 1'b0;
      step.port    = port;
      step.addr    = addr;
      step.at      = at;
      step.latency = latency;
      step.ordered = 1'b0;
      step.coef    = 5'd0;
      step.vec     = 32'd0;
      step.tag     = 0;
      steps.push_back(step);
    endfunction

    static function automatic bit well_formed(input logic [31:0] vec);
      if (vec == 32'd0)
        return 1'b0;
      for (int i = 0; i < 4; i++)
        for (int j = i + 1; j < 4; j++)
          if (vec_index(vec, i) == vec_index(vec, j))
            return 1'b0;
      for (int entry = 1; entry < 3; entry++)
        if (vec_magnitude(vec, entry) > vec_magnitude(vec, entry + 1))
          return 1'b0;
      return 1'b1;
    endfunction

    // Every write must change what a read of its symbol returns, or a read
    // that missed it would still match. An ordered write must also change
    // the result when it is merged ahead of the write before it.
    static function automatic void choose_step_values(input string name);
      logic [31:0] stored   [int];
      logic [31:0] earlier  [int];
      logic [31:0] incoming [int];
      logic [31:0] vec;
      logic [31:0] scaled;
      logic [31:0] after;
      logic [31:0] swapped;
      logic [31:0] d;
      logic [4:0]  coef;
      int          symbol;
      bit          found;

      foreach (steps[i]) begin
        symbol = steps[i].addr;
        if (!stored.exists(symbol)) begin
          if (d_count[symbol] != 1 || e_count[symbol] != 1)
            fail($sformatf("%s: D or E of symbol %h not known to the model", name, 13'(symbol)));
          stored[symbol] = e_cand[symbol][0];
        end
        if (!steps[i].write) begin
          steps[i].coef = random_coef();
          continue;
        end

        d     = d_cand[symbol][0];
        found = 1'b0;
        for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
          coef = random_coef();
          vec  = random_vector();
          if (!well_formed(vec))
            continue;
          scaled = vec_scale(vec, gf_inv(coef));
          after  = merge(stored[symbol], scaled);
          found  = (merge(d, after) !== merge(d, stored[symbol]));
          if (found && steps[i].ordered) begin
            if (!incoming.exists(symbol))
              found = 1'b0;
            else begin
              swapped = merge(merge(earlier[symbol], scaled), incoming[symbol]);
              found   = (merge(d, swapped) !== merge(d, after));
            end
          end
        end
        if (!found)
          fail($sformatf("%s: no write vector for symbol %h changes the read%s", name, 13'(symbol),
                         pick(steps[i].ordered, " in both merge orders", "")));
        steps[i].coef    = coef;
        steps[i].vec     = vec;
        earlier[symbol]  = stored[symbol];
        incoming[symbol] = scaled;
        stored[symbol]   = after;
      end
    endfunction

    // Steps at their planned edges, reads at their stated latencies
    static task automatic run_steps(input string name);
      longint start;
      int     handshake;
      int     latency;
      string  line;

      drain();
      core_cycles(20);
      @(negedge core_clk);
      choose_step_values(name);
      start = longint'(cycle) + 3;
      foreach (steps[i]) begin
        steps[i].tag = new_tag();
        if (steps[i].write)
          push_write(steps[i].port, steps[i].addr, steps[i].coef, steps[i].vec, start + steps[i].at, steps[i].tag);
        else
          push_read(steps[i].port, steps[i].addr, steps[i].coef, start + steps[i].at, steps[i].tag);
      end
      drain();

      line = "";
      foreach (steps[i]) begin
        handshake = tag_edge.exists(steps[i].tag) ? int'(tag_edge[steps[i].tag] - start) : -1;
        if (handshake != steps[i].at) begin
          fail($sformatf("%s: %s of %h on port %0d handshook at edge %0d, planned %0d", name,
                         pick(steps[i].write, "write", "read"), 13'(steps[i].addr), steps[i].port, handshake, steps[i].at));
          continue;
        end
        if (steps[i].write)
          continue;
        latency = tag_latency.exists(steps[i].tag) ? tag_latency[steps[i].tag] : -1;
        line = {line, $sformatf(" %0d", latency)};
        if (latency != steps[i].latency)
          fail($sformatf("%s: read of %h on port %0d, handshake at edge %0d: response at latency %0d, %0d specified",
                         name, 13'(steps[i].addr), steps[i].port, steps[i].at, latency, steps[i].latency));
      end
      note($sformatf("%s: read latencies%s", name, line));
      steps.delete();
    endtask

    // ==========================================================================
    // Edge record of the reset trials
    // ==========================================================================

    static function automatic void record_start();
      core_rises.delete();
      fabric_rises.delete();
      fabric_reset_at.delete();
      pin_fall_ps = -1;
      pin_rise_ps = -1;
      edge_record = 1'b1;
    endfunction

    // Last recorded core edge at or before a time, -1 if none
    static function automatic int core_at_or_before(input longint time_ps);
      int index;
      index = -1;
      foreach (core_rises[i])
        if (core_rises[i] <= time_ps)
          index = i;
      return index;
    endfunction

    static function automatic longint core_rise(input int index);
      if (index < 0 || index >= core_rises.size()) begin
        fail($sformatf("core edge %0d asked of a record of %0d edges", index, core_rises.size()));
        return 0;
      end
      return core_rises[index];
    endfunction

    // C(k) and R(k) of the trial in hand
    static function automatic longint edge_c(input int k);
      return core_rise(trial_c0 + k);
    endfunction

    static function automatic longint edge_r(input int k);
      return core_rise(trial_r1 + k - 1);
    endfunction

    // The k-th core edge after a time
    static function automatic longint core_after(input longint time_ps, input int k = 1);
      return core_rise(core_at_or_before(time_ps) + k);
    endfunction

    static function automatic longint fabric_after(input longint time_ps);
      foreach (fabric_rises[i])
        if (fabric_rises[i] > time_ps)
          return fabric_rises[i];
      fail($sformatf("no fabric edge recorded after %0d ps", time_ps));
      return 0;
    endfunction

    // Whether a fabric edge lies after low and at or before high
    static function automatic bit fabric_between(input longint low, input longint high);
      foreach (fabric_rises[i])
        if (fabric_rises[i] > low && fabric_rises[i] <= high)
          return 1'b1;
      return 1'b0;
    endfunction

    // W from the address phase of the write, then C0, n, F1, R1, X and Y
    static function automatic void measure_trial(input longint address_ps);
      trial_w  = fabric_after(address_ps);
      trial_c0 = core_at_or_before(trial_w);
      trial_f1 = fabric_after(edge_c(4));
      trial_n  = (pin_fall_ps < 0) ? 0 : core_at_or_before(pin_fall_ps - 1) - trial_c0;
      trial_r1 = (pin_rise_ps < 0) ? 0 : core_at_or_before(pin_rise_ps) + 1;
      trial_x  = -1;
      trial_y  = -1;
      foreach (fabric_rises[i])
        if (fabric_reset_at[i]) begin
          if (trial_x < 0)
            trial_x = fabric_rises[i];
          trial_y = fabric_rises[i];
        end
      if (pin_fall_ps >= 0 && core_at_or_before(pin_fall_ps) != core_at_or_before(pin_fall_ps - 1))
        fail($sformatf("core reset pin fell on a core edge at %0d ps", pin_fall_ps));
      if (pin_rise_ps >= 0 && core_at_or_before(pin_rise_ps) != core_at_or_before(pin_rise_ps - 1))
        fail($sformatf("core reset pin rose on a core edge at %0d ps", pin_rise_ps));
    endfunction

    // Closest approach of a fabric edge to a core edge between two times
    static function automatic longint closest_edges(input longint low, input longint high);
      longint closest;
      longint distance;
      closest = 1000000;
      foreach (fabric_rises[i])
        if (fabric_rises[i] >= low && fabric_rises[i] <= high)
          foreach (core_rises[j]) begin
            distance = fabric_rises[i] - core_rises[j];
            if (distance < 0)
              distance = -distance;
            if (distance < closest)
              closest = distance;
          end
      return closest;
    endfunction

    // A bit that rises in the core at rise_ps and stays set raises
    // IRQ_STATUS.ERROR after the last fabric reset edge when the fabric sees
    // it clear and then set at two edges out of reset. The fabric sees the
    // core as it stood just before 8 ns ahead of its edge, and the history
    // after a reset edge is all ones.
    static function automatic bit rise_after_reset(input longint rise_ps);
      for (int i = 1; i < fabric_rises.size(); i++)
        if (fabric_rises[i] > trial_y && !fabric_reset_at[i] && !fabric_reset_at[i - 1] &&
            rise_ps < fabric_rises[i] - 8000 && !(rise_ps < fabric_rises[i - 1] - 8000))
          return 1'b1;
      return 1'b0;
    endfunction

    // DONE after the last fabric reset edge: two successive edges out of
    // reset, the first seeing the phase running and the second ended
    static function automatic bit done_after_reset(input longint start_ps, input longint end_ps);
      longint first;
      longint second;
      for (int i = 1; i < fabric_rises.size(); i++) begin
        first  = fabric_rises[i - 1] - 8000;
        second = fabric_rises[i] - 8000;
        if (fabric_rises[i - 1] > trial_y && !fabric_reset_at[i - 1] && !fabric_reset_at[i] &&
            start_ps < first && !(end_ps < first) && end_ps < second)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Phase of sweep point step: spread over one core period, then moved in
    // 10 ps steps until no fabric edge of the trial comes within 10 ps of a
    // core edge C(-6) to C(last_edge)
    static function automatic int sweep_phase(input int step, input int steps, input int last_edge);
      real period;
      real phase;
      real clash;
      bit  clear;
      period = real'(period_fs) / 1000.0;
      for (int shift = 0; shift < 40; shift++) begin
        phase = (step + 0.5) * period / steps + ((shift % 2 == 1) ? -10.0 : 10.0) * ((shift + 1) / 2);
        clear = (phase >= 10.0 && phase <= period - 10.0);
        for (int m = -6; m <= last_edge && clear; m++) begin
          clash = m * period - 4000.0 * $floor(m * period / 4000.0);
          if (phase - clash < 10.0 && clash - phase < 10.0)
            clear = 1'b0;
        end
        if (clear)
          return int'(phase);
      end
      fail($sformatf("no clear phase for sweep point %0d of %0d", step, steps));
      return int'((step + 0.5) * period / steps);
    endfunction

    // Sets the fabric clock so that a write started at the next rising
    // fabric edge ends its wait state phase_ps after a core edge, or leaves
    // it free for a negative phase, and returns that edge (W). Core edges lie
    // whole picoseconds apart, so W may land 1 ps off the phase asked for.
    // The task returns at a falling fabric edge.
    static task automatic place_write(input int phase_ps, output longint w);
      longint index;
      longint target;
      longint offset;
      longint placed;
      @(negedge fabric_clk);
      if (phase_ps >= 0) begin
        index = core_rise_at(fabric_rise_ps + 12000);
        forever begin
          target = core_edge_ps(index) + phase_ps - 12000;
          offset = target - core_edge_ps(core_rise_at(target));
          if (offset < core_period_ps())
            break;
          index += 2;
        end
        fabric_phase_set(int'(offset));
        placed = fabric_rise_ps + 12000 - core_edge_ps(core_rise_at(fabric_rise_ps + 12000));
        if (placed - phase_ps > 2 || phase_ps - placed > 2)
          fail($sformatf("fabric phase %0d ps placed W %0d ps after a core edge, %0d ps planned", offset, placed, phase_ps));
        @(posedge fabric_clk);
        @(negedge fabric_clk);
      end
      w = fabric_rise_ps + 8000;
    endtask

    // Falling core edge after the rising edge at a given time
    static task automatic fall_after_core_edge(input longint time_ps);
      if (now_ps() >= time_ps)
        fail($sformatf("core edge at %0d ps already passed at %0d ps", time_ps, now_ps()));
      while (now_ps() < time_ps)
        @(posedge core_clk);
      @(negedge core_clk);
    endtask

    // The core reset pin falls 0.37 ns after C(fall_edge) and rises 0.41 ns
    // after C(fall_edge + hold), for a write whose wait state ends at W. The
    // request is set between edges, so the pin process sees it at the next
    // edge whatever the order of processes.
    static task automatic pin_around(input longint w, input int fall_edge, input int hold);
      longint index;
      index = core_rise_at(w);
      fall_after_core_edge(core_edge_ps(index + 2 * (fall_edge - 1)));
      reset_request = 1'b0;
      fall_after_core_edge(core_edge_ps(index + 2 * (fall_edge + hold - 1)));
      reset_request = 1'b1;
      wait (core_rst_n === 1'b1);
    endtask

    // ahb_hresetn low at fabric edges first to last, counted from the
    // master's first edge (0), which follows the caller's falling edge
    static task automatic fabric_reset_edges(input int first, input int last);
      int passed;
      passed = -1;
      while (passed < first - 2) begin
        @(posedge fabric_clk);
        passed++;
      end
      if (passed >= 0)
        @(negedge fabric_clk);
      drive_hresetn = 1'b0;
      while (passed < last - 1) begin
        @(posedge fabric_clk);
        passed++;
      end
      @(negedge fabric_clk);
      drive_hresetn = 1'b1;
    endtask

    static function automatic logic [2:0] phase_of(input int code);
      case (code)
        CMD_CLEAR:  return 3'b001;
        CMD_DETECT: return 3'b010;
        CMD_DECODE: return 3'b100;
        default:    return 3'b000;
      endcase
    endfunction

    static function automatic string outcome_name(input int outcome);
      case (outcome)
        OUTCOME_ACTED:   return "acted";
        OUTCOME_DROPPED: return "dropped";
        OUTCOME_BOTH:    return "acted and dropped";
        default:         return "neither";
      endcase
    endfunction

    // ==========================================================================
    // Start-up and resets
    // ==========================================================================

    static task automatic startup();
      for (int symbol = 0; symbol < MAX_LEN; symbol++) begin
        d_count[symbol]     = 0;
        e_count[symbol]     = 0;
        d_version[symbol]   = 0;
        e_version[symbol]   = 0;
        det_in_edge[symbol] = -1;
      end
      for (int port = 0; port < PORTS; port++) begin
        write_tag[port] = 0;
        read_tag[port]  = 0;
      end
      measure_reset();
      dec_closed = 1'b1;
      det_closed = 1'b1;

      // Both resets from the start, checks from the fourth core edge on
      core_cycles(3);
      @(negedge core_clk);
      checks_enabled <= 1'b1;
      core_cycles(1);
      fabric_cycles(4);
      @(negedge fabric_clk);
      drive_hresetn = 1'b1;
      core_cycles(6);
      core_reset_release();
      wait_status(32'hFFFF_FFFF, 32'd0, 50, "STATUS to settle after reset");
    endtask

    // The reset has reached the ports: whatever is in flight is dropped
    static function automatic void core_reset_fell();
      model_core_reset();
      rule_reset();
      dec_closed     = 1'b1;
      det_closed     = 1'b1;
      reset_at_ports = 1'b1;
    endfunction

    // The pin falls fall_offset_ns after the next core edge, and the task
    // returns once the ports are closed. A request made in the time step of
    // an edge is taken at the edge after it.
    static task automatic core_reset_assert();
      reset_request <= 1'b0;
      wait (core_rst_n === 1'b0 && reset_at_ports);
      #0.1;
    endtask

    static task automatic core_reset_release();
      reset_request <= 1'b1;
      wait (core_rst_n === 1'b1);
    endtask

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    static task automatic test_workload();
      int edge_write;
      int edge_read;
      int read_latency;
      int merge_visible;
      int detector_in;
      int detector_out;
      int span;
      int idles;
      int tags [4];
      int short_length;

      run_clear();

      // Detector pass from an empty E
      run_detect(1, 1);
      detector_in  = int'(det_in_last - det_in_first + 1);
      detector_out = int'(det_out_last - det_out_first + 1);

      // Contention-free sweeps
      start_decode();
      sweep(1'b1, 0, edge_write, idles);
      sweep(1'b0, 0, edge_read, idles);
      read_latency = max_latency;
      note($sformatf("sweeps: writes %0d cycles, reads %0d cycles, longest read %0d cycles",
                     edge_write, edge_read, read_latency));

      // The same sweeps with idle cycles
      sweep(1'b1, 8, span, idles);
      note($sformatf("write sweep with %0d idle cycles: %0d cycles", idles, span));
      if (span > BOUND_EDGE + IDLE_COST * idles)
        fail($sformatf("write sweep with %0d idle cycles took %0d cycles, bound %0d", idles, span,
                       BOUND_EDGE + IDLE_COST * idles));
      sweep(1'b0, 8, span, idles);
      note($sformatf("read sweep with %0d idle cycles: %0d cycles", idles, span));
      if (span > BOUND_EDGE + IDLE_COST * idles)
        fail($sformatf("read sweep with %0d idle cycles took %0d cycles, bound %0d", idles, span,
                       BOUND_EDGE + IDLE_COST * idles));

      // Merge visibility
      spacing_scan(2, 6, 8 * 300 + 3, 1'b0, merge_visible);
      stop_decode();

      // Second pass, E now holds the sweeps
      run_detect(1, 1);

      // Short codeword
      short_length = 6002;
      write_length(short_length);
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();
      @(negedge core_clk);
      for (int i = 0; i < 4; i++) begin
        push_random_write(i, short_length - 2 + i);
        tags[i] = new_tag();
      end
      core_cycles(12);
      @(negedge core_clk);
      for (int i = 0; i < 4; i++)
        push_read(4 + i, short_length - 2 + i, random_coef(), 0, tags[i]);
      drain();
      for (int i = 2; i < 4; i++)
        if (!tag_value.exists(tags[i]) || tag_value[tags[i]] !== 32'd0)
          fail($sformatf("read of symbol %0d beyond the codeword did not return EMPTY", short_length - 2 + i));
      for (int i = 0; i < 2; i++)
        if (!tag_value.exists(tags[i]) || tag_value[tags[i]] === 32'd0)
          fail($sformatf("read of symbol %0d inside the codeword returned EMPTY", short_length - 2 + i));
      for (int round = 0; round < 64; round++)
        for (int port = 0; port < PORTS; port++) begin
          push_random_write(port, short_length - 256 + 8 * (round % 32) + port);
          push_read(port, short_length - 256 + 8 * ((round + 7) % 32) + port, random_coef());
        end
      stop_decode();
      check_sticky("after the short codeword");
      clear_errors();

      // Symbols past the short codeword, read at full length
      write_length(MAX_LEN);
      start_decode();
      for (int symbol = short_length - 64; symbol < short_length + 192; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();
      check_sticky("after reading past the short codeword");

      $display("FIGURE edge_write_cycles %0d", edge_write);
      $display("FIGURE edge_read_cycles %0d", edge_read);
      $display("FIGURE read_latency_cycles %0d", read_latency);
      $display("FIGURE merge_visible_cycles %0d", merge_visible);
      $display("FIGURE detector_in_cycles %0d", detector_in);
      $display("FIGURE detector_out_cycles %0d", detector_out);
      if (edge_write > BOUND_EDGE)
        fail($sformatf("edge_write_cycles %0d over its bound %0d", edge_write, BOUND_EDGE));
      if (edge_read > BOUND_EDGE)
        fail($sformatf("edge_read_cycles %0d over its bound %0d", edge_read, BOUND_EDGE));
      if (LANES == 2 && read_latency > BOUND_LATENCY)
        fail($sformatf("read_latency_cycles %0d over its bound %0d", read_latency, BOUND_LATENCY));
      if (merge_visible > BOUND_VISIBLE)
        fail($sformatf("merge_visible_cycles %0d over its bound %0d", merge_visible, BOUND_VISIBLE));
      if (detector_in > BOUND_DETECTOR)
        fail($sformatf("detector_in_cycles %0d over its bound %0d", detector_in, BOUND_DETECTOR));
      if (detector_out > BOUND_DETECTOR)
        fail($sformatf("detector_out_cycles %0d over its bound %0d", detector_out, BOUND_DETECTOR));
    endtask

    // ==========================================================================
    // Test: visibility
    // ==========================================================================

    static task automatic test_visibility();
      int visible;
      int latency;
      int actual;
      int symbol;

      run_clear();
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();

      spacing_scan(0, 0, 5,           1'b1, visible);
      spacing_scan(3, 6, 8 * 77 + 6,  1'b1, visible);
      spacing_scan(7, 1, 8 * 200 + 1, 1'b1, visible);
      note($sformatf("merge visible from spacing %0d", visible));

      // A write to the other vector of the E word must not be lost
      for (int spacing = 0; spacing <= 12; spacing++) begin
        longint start;
        symbol = 8 * 40 + 4;
        drain();
        core_cycles(12);
        @(negedge core_clk);
        start = longint'(cycle) + 3;
        push_random_write(2, symbol, start);
        push_random_write(5, symbol + 4096, start + spacing);
        push_read(1, symbol, random_coef(), start + spacing + 1);
        push_read(3, symbol + 4096, random_coef(), start + spacing + 1);
        drain();
      end
      stop_decode();
    endtask

    // ==========================================================================
    // Test: contention on one lane
    // ==========================================================================

    static task automatic contention_pair(input int pattern, input int distance, input int s0, input int s1);
      longint start;
      int     ports [4];
      for (int i = 0; i < 4; i++) begin
        bit again;
        do begin
          ports[i] = random_below(PORTS);
          again = 1'b0;
          for (int j = 0; j < i; j++)
            if (ports[j] == ports[i])
              again = 1'b1;
        end while (again);
      end
      drain();
      core_cycles(2);
      @(negedge core_clk);
      start = longint'(cycle) + 3;
      case (pattern)
        0: begin
          push_random_write(ports[0], s0, start);
          push_read(ports[1], s0, random_coef(), start + distance);
        end
        1: begin
          push_random_write(ports[0], s0, start);
          push_random_write(ports[1], s0, start + distance);
          push_read(ports[2], s0, random_coef(), start + distance + 1);
        end
        2: begin
          push_random_write(ports[0], s0, start);
          push_random_write(ports[1], s1, start + distance);
          push_read(ports[2], s0, random_coef(), start + distance + 1);
          push_read(ports[3], s1, random_coef(), start + distance + 1);
        end
        3: begin
          push_read(ports[0], s0, random_coef(), start);
          push_random_write(ports[1], s0, start + distance);
          push_read(ports[2], s0, random_coef(), start + distance);
        end
        default: begin
          push_random_write(ports[0], s0, start);
          push_read(ports[1], s1, random_coef(), start + distance);
          push_random_write(ports[2], s1, start + distance);
          push_read(ports[3], s0, random_coef(), start + distance + 2);
        end
      endcase
    endtask

    // Traces of the request order protocol model. 0x0000 and 0x1000 share
    // an E word of lane 0 in slice 0, 0x0010 shares their bank, 0x0008 is in
    // the other bank, and 0x0001 is in lane 0 of slice 1.
    static task automatic protocol_cases();
      int spacing_latency [7] = '{16, 15, 14, 13, 12, 11, 9};

      // L1, an idle cycle costs two bank waits
      step_write(random_below(PORTS), 'h0000, 0);
      step_read (random_below(PORTS), 'h0008, 1, 9);
      step_write(random_below(PORTS), 'h0010, 2);
      step_read (random_below(PORTS), 'h0008, 3, 9);
      step_read (random_below(PORTS), 'h1000, 5, 13);
      run_steps("case L1");

      // L2, rules applied again after the bank wait
      step_write(random_below(PORTS), 'h0000, 0);
      step_write(random_below(PORTS), 'h0010, 2);
      step_read (random_below(PORTS), 'h0000, 5, 13);
      run_steps("case L2");

      // L4, bank waits after one idle cycle
      step_write(random_below(PORTS), 'h0000, 0);
      step_read (random_below(PORTS), 'h0008, 2, 9);
      step_write(random_below(PORTS), 'h0010, 3);
      step_read (random_below(PORTS), 'h0008, 4, 9);
      step_write(random_below(PORTS), 'h0000, 5);
      step_read (random_below(PORTS), 'h0008, 6, 11);
      step_read (random_below(PORTS), 'h1000, 7, 11);
      step_read (random_below(PORTS), 'h0008, 8, 11);
      step_read (random_below(PORTS), 'h0000, 9, 14);
      run_steps("case L4");

      // L3, banks alternating every edge meet no wait
      step_write(random_below(PORTS), 'h0000, 0);
      for (int i = 1; i <= 5; i++)
        step_read(random_below(PORTS), (i % 2 == 1) ? 'h0008 : 'h1000, i, 9);
      step_read(random_below(PORTS), 'h0000, 6, 9);
      run_steps("case L3");

      // Write then read of one symbol, each spacing in a lane of its own
      for (int spacing = 0; spacing <= 6; spacing++) begin
        step_write(random_below(PORTS), 'h0200 + spacing, 0);
        step_read (random_below(PORTS), 'h0200 + spacing, spacing, spacing_latency[spacing]);
        run_steps($sformatf("spacing %0d", spacing));
      end

      // P1, a batch issues its write before its read
      step_write(0, 'h0000, 0);
      step_read (0, 'h0000, 0, 16);
      run_steps("case P1");

      // P2, the next batch waits for the head batch in every lane
      step_write(0, 'h0000, 0);
      step_read (0, 'h0000, 0, 16);
      step_read (0, 'h0001, 1, 16);
      run_steps("case P2");

      // P3, two writes of one symbol in one batch, port 0 first
      step_write(0, 'h0000, 0);
      step_write(1, 'h0000, 0, 1'b1);
      step_read (0, 'h0000, 0, 23);
      run_steps("case P3");

      // P4, the longest wait of the batch queue
      step_write(0, 'h0001, 0);
      step_read (0, 'h1000, 0, 9);
      step_read (1, 'h0001, 0, 16);
      run_steps("case P4");
    endtask

    static task automatic test_contention();
      int          lane;
      int          s0;
      int          s1;
      longint      start;
      longint      port_time;
      longint      at_edge;
      logic [31:0] vec;
      logic [4:0]  coef;

      run_clear();
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();
      protocol_cases();

      // Hot symbols of one lane: one E word, its bank neighbour, other words
      lane = random_below(8);
      s0   = lane + 8 * random_below(500);
      s1   = s0 + 4096;
      hot_symbols.delete();
      hot_symbols.push_back(s0);
      hot_symbols.push_back(s1);
      hot_symbols.push_back(s0 ^ 8);
      hot_symbols.push_back((s0 + 16) % 4096);
      hot_symbols.push_back((s0 + 16) % 4096 + 4096);
      hot_symbols.push_back((s0 + 24) % 4096);
      note($sformatf("contention on lane %0d, symbols %0d and %0d", lane, s0, s1));

      // Pairs 0 to 20 edges apart
      for (int distance = 0; distance <= 20; distance++)
        for (int pattern = 0; pattern < 5; pattern++)
          contention_pair(pattern, distance, s0, (pattern == 2 || pattern == 4) ? s1 : s0);

      // Every port at once
      for (int trial = 0; trial < 40; trial++) begin
        drain();
        @(negedge core_clk);
        start = longint'(cycle) + 3;

        // Random arguments one a statement, the last argument first
        for (int port = 0; port < PORTS; port++) begin
          at_edge = start + random_below(2);
          vec     = random_vector();
          coef    = random_coef();
          push_write(port, hot_symbols[random_below(3)], coef, vec, at_edge);
          at_edge = start + random_below(3);
          coef    = random_coef();
          push_read(port, hot_symbols[random_below(3)], coef, at_edge);
        end
      end

      // Hot traffic, 1 to 20 edges between requests on each port
      drain();
      @(negedge core_clk);
      start = longint'(cycle) + 3;
      for (int port = 0; port < PORTS; port++) begin
        port_time = start + random_below(4);
        for (int i = 0; i < 120; i++) begin
          port_time += 1 + random_below(20);
          vec        = random_vector();
          coef       = random_coef();
          push_write(port, hot_symbols[random_below(hot_symbols.size())], coef, vec, port_time);
        end
        port_time = start + random_below(4);
        for (int i = 0; i < 120; i++) begin
          port_time += 1 + random_below(20);
          coef       = random_coef();
          push_read(port, hot_symbols[random_below(hot_symbols.size())], coef, port_time);
        end
      end
      drain();

      // Final state of the hot symbols
      @(negedge core_clk);
      foreach (hot_symbols[i])
        push_read(i % PORTS, hot_symbols[i], random_coef());
      stop_decode();
    endtask

    // ==========================================================================
    // Test: random traffic
    // ==========================================================================

    static task automatic test_random();
      int         short_length;
      logic [4:0] coef;

      run_clear();
      run_detect(1, 1);

      // Mixed traffic with errors and random valid patterns
      write_length(6000 + 2 * random_below(1097));
      start_decode();
      hot_symbols.delete();
      for (int i = 0; i < 6; i++)
        hot_symbols.push_back(random_below(length_register));
      traffic_error_permille = 30;
      traffic_hot_percent    = 15;
      idle_permille          = 300;
      traffic_start(0, length_register);
      core_cycles(2500);
      traffic_stop();
      idle_permille = 0;
      stop_decode();
      check_sticky("after random traffic");
      clear_errors();
      check_sticky("after CLEAR_ERRORS");

      // Second round, full length, writes dominating
      write_length(MAX_LEN);
      start_decode();
      traffic_write_percent = 70;
      idle_permille         = 150;
      traffic_start(0, MAX_LEN);
      core_cycles(2000);
      traffic_stop();
      idle_permille = 0;
      stop_decode();
      check_sticky("after full-length traffic");
      clear_errors();

      // Detector pass with gaps on both sides
      short_length = 1000 + 2 * random_below(500);
      write_length(short_length);
      run_detect(2, 2);

      // Read across the end of the short pass
      write_length(MAX_LEN);
      start_decode();
      for (int symbol = short_length - 100; symbol < short_length + 100; symbol++) begin
        coef = random_coef();
        push_read(random_below(PORTS), symbol, coef);
      end
      stop_decode();

      // Detector output against the final E
      write_length(4096);
      run_detect(1, 2);
    endtask

    // ==========================================================================
    // Test: core reset alone
    // ==========================================================================

    // The pin falls at a given point of the cycle in a stream that keeps
    // ready high: writes on ports 0 to 3 and reads on 4 to 7, each port in
    // its own lane and alternating banks
    static task automatic core_reset_in_traffic(input real fraction, input int base);
      int taken;

      start_decode();
      wait_decoder_open();
      @(negedge core_clk);
      for (int round = 0; round < 200; round++)
        for (int port = 0; port < PORTS; port++)
          if (port < PORTS / 2)
            push_random_write(port, base + port + 8 * (round % 128));
          else
            push_read(port, base + port + 8 * (round % 128), random_coef());
      core_cycles(150);
      fall_offset_ns = fraction * period_ns;
      core_reset_assert();
      taken = reset_edge_handshakes;
      drop_queued_requests();
      note($sformatf("core reset %0.3f ns after an edge: %0d requests taken at the two edges after the fall",
                     fall_offset_ns, taken));
      if (taken == 0)
        fail($sformatf("no request taken at the two edges after a core reset %0.3f ns after an edge", fall_offset_ns));
      fall_offset_ns = 0.37;
      core_cycles(10);
      core_reset_release();
      core_cycles(40);
      wait_status(32'hFFFF_FFFF, 32'd0, 20, "STATUS idle after the core reset in traffic");

      // Held requests, then the whole range
      start_decode();
      wait_decoder_open();
      drain();
      for (int symbol = base; symbol < base + 1024; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();
    endtask

    static task automatic test_core_reset();
      logic [31:0] status;
      logic [4:0]  coef;
      int          accepted_before;
      real         fractions [5] = '{0.06, 0.27, 0.5, 0.73, 0.94};

      run_clear();
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();

      // A sticky error that the reset must clear
      @(negedge core_clk);
      push_write(0, 10, 5'd0, random_vector());
      drain();
      check_sticky("before the core reset");
      clear_irq_status();

      // Decode traffic, then the pin falls
      idle_permille = 100;
      traffic_start(0, MAX_LEN);
      core_cycles(400);
      traffic_stop();
      core_reset_assert();
      drop_queued_requests();
      idle_permille = 0;

      // Held requests so that an access stands in the first cycle after release
      push_read(0, 77, random_coef());
      push_random_write(1, 78);
      push_read(7, 78, random_coef());

      // The fabric runs on
      wait_status(ST_CORE_RESET, ST_CORE_RESET, 20, "STATUS.CORE_RESET");
      ahb_expect(REG_ID, ID_VALUE);
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      core_cycles(10);
      core_reset_release();
      accepted_before = handshake_total;
      @(posedge core_clk);
      if (dec_rd_valid[0] !== 1'b1 || dec_wr_valid[1] !== 1'b1)
        fail("no decoder request stands in the first cycle after the core reset");

      // Ports stay closed in IDLE
      core_cycles(40);
      wait_status(32'hFFFF_FFFF, 32'd0, 20, "STATUS idle and clean after the core reset");
      if (handshake_total != accepted_before)
        fail("a decoder request was accepted after the core reset without a new DECODE");
      ahb_read(REG_IRQ_STATUS, status);
      if (status[0] !== 1'b1)
        fail("IRQ_STATUS.DONE not set when the core reset ended the decode phase");
      clear_irq_status();

      // Held requests served after a new DECODE; the store survived
      start_decode();
      wait_decoder_open();
      drain();
      for (int symbol = 0; symbol < MAX_LEN; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();

      // Falls across the cycle in full traffic
      foreach (fractions[i])
        core_reset_in_traffic(fractions[i], 1024 * i);

      // Core reset in the middle of a detector pass
      start_detect(1, 1);
      while (det_in_count < 1500)
        @(negedge core_clk);
      fall_offset_ns = 0.85 * period_ns;
      core_reset_assert();
      if (reset_edge_handshakes == 0)
        fail("no detector beat at the two edges after the core reset fell in the detector pass");
      fall_offset_ns = 0.37;
      core_cycles(20);
      core_reset_release();
      @(posedge core_clk);
      if (det_in_valid !== 1'b1)
        fail("no detector beat stands in the first cycle after the core reset");
      core_cycles(40);
      wait_status(32'hFFFF_FFFF, 32'd0, 20, "STATUS idle after the reset of the detector pass");

      // D below the reset point is new, above it old
      start_decode();
      for (int i = 0; i < 1024; i++)
        push_read(i % PORTS, (i * 8 + i / 128) % MAX_LEN, random_coef());
      for (int symbol = 2 * 1500 - 96; symbol < 2 * 1500 + 96; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();

      // The held detector beat opens the next pass
      run_detect(1, 1);
      start_decode();
      for (int i = 0; i < 512; i++) begin
        coef = random_coef();
        push_read(i % PORTS, random_below(MAX_LEN), coef);
      end
      stop_decode();

      // Test mode hands the reset to the pin
      drive_test_mode = 1'b1;
      core_cycles(4);
      start_decode();
      wait_decoder_open();
      idle_permille = 100;
      traffic_start(0, MAX_LEN);
      core_cycles(100);
      traffic_stop();
      core_reset_assert();
      drop_queued_requests();
      idle_permille = 0;
      core_cycles(6);
      core_reset_release();
      core_cycles(40);
      wait_status(32'hFFFF_FFFF, 32'd0, 20, "STATUS idle after the core reset in test mode");
      start_decode();
      wait_decoder_open();
      for (int symbol = 0; symbol < 1024; symbol++)
        push_read(symbol % PORTS, (symbol * 8 + symbol / 128) % MAX_LEN, random_coef());
      stop_decode();
      drive_test_mode = 1'b0;
      core_cycles(4);
    endtask

    // ==========================================================================
    // Test: fabric reset alone
    // ==========================================================================

    static task automatic ahb_reset_with_first(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                               output logic [31:0] rdata, output int accepted_in_reset);
      int accepted_before;
      @(negedge fabric_clk);
      drive_hresetn = 1'b0;
      after_core_edge();
      accepted_before = handshake_total;
      repeat (2)
        @(posedge fabric_clk);
      repeat (2) begin
        @(posedge fabric_clk);
        if (irq !== 1'b0)
          fail("irq high during the fabric reset");
      end
      after_core_edge();
      accepted_in_reset = handshake_total - accepted_before;

      // Release and put the transfer on the bus at the same edge
      @(negedge fabric_clk);
      ahb_add(write, addr, data);
      ahb_check_first = 1'b1;
      drive_hresetn   = 1'b1;
      ahb_run();
      rdata = ahb_result[0];
    endtask

    static task automatic test_ahb_reset();
      logic [31:0] data;
      int          accepted;

      run_clear();
      write_length(2048);
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();

      // Core-side sticky error, fabric-side settings
      @(negedge core_clk);
      push_write(3, 11, 5'd0, random_vector());
      drain();
      ahb_write(REG_IRQ_ENABLE, 32'h3);
      ahb_write(REG_LENGTH, 32'd1024);
      core_cycles(40);
      fabric_cycles(2);
      if (irq !== 1'b1)
        fail("irq not raised by the error before the fabric reset");

      // Traffic from the second fabric edge on
      @(posedge fabric_clk);
      after_core_edge();
      idle_permille = 50;
      traffic_start(0, 2048);
      core_cycles(200);

      // First transfer after release is a write
      ahb_reset_with_first(1'b1, REG_LENGTH, 32'd4000, data, accepted);
      if (accepted == 0)
        fail("no decoder request accepted while the fabric was in reset");
      ahb_expect(REG_LENGTH, 32'd4000);
      ahb_expect(REG_IRQ_ENABLE, 32'd0);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high after the fabric reset");
      read_status(data);
      if ((data & (ST_DECODE | ST_ERR_COEF)) !== (ST_DECODE | ST_ERR_COEF))
        fail($sformatf("STATUS %h after the fabric reset, the core state was lost", data));

      // First transfer after release is a read
      core_cycles(100);
      ahb_reset_with_first(1'b0, REG_LENGTH, 32'd0, data, accepted);
      if (data !== 32'(MAX_LEN))
        fail($sformatf("LENGTH %h as the first read after the fabric reset", data));
      ahb_read(REG_IRQ_STATUS, data);
      if (data[0] !== 1'b0)
        fail("IRQ_STATUS.DONE set after the fabric reset");

      traffic_stop();
      idle_permille = 0;
      stop_decode();
      length_register = MAX_LEN;
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
    endtask

    // ==========================================================================
    // Test: core reset inside a command handshake
    // ==========================================================================

    // A command written while the core reset pin falls after C(fall_edge),
    // the n of the trial. The pin is held low up to C(fall_edge + hold). A
    // phase of 0 or more places W that many picoseconds after C0, and a
    // negative one leaves the fabric clock as it runs.
    static task automatic command_reset_trial(input int code, input int fall_edge, input int phase_ps, input int hold,
                                              output int outcome, output int expected);
      logic [31:0] status     [$];
      longint      address_ps [$];
      logic [31:0] final_status;
      logic [31:0] irq_status;
      logic [3:0]  sticky_before;
      logic [2:0]  expect_phase;
      logic [3:0]  expect_sticky;
      bit          expect_core_reset;
      bit          cleared;
      bit          taken;
      bit          acted;
      bit          exception;
      bit          dropped;
      longint      w;
      longint      seen_ps;
      longint      closest;
      int          reads;
      int          errors_before;
      string       trial;

      wait_idle();

      // A sticky error for the reset to clear
      command(CMD_STOP);
      wait_status(ST_PENDING | ST_ERR_CMD, ST_ERR_CMD, 40, "ERR_CMD after STOP in IDLE");
      sticky_cmd = 1'b1;
      clear_irq_status();
      sticky_before = {sticky_dropped, sticky_cmd, sticky_addr, sticky_coef};
      ready_seen    = 1'b0;
      dec_closed    = (code != CMD_DECODE);

      // Write, then STATUS reads back to back past the end of the handshake
      reads = int'(((fall_edge + hold + 8) * period_ns + 48.0) / 4.0) + 2;
      ahb_add(1'b1, REG_COMMAND, code);
      for (int i = 0; i < reads; i++)
        ahb_add(1'b0, REG_STATUS);
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        pin_around(w, fall_edge, hold);
      join
      for (int i = 0; i <= reads; i++) begin
        status.push_back(ahb_result[i]);
        address_ps.push_back(ahb_address_ps[i]);
      end

      // Final state
      wait_status(ST_PENDING | ST_CORE_RESET, 32'd0, 20, "the command handshake to close");
      for (int i = 0; i < 3; i++) begin
        read_status(final_status);
        if ((final_status & (ST_PHASES | ST_PENDING | ST_CORE_RESET)) !== 32'd0)
          fail($sformatf("command %0d, n = %0d: STATUS %h after the handshake closed", code, fall_edge, final_status));
      end
      ahb_read(REG_IRQ_STATUS, irq_status);
      edge_record = 1'b0;

      // Edges, and the outcome that they give
      measure_trial(address_ps[0]);
      trial = $sformatf("command %0d at n = %0d, W %0d ps after C0", code, trial_n, trial_w - edge_c(0));
      if (trial_w != w)
        fail($sformatf("%s: the wait state ended at %0d ps, %0d ps planned", trial, trial_w, w));
      if (trial_n != fall_edge)
        fail($sformatf("%s: the pin fell after C%0d, after C%0d planned", trial, trial_n, fall_edge));
      if (phase_ps >= 0) begin
        closest = closest_edges(trial_w - 4000, edge_r(4) + 4000);
        if (closest < 5)
          fail($sformatf("%s: a fabric edge %0d ps from a core edge", trial, closest));
      end
      taken     = trial_n + 3 > 4;
      acted     = taken && fabric_between(edge_c(4), edge_c(trial_n + 3));
      exception = acted && edge_r(3) <= core_after(trial_f1 + 8000);
      dropped   = !acted || exception;
      expected  = exception ? OUTCOME_BOTH : (acted ? OUTCOME_ACTED : OUTCOME_DROPPED);

      // Every read as the core stood just before 8 ns ahead of its address
      // phase, up to the third read that fails
      errors_before = error_count;
      for (int i = 1; i <= reads && error_count < errors_before + 3; i++) begin
        seen_ps           = address_ps[i] - 8000;
        cleared           = edge_c(trial_n + 3) < seen_ps;
        expect_core_reset = edge_c(trial_n + 2) < seen_ps && !(edge_r(2) < seen_ps);
        expect_phase      = (taken && edge_c(4) < seen_ps && !cleared) ? phase_of(code) : 3'b000;
        expect_sticky     = cleared ? 4'b0000 : sticky_before;
        if (edge_r(4) < seen_ps)
          expect_sticky[3] = dropped;
        if (status[i][5] !== expect_core_reset || status[i][2:0] !== expect_phase || status[i][11:8] !== expect_sticky)
          fail($sformatf("%s: read %0d at %0d ps gave STATUS %h, expected CORE_RESET %b, phase %b, error bits %b (C(n+2) %0d, C(n+3) %0d, R2 %0d, R4 %0d ps)",
                         trial, i, address_ps[i], status[i], expect_core_reset, expect_phase, expect_sticky,
                         edge_c(trial_n + 2), edge_c(trial_n + 3), edge_r(2), edge_r(4)));
        if (i == 1 && status[i][4] !== 1'b1)
          fail($sformatf("%s: CMD_PENDING clear in the read after the write", trial));
        if (dropped && !exception && !(edge_r(4) < seen_ps) && status[i][4] !== 1'b1)
          fail($sformatf("%s: CMD_PENDING clear in read %0d at %0d ps, before the acknowledge of R4 at %0d ps",
                         trial, i, address_ps[i], edge_r(4)));
        if (!exception && edge_r(2) < seen_ps && status[i][5:4] === 2'b00 && status[i][11] !== dropped)
          fail($sformatf("%s: read %0d at %0d ps gave CMD_PENDING and CORE_RESET 0 with CMD_DROPPED %b, the final value is %b",
                         trial, i, address_ps[i], status[i][11], dropped));
      end

      // Outcome at the registers
      if (irq_status[0] && !final_status[11] && !irq_status[1])
        outcome = OUTCOME_ACTED;
      else if (!irq_status[0] && final_status[11] && irq_status[1])
        outcome = OUTCOME_DROPPED;
      else if (irq_status[0] && final_status[11])
        outcome = OUTCOME_BOTH;
      else
        outcome = OUTCOME_NEITHER;
      if (outcome != expected)
        fail($sformatf("%s: %s at the registers (DONE %b, ERROR %b, CMD_DROPPED %b), the edges give %s (W %0d, C4 %0d, C5 %0d, C(n+3) %0d, F1 %0d, R3 %0d ps)",
                       trial, outcome_name(outcome), irq_status[0], irq_status[1], final_status[11],
                       outcome_name(expected), trial_w, edge_c(4), edge_c(5), edge_c(trial_n + 3), trial_f1, edge_r(3)));
      if (irq_status[1] !== final_status[11])
        fail($sformatf("%s: IRQ_STATUS.ERROR %b with CMD_DROPPED %b", trial, irq_status[1], final_status[11]));
      if (final_status[10:8] !== 3'b000)
        fail($sformatf("%s: error bits %b after the reset, none expected", trial, final_status[10:8]));
      if (code == CMD_DECODE && trial_n <= 2 && ready_seen)
        fail($sformatf("%s: decoder ready high, the ports close before the phase opens them", trial));
      if (phase_ps < 0)
        note($sformatf("%s: %s, CMD_DROPPED %0b", trial, outcome_name(outcome), final_status[11]));
      sticky_coef    = 1'b0;
      sticky_addr    = 1'b0;
      sticky_cmd     = 1'b0;
      sticky_dropped = final_status[11];
      fabric_cycles(2);
    endtask

    // Outcome counts over the write's phase at each n from first to last
    static task automatic command_reset_sweep(input string name, input int first, input int last, input int steps,
                                              input int hold, output int both);
      int outcome;
      int expected;
      int counts [4];
      both = 0;
      for (int n = first; n <= last; n++) begin
        counts = '{0, 0, 0, 0};
        for (int step = 0; step < steps; step++) begin
          command_reset_trial(CMD_DECODE, n, sweep_phase(step, steps, n + hold + 9), hold, outcome, expected);
          counts[outcome]++;
        end
        $display("%s n=%0d acted %0d dropped %0d%s%s", name, n, counts[OUTCOME_ACTED], counts[OUTCOME_DROPPED],
                 pick(counts[OUTCOME_BOTH] > 0, $sformatf(" both %0d", counts[OUTCOME_BOTH]), ""),
                 pick(counts[OUTCOME_NEITHER] > 0, $sformatf(" neither %0d", counts[OUTCOME_NEITHER]), ""));
        if (n == 2 && (counts[OUTCOME_ACTED] == steps || counts[OUTCOME_DROPPED] == steps || counts[OUTCOME_BOTH] == steps))
          fail($sformatf("%s n=2: one outcome over %0d phases, the phase decides it", name, steps));
        both += counts[OUTCOME_BOTH];
      end
    endtask

    static task automatic test_command_reset();
      logic [31:0] status;
      int          offsets [12] = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 20, 40, 300};
      int          cleared;
      int          kept;
      int          outcome;
      int          expected;
      int          both;
      bit          accepted;

      // DECODE at several offsets; the pin falls after C(offset + 1)
      foreach (offsets[i])
        command_reset_trial(CMD_DECODE, offsets[i] + 1, -1, 12, outcome, expected);

      // Commands while the core is in reset
      wait_idle();
      clear_errors();
      core_reset_assert();
      wait_status(ST_CORE_RESET, ST_CORE_RESET, 20, "STATUS.CORE_RESET");
      command(CMD_DECODE, 1'b1);
      command(CMD_CLEAR, 1'b1);
      write_length(4096);
      ahb_expect(REG_LENGTH, 32'd4096);
      read_status(status);
      if (status[4] !== 1'b0)
        fail("a command refused during the core reset left CMD_PENDING set");
      core_reset_release();
      core_cycles(40);
      wait_status(32'hFFFF_FFFF, 32'd0, 20, "STATUS clean after commands refused in reset");

      // A command written just as the pin falls
      core_reset_assert();
      ahb_add(1'b1, REG_COMMAND, CMD_DECODE, 2);
      ahb_run();
      accepted = !ahb_error[0];
      core_cycles(12);
      core_reset_release();
      core_cycles(40);
      wait_status(ST_PENDING | ST_CORE_RESET, 32'd0, 20, "the command handshake to close");
      read_status(status);
      if ((status & ST_PHASES) !== 32'd0)
        fail($sformatf("command written as the core reset fell acted after it, STATUS %h", status));
      note($sformatf("command written as the pin fell: answered %s, CMD_DROPPED %0b", pick(accepted, "OKAY", "ERROR"), status[11]));
      if (status[11] !== accepted)
        fail($sformatf("command %s as the core reset fell, CMD_DROPPED %0b", pick(accepted, "accepted", "refused"), status[11]));
      clear_errors();

      // CLEAR has a lasting effect: none at offset 0, part of a sweep at 40
      write_length(2048);
      run_clear();
      run_detect(1, 1);
      start_decode();
      for (int symbol = 0; symbol < 2048; symbol++)
        push_random_write(symbol % PORTS, symbol);
      stop_decode();

      command_reset_trial(CMD_CLEAR, 1, -1, 12, outcome, expected);
      start_decode();
      for (int symbol = 0; symbol < 2048; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();

      model_clear_uncertain();
      command_reset_trial(CMD_CLEAR, 41, -1, 12, outcome, expected);
      start_decode();
      for (int symbol = 0; symbol < 2048; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();
      cleared = 0;
      kept    = 0;
      for (int symbol = 0; symbol < 2048; symbol++)
        if (e_count[symbol] == 1 && e_cand[symbol][0] === 32'd0)
          cleared++;
        else
          kept++;
      note($sformatf("CLEAR cut by a reset after 40 cycles: %0d symbols cleared, %0d kept", cleared, kept));
      if (kept == 0)
        fail("CLEAR cut by a reset after 40 cycles cleared every symbol");

      // The write's phase against the core clock, at n from -1 to 8
      command_reset_sweep("SWEEP", -1, 8, 16, 12, both);
      if (both != 0)
        fail($sformatf("%0d commands both acted and dropped with the pin held for 12 cycles", both));

      // Pin held for the minimum of 8 cycles
      command_reset_sweep("SWEEP hold 8", 2, 5, 8, 8, both);
      if (both == 0)
        fail("no command both acted and dropped with the pin held for 8 cycles");
    endtask

    // ==========================================================================
    // Test: clock edges and fabric phase
    // ==========================================================================

    static task automatic test_clocks();
      int     period_ps = core_period_ps();
      int     offset;
      int     next_offset;
      int     seen_offset;
      longint rise_before;
      longint stretch;
      longint longest = 0;

      // Free-running clocks up to the fabric digest edge
      wait (fabric_edges >= 10000);

      // Sixteen offsets over one core period, set while the fabric clock is
      // high and while it is low
      for (int step = 0; step < 16; step++) begin
        offset = step * (period_ps - 1) / 15;
        if (step % 2 == 0)
          @(posedge fabric_clk);
        else
          @(negedge fabric_clk);
        rise_before = fabric_rise_ps;
        fabric_phase_set(offset);
        stretch = fabric_rise_ps - rise_before;
        if (stretch >= period_ps)
          fail($sformatf("fabric phase %0d ps took a stretch of %0d ps", offset, stretch));
        if (stretch > longest)
          longest = stretch;
        if (fabric_phase() != offset)
          fail($sformatf("fabric phase %0d ps set, %0d ps planned", offset, fabric_phase()));

        @(posedge fabric_clk);
        seen_offset = int'(now_ps() - core_edge_ps(core_rise_at(now_ps())));
        if (seen_offset != offset)
          fail($sformatf("fabric phase %0d ps set, edge at %0d ps", offset, seen_offset));

        // The following edge keeps the free-running spacing
        next_offset = fabric_phase();
        @(posedge fabric_clk);
        seen_offset = int'(now_ps() - core_edge_ps(core_rise_at(now_ps())));
        if (seen_offset != next_offset)
          fail($sformatf("fabric edge after phase %0d ps at %0d ps, %0d ps planned", offset, seen_offset, next_offset));
      end
      note($sformatf("fabric phase set to 16 offsets from 0 to %0d ps, longest stretch %0d ps",
                     period_ps - 1, longest));

      wait (core_edges >= CORE_DIGEST_EDGES && fabric_edges >= FABRIC_DIGEST_EDGES);
      $display("INFO  clock digest: period %0d fs, core edges 1000 at %0d ps and %0d at %0d ps, fabric edges 10000 at %0d ps and %0d at %0d ps",
               period_fs, core_edge_at[1000], CORE_DIGEST_EDGES, core_edge_at[CORE_DIGEST_EDGES],
               fabric_edge_at[10000], FABRIC_DIGEST_EDGES, fabric_edge_at[FABRIC_DIGEST_EDGES]);
      $display("INFO  clock digest: hash of the core edges %h, of the fabric edges %h", core_digest, fabric_digest);
    endtask

    // ==========================================================================
    // Test: resets across the command crossing
    // ==========================================================================

    // A DETECT written with LENGTH at 128, against a fabric reset of a given
    // number of edges whose first edge is X = W + 4 * delay ns. Returns
    // CMD_PENDING of the reads at Y + 4, Y + 8 and Y + 12 ns.
    static task automatic fabric_command_trial(input int delay, input int edges, input int phase_ps,
                                               output logic [2:0] pending, output bit acted);
      logic [31:0] status [3];
      longint      seen   [3];
      logic [31:0] irq_status;
      logic [2:0]  expected;
      logic [2:0]  listed;
      logic [2:0]  table_value [6] = '{3'b000, 3'b010, 3'b110, 3'b110, 3'b100, 3'b000};
      longint      w;
      longint      request_fall;
      longint      acknowledge_fall;
      longint      closest;
      bit          acting;
      bit          running;
      int          last;
      string       trial;

      wait_idle();
      write_length(128);
      clear_irq_status();
      acting = (delay > 0);
      if (acting)
        expect_detect(1, 1);

      // Write, fillers over the reset edges, three reads
      ahb_add(1'b1, REG_COMMAND, CMD_DETECT);
      for (int i = 0; i < delay + edges - 1; i++)
        ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      ahb_add(1'b0, REG_STATUS);
      ahb_add(1'b0, REG_STATUS);
      ahb_add(1'b0, REG_STATUS);
      last = delay + edges + 2;
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        fabric_reset_edges(2 + delay, 1 + delay + edges);
      join
      for (int i = 0; i < 3; i++) begin
        status[i] = ahb_result[last - 2 + i];
        seen[i]   = ahb_address_ps[last - 2 + i] - 8000;
      end
      measure_trial(ahb_address_ps[0]);
      length_register = MAX_LEN;
      trial = $sformatf("DETECT against a fabric reset at W + %0d ns, %0d edges, W %0d ps after C0", 4 * delay, edges,
                        trial_w - edge_c(0));
      if (trial_w != w || trial_x != trial_w + 4000 * delay || trial_y != trial_x + 4000 * (edges - 1))
        fail($sformatf("%s: W %0d, X %0d, Y %0d ps", trial, trial_w, trial_x, trial_y));
      if (seen[0] != trial_y - 4000)
        fail($sformatf("%s: first read at %0d ps, Y + 4 ns expected", trial, seen[0] + 8000));
      closest = closest_edges(trial_w - 4000, trial_y + 12000);
      if (closest < 5)
        fail($sformatf("%s: a fabric edge %0d ps from a core edge", trial, closest));

      // The acknowledge rises at C4 and falls at the third core edge after
      // the request falls, at X or at F1 + 8 ns
      request_fall     = (trial_x < trial_f1 + 8000) ? trial_x : trial_f1 + 8000;
      acknowledge_fall = core_after(request_fall, 3);
      for (int i = 0; i < 3; i++) begin
        expected[2 - i] = acting && edge_c(4) < seen[i] && !(acknowledge_fall < seen[i]);
        running         = acting && edge_c(4) < seen[i];
        pending[2 - i]  = status[i][4];
        if (status[i][5:0] !== {1'b0, expected[2 - i], 1'b0, 1'b0, running, 1'b0})
          fail($sformatf("%s: read at %0d ps gave STATUS %h, expected CMD_PENDING %b and DETECT %b (C4 %0d, acknowledge falls %0d ps)",
                         trial, seen[i] + 8000, status[i], expected[2 - i], running, edge_c(4), acknowledge_fall));
      end
      if (edges == 1) begin
        listed = table_value[(delay < 5) ? delay : 5];
        if (listed !== expected)
          fail($sformatf("%s: the acknowledge gives CMD_PENDING %b, the table %b", trial, expected, listed));
      end

      // The pass runs with the N of its write
      wait_idle();
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      ahb_read(REG_IRQ_STATUS, irq_status);
      edge_record = 1'b0;
      acted = irq_status[0];
      if (irq_status[1:0] !== {1'b0, acting})
        fail($sformatf("%s: IRQ_STATUS %b, DONE %b expected", trial, irq_status[1:0], acting));
    endtask

    // A COMMAND written in the first transfer after a one-edge reset at
    // X = W + 4 ns. CLEAR_ERRORS before the reset clears ERR_CMD, and the
    // DECODE after it opens the decoder ports.
    static task automatic fabric_new_command_trial(input int phase_ps);
      logic [31:0] status;
      longint      w;

      wait_idle();
      command(CMD_STOP);
      wait_status(ST_PENDING | ST_ERR_CMD, ST_ERR_CMD, 40, "ERR_CMD after STOP in IDLE");
      ahb_add(1'b1, REG_COMMAND, CMD_CLEAR_ERRORS);
      ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      ahb_add(1'b1, REG_COMMAND, CMD_DECODE);
      decode_length = MAX_LEN;
      dec_closed    = 1'b0;
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        fabric_reset_edges(3, 3);
      join
      measure_trial(ahb_address_ps[0]);
      edge_record     = 1'b0;
      length_register = MAX_LEN;
      if (trial_x != trial_w + 4000 || trial_y != trial_x || ahb_address_ps[2] != trial_y + 4000)
        fail($sformatf("new command after the reset: W %0d, X %0d, Y %0d, second address phase %0d ps", trial_w, trial_x,
                       trial_y, ahb_address_ps[2]));
      wait_status(ST_PENDING | ST_DECODE, ST_DECODE, 40, "the DECODE written after the fabric reset");
      read_status(status);
      if (status[11:8] !== 4'b0000)
        fail($sformatf("new command after the reset at W + 4 ns, W %0d ps after C0: error bits %b, CLEAR_ERRORS before the reset left them",
                       trial_w - edge_c(0), status[11:8]));
      sticky_cmd     = 1'b0;
      sticky_dropped = 1'b0;
      stop_decode();
    endtask

    // A LENGTH write and one reset edge at a given edge from its address
    // phase (-1 to 2); returns LENGTH as read back
    static task automatic fabric_length_trial(input int at, input int phase_ps, output logic [31:0] length);
      logic [31:0] value;
      longint      w;

      wait_idle();
      value = 32'(2 * (100 + random_below(3000)));
      for (int i = 0; i < 3; i++)
        ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      ahb_add(1'b1, REG_LENGTH, value, (at == 0) ? 4 : 0);
      for (int i = 0; i < 3; i++)
        ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        fabric_reset_edges(4 + at, 4 + at);
      join
      edge_record = 1'b0;
      if (trial_x_of_record() != ahb_address_ps[3] + 4000 * at)
        fail($sformatf("LENGTH write at %0d ps, reset edge at %0d ps, %0d edges apart planned", ahb_address_ps[3],
                       trial_x_of_record(), at));
      ahb_read(REG_LENGTH, length);
      length_register = (at < 0) ? int'(value) : MAX_LEN;
      if (length !== 32'(length_register))
        fail($sformatf("LENGTH %0d after a write of %0d with the reset edge %0d edges from its address phase, %0d expected",
                       length, value, at, length_register));
    endtask

    static function automatic longint trial_x_of_record();
      foreach (fabric_rises[i])
        if (fabric_reset_at[i])
          return fabric_rises[i];
      return -1;
    endfunction

    // STOP in IDLE sets ERR_CMD at C4, against a one-edge reset at
    // X = W + 4 * delay ns; returns IRQ_STATUS.ERROR after the reset
    static task automatic fabric_error_history_trial(input int delay, input int phase_ps, output bit error);
      logic [31:0] status;
      logic [31:0] irq_status;
      longint      w;
      longint      write_ps;
      bit          expected;
      string       trial;

      wait_idle();
      clear_errors();
      clear_irq_status();
      ahb_add(1'b1, REG_COMMAND, CMD_STOP);
      for (int i = 0; i < delay; i++)
        ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        fabric_reset_edges(2 + delay, 2 + delay);
      join
      write_ps = ahb_address_ps[0];
      wait_status(ST_PENDING | ST_ERR_CMD, ST_ERR_CMD, 40, "ERR_CMD after the fabric reset");
      fabric_cycles(4);
      ahb_read(REG_IRQ_STATUS, irq_status);
      edge_record = 1'b0;
      measure_trial(write_ps);
      sticky_cmd = 1'b1;
      trial    = $sformatf("STOP in IDLE against a fabric reset at W + %0d ns, W %0d ps after C0", 4 * delay,
                           trial_w - edge_c(0));
      expected = rise_after_reset(edge_c(4));
      error    = irq_status[1];
      if (trial_x != trial_w + 4000 * delay)
        fail($sformatf("%s: reset edge at %0d ps", trial, trial_x));
      if (irq_status[1] !== expected)
        fail($sformatf("%s: IRQ_STATUS.ERROR %b, expected %b for ERR_CMD set at C4 %0d ps and the reset edge at %0d ps",
                       trial, irq_status[1], expected, edge_c(4), trial_y));

      // A bit that rises after the reset
      clear_errors();
      clear_irq_status();
      command(CMD_STOP);
      wait_status(ST_PENDING | ST_ERR_CMD, ST_ERR_CMD, 40, "ERR_CMD after STOP in IDLE");
      sticky_cmd = 1'b1;
      fabric_cycles(2);
      ahb_read(REG_IRQ_STATUS, irq_status);
      if (irq_status[1] !== 1'b1)
        fail($sformatf("%s: ERR_CMD rose after the reset and IRQ_STATUS.ERROR stayed clear", trial));
      clear_irq_status();
    endtask

    // A DECODE written at W, the core reset pin falling after C(fall_edge)
    // and held up to C(fall_edge + hold), and a fabric reset of a given
    // number of edges from X = W + 4 * delay ns
    static task automatic both_resets_trial(input int fall_edge, input int hold, input int delay, input int edges,
                                            input int phase_ps, output int outcome, output int expected);
      logic [31:0] status     [$];
      longint      address_ps [$];
      logic [31:0] final_status;
      logic [31:0] irq_status;
      logic [31:0] expect_status;
      longint      w;
      longint      write_ps;
      longint      seen_ps;
      longint      closest;
      bit          taken;
      bit          acted;
      bit          exception;
      bit          dropped;
      bit          done;
      string       trial;

      wait_idle();
      write_length(2048);
      ahb_write(REG_IRQ_ENABLE, 32'h3);
      clear_irq_status();
      ready_seen    = 1'b0;
      decode_length = 2048;
      dec_closed    = (fall_edge < 2);

      ahb_add(1'b1, REG_COMMAND, CMD_DECODE);
      for (int i = 0; i < delay + edges - 1; i++)
        ahb_add(1'b0, REG_STATUS, 0, 0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      place_write(phase_ps, w);
      record_start();
      fork
        ahb_run();
        fabric_reset_edges(2 + delay, 1 + delay + edges);
        pin_around(w, fall_edge, hold);
      join
      write_ps        = ahb_address_ps[0];
      length_register = MAX_LEN;

      // STATUS reads once both resets are released
      for (int i = 0; i < 16; i++)
        ahb_add(1'b0, REG_STATUS);
      ahb_run();
      for (int i = 0; i < 16; i++) begin
        status.push_back(ahb_result[i]);
        address_ps.push_back(ahb_address_ps[i]);
      end
      wait_status(ST_PENDING | ST_CORE_RESET, 32'd0, 20, "the core reset and the handshake to clear");
      read_status(final_status);
      ahb_read(REG_IRQ_STATUS, irq_status);
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      ahb_expect(REG_IRQ_ENABLE, 32'd0);
      edge_record = 1'b0;

      // Edges and the outcome that they give
      measure_trial(write_ps);
      trial = $sformatf("DECODE against both resets, n = %0d, pin held to C%0d, X = W + %0d ns, %0d edges, W %0d ps after C0",
                        trial_n, trial_n + hold, 4 * delay, edges, trial_w - edge_c(0));
      if (trial_w != w || trial_n != fall_edge || trial_x != trial_w + 4000 * delay ||
          trial_y != trial_x + 4000 * (edges - 1))
        fail($sformatf("%s: W %0d, X %0d, Y %0d ps", trial, trial_w, trial_x, trial_y));
      closest = closest_edges(trial_w - 4000, edge_r(4) + 4000);
      if (closest < 5)
        fail($sformatf("%s: a fabric edge %0d ps from a core edge", trial, closest));
      taken     = trial_n + 3 > 4;
      acted     = taken && fabric_between(edge_c(4), edge_c(trial_n + 3));
      exception = acted && edge_r(3) <= core_after(trial_f1 + 8000);
      dropped   = !(trial_x < edge_r(2)) && (!acted || exception);
      done      = taken && done_after_reset(edge_c(4), edge_c(trial_n + 3));
      expected  = dropped ? (done ? OUTCOME_BOTH : OUTCOME_DROPPED) : (done ? OUTCOME_ACTED : OUTCOME_NEITHER);

      // Reads once CORE_RESET has cleared as the fabric sees it
      foreach (status[i]) begin
        seen_ps = address_ps[i] - 8000;
        if (!(edge_r(2) < seen_ps) || address_ps[i] <= trial_y)
          continue;
        expect_status = (dropped && edge_r(4) < seen_ps) ? ST_CMD_DROPPED : 32'd0;
        if (dropped ? ((status[i] & ~ST_PENDING) !== expect_status) : (status[i] !== expect_status))
          fail($sformatf("%s: read at %0d ps gave STATUS %h, expected %h (R2 %0d, R4 %0d ps)", trial, address_ps[i],
                         status[i], expect_status, edge_r(2), edge_r(4)));
      end

      if (final_status[11] && irq_status[0])
        outcome = OUTCOME_BOTH;
      else if (final_status[11])
        outcome = OUTCOME_DROPPED;
      else if (irq_status[0])
        outcome = OUTCOME_ACTED;
      else
        outcome = OUTCOME_NEITHER;
      if (outcome != expected || final_status !== (dropped ? ST_CMD_DROPPED : 32'd0))
        fail($sformatf("%s: STATUS %h and IRQ_STATUS.DONE %b, the edges give CMD_DROPPED %b and DONE %b (C4 %0d, C(n+3) %0d, R2 %0d ps)",
                       trial, final_status, irq_status[0], dropped, done, edge_c(4), edge_c(trial_n + 3), edge_r(2)));
      if (trial_n < 2 && ready_seen)
        fail($sformatf("%s: decoder ready high for a command the sequencer did not take", trial));
      sticky_coef    = 1'b0;
      sticky_addr    = 1'b0;
      sticky_cmd     = 1'b0;
      sticky_dropped = final_status[11];
      clear_irq_status();
    endtask

    static task automatic test_reset_crossing();
      logic [2:0]  pending;
      logic [31:0] length;
      int          patterns [8];
      int          counts   [4];
      int          outcome;
      int          expected;
      int          done_count;
      int          kept;
      int          raised;
      int          best_delay;
      int          best_hold;
      real         period;
      real         clash;
      real         best;
      bit          acted;
      bit          error;
      string       line;

      run_clear();

      // Command write against a fabric reset
      for (int edges = 1; edges <= 2; edges++)
        for (int delay = 0; delay <= 5; delay++) begin
          patterns   = '{0, 0, 0, 0, 0, 0, 0, 0};
          done_count = 0;
          for (int step = 0; step < 8; step++) begin
            fabric_command_trial(delay, edges, sweep_phase(step, 8, 40), pending, acted);
            patterns[pending]++;
            done_count += acted;
          end
          line = "";
          for (int value = 0; value < 8; value++)
            if (patterns[value] > 0)
              line = {line, $sformatf(" %b x%0d", 3'(value), patterns[value])};
          $display("CROSSING command X=W+%0d ns, %0d reset edge%s: CMD_PENDING%s, acted %0d of 8", 4 * delay, edges,
                   pick(edges > 1, "s", ""), line, done_count);
        end

      // New command in the first transfer after a reset at W + 4 ns
      for (int step = 0; step < 8; step++)
        fabric_new_command_trial(sweep_phase(step, 8, 40));
      $display("CROSSING new command after a reset at X=W+4 ns: taken at 8 phases");

      // LENGTH write against a fabric reset
      for (int at = -1; at <= 2; at++) begin
        kept = 0;
        for (int step = 0; step < 8; step++) begin
          fabric_length_trial(at, sweep_phase(step, 8, 40), length);
          kept += (length != 32'(MAX_LEN));
        end
        $display("CROSSING LENGTH write, reset edge %0d edges from its address phase: value kept %0d of 8", at, kept);
      end

      // Error history across a fabric reset
      for (int delay = 1; delay <= 4; delay++) begin
        raised = 0;
        for (int step = 0; step < 8; step++) begin
          fabric_error_history_trial(delay, sweep_phase(step, 8, 40), error);
          raised += error;
        end
        $display("CROSSING error history, ERR_CMD set at C4, reset at X=W+%0d ns: IRQ_STATUS.ERROR set %0d of 8",
                 4 * delay, raised);
      end

      // Fabric reset edge X against R2 at n = 1: the delay and hold that put
      // R2 nearest the middle of a core period from X
      period     = real'(period_fs) / 1000.0;
      best       = 1.0e9;
      best_delay = 3;
      best_hold  = 10;
      for (int delay = 3; delay <= 6; delay++) begin
        int edges_to_r2;
        edges_to_r2 = int'((4000.0 * delay + period / 2.0) / period);
        clash       = edges_to_r2 * period - 4000.0 * delay;
        if (edges_to_r2 - 3 >= 8 && (clash - period / 2.0) * (clash - period / 2.0) < best) begin
          best       = (clash - period / 2.0) * (clash - period / 2.0);
          best_delay = delay;
          best_hold  = edges_to_r2 - 3;
        end
      end

      // Both resets
      both_resets_sweep("n=1, X=W+4 ns, 2 edges, fabric released first", 1, 12, 1, 2);
      both_resets_sweep("n=1, X=W+4 ns, 5 edges, core released first", 1, 8, 1, 5);
      both_resets_sweep($sformatf("n=1, X=W+%0d ns near R2, 1 edge, core released first", 4 * best_delay), 1,
                        best_hold, best_delay, 1);
      both_resets_sweep("n=30, X=W+4 ns, 2 edges, fabric released first", 30, 12, 1, 2);
      both_resets_sweep("n=30, X=W+4 ns, 14 edges, core released first", 30, 12, 1, 14);
    endtask

    static task automatic both_resets_sweep(input string name, input int fall_edge, input int hold, input int delay,
                                            input int edges);
      int counts [4];
      int outcome;
      int expected;
      counts = '{0, 0, 0, 0};
      for (int step = 0; step < 8; step++) begin
        both_resets_trial(fall_edge, hold, delay, edges, sweep_phase(step, 8, fall_edge + hold + 9), outcome, expected);
        counts[outcome]++;
      end
      $display("BOTH %s: DONE %0d, CMD_DROPPED %0d, both %0d, neither %0d", name, counts[OUTCOME_ACTED],
               counts[OUTCOME_DROPPED], counts[OUTCOME_BOTH], counts[OUTCOME_NEITHER]);
    endtask

    // ==========================================================================
    // Test: registers
    // ==========================================================================

    static task automatic test_registers();
      logic [31:0] status;
      logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
      int          good_lengths [5] = '{2, 4, 6002, 8190, 8192};
      int          bad_lengths [7] = '{0, 1, 3, 8191, 8193, 8194, 16382};

      // Reset values
      ahb_expect(REG_ID, ID_VALUE);
      ahb_expect(REG_CONFIG, CONFIG_VALUE);
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      ahb_expect(REG_COMMAND, 32'd0);
      ahb_expect(REG_STATUS, 32'd0);
      ahb_expect(REG_IRQ_ENABLE, 32'd0);
      ahb_expect(REG_IRQ_STATUS, 32'd0);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high after reset");

      // Read-only registers
      ahb_write(REG_ID, 32'h0, 1'b1);
      ahb_write(REG_CONFIG, 32'hFFFF_FFFF, 1'b1);
      ahb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b1);
      ahb_expect(REG_ID, ID_VALUE);
      ahb_expect(REG_CONFIG, CONFIG_VALUE);
      ahb_expect(REG_STATUS, 32'd0);

      // Unmapped offsets
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'h1, 1'b1);
        ahb_read(unmapped[i], status, 1'b1);
      end

      // Sizes other than a word
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        ahb_add(1'b1, REG_LENGTH, 32'd100, 1'b1, 1'b0, 0, 3'(size));
        ahb_add(1'b0, REG_LENGTH, 0, 1'b1, 1'b0, 0, 3'(size));
        ahb_add(1'b0, REG_ID, 0, 1'b1, 1'b0, 0, 3'(size));
        ahb_add(1'b1, REG_COMMAND, CMD_STOP, 1'b1, 1'b0, 0, 3'(size));
        ahb_run();
      end
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));

      // LENGTH values
      foreach (good_lengths[i]) begin
        ahb_write(REG_LENGTH, 32'(good_lengths[i]));
        ahb_expect(REG_LENGTH, 32'(good_lengths[i]));
      end
      foreach (bad_lengths[i]) begin
        ahb_write(REG_LENGTH, 32'(bad_lengths[i]), 1'b1);
        ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      end

      // Idle, busy and deselected transfers do nothing
      ahb_add_deselected(REG_LENGTH, 32'd62);
      ahb_add_deselected(REG_COMMAND, CMD_CLEAR);
      ahb_add(1'b1, REG_LENGTH, 32'd64, 1'b0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      ahb_add(1'b1, REG_LENGTH, 32'd66, 1'b0, 1'b0, 0, 3'd2, HTRANS_BUSY);
      ahb_add(1'b1, REG_COMMAND, CMD_CLEAR, 1'b0, 1'b0, 0, 3'd2, HTRANS_IDLE);
      ahb_run();
      ahb_expect(REG_LENGTH, 32'(MAX_LEN));
      core_cycles(40);
      ahb_expect(REG_STATUS, 32'd0);

      // Back-to-back transfers, an error among them
      ahb_add(1'b1, REG_LENGTH, 32'd100);
      ahb_add(1'b0, REG_LENGTH, 0, 1'b0, 1'b1, 32'd100);
      ahb_add(1'b0, REG_ID, 0, 1'b0, 1'b1, ID_VALUE);
      ahb_add(1'b0, 12'h020, 0, 1'b1);
      ahb_add(1'b1, REG_IRQ_ENABLE, 32'h1);
      ahb_add(1'b1, REG_LENGTH, 32'd7, 1'b1);
      ahb_add(1'b0, REG_IRQ_ENABLE, 0, 1'b0, 1'b1, 32'h1);
      ahb_add(1'b0, REG_LENGTH, 0, 1'b0, 1'b1, 32'd100);
      ahb_add(1'b0, REG_CONFIG, 0, 1'b0, 1'b1, CONFIG_VALUE);
      ahb_run();
      write_length(MAX_LEN);
      ahb_write(REG_IRQ_ENABLE, 32'h0);

      // Command codes outside the table
      ahb_write(REG_COMMAND, 32'd0, 1'b1);
      ahb_write(REG_COMMAND, 32'd6, 1'b1);
      ahb_write(REG_COMMAND, 32'd7, 1'b1);
      core_cycles(40);
      ahb_expect(REG_STATUS, 32'd0);

      // ERROR interrupt from a command that does not apply
      ahb_write(REG_IRQ_ENABLE, 32'h3);
      ahb_expect(REG_IRQ_ENABLE, 32'h3);
      command(CMD_STOP);
      sticky_cmd = 1'b1;
      check_sticky("STOP in IDLE");
      ahb_expect(REG_IRQ_STATUS, 32'h2);
      fabric_cycles(2);
      if (irq !== 1'b1)
        fail("irq low with IRQ_STATUS.ERROR set and enabled");
      ahb_write(REG_IRQ_STATUS, 32'h0);
      ahb_expect(REG_IRQ_STATUS, 32'h2);
      ahb_write(REG_IRQ_STATUS, 32'h2);
      ahb_expect(REG_IRQ_STATUS, 32'h0);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high after IRQ_STATUS was cleared");
      clear_errors();
      check_sticky("CLEAR_ERRORS in IDLE");
      ahb_expect(REG_IRQ_STATUS, 32'h0);

      // Pending command: read shows it, a second command is refused
      ahb_add(1'b1, REG_COMMAND, CMD_CLEAR);
      ahb_add(1'b0, REG_STATUS);
      ahb_add(1'b1, REG_COMMAND, CMD_STOP, 1'b1);
      ahb_add(1'b0, REG_COMMAND, 0, 1'b0, 1'b1, 32'd0);
      ahb_run();
      if (ahb_result[1][4] !== 1'b1)
        fail($sformatf("STATUS %h right after a command write shows no CMD_PENDING", ahb_result[1]));
      model_clear();
      wait_status(ST_CLEAR, ST_CLEAR, 100, "the clear phase");
      wait_idle();
      check_sticky("refused second command");

      // DONE interrupt, then masked
      ahb_expect(REG_IRQ_STATUS, 32'h1);
      fabric_cycles(2);
      if (irq !== 1'b1)
        fail("irq low after a phase ended with DONE enabled");
      ahb_write(REG_IRQ_ENABLE, 32'h2);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high with DONE masked");
      ahb_write(REG_IRQ_STATUS, 32'h1);
      ahb_expect(REG_IRQ_STATUS, 32'h0);

      // Commands against phases
      start_decode();
      wait_status(ST_DECODE, ST_DECODE, 50, "the decode phase");
      command(CMD_DECODE);
      command(CMD_CLEAR);
      command(CMD_DETECT);
      sticky_cmd = 1'b1;
      check_sticky("commands that do not apply in DECODE");
      ahb_expect(REG_STATUS, ST_DECODE | ST_ERR_CMD);
      clear_errors();
      check_sticky("CLEAR_ERRORS in DECODE");
      ahb_expect(REG_STATUS, ST_DECODE);
      stop_decode();
      ahb_expect(REG_IRQ_STATUS, 32'h3);
      clear_irq_status();
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high with nothing pending");

      // Detector pass held by the sink
      write_length(64);
      start_detect(1, 0);
      wait_status(ST_DETECT, ST_DETECT, 50, "the detector pass");
      core_cycles(100);
      ahb_expect(REG_STATUS, ST_DETECT);
      command(CMD_STOP);
      command(CMD_CLEAR);
      sticky_cmd = 1'b1;
      check_sticky("commands that do not apply in DETECT");
      if (det_in_count != 32 || det_out_count != 0)
        fail($sformatf("detector pass held by its sink took %0d input beats", det_in_count));
      det_sink_mode = 1;
      wait_idle();
      clear_errors();
      clear_irq_status();

      // Shortest codeword
      write_length(2);
      run_detect(1, 1);
      write_length(MAX_LEN);
      ahb_expect(REG_IRQ_STATUS, 32'h1);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      clear_irq_status();
      ahb_expect(REG_STATUS, 32'd0);
    endtask

    // ==========================================================================
    // Test: interface errors
    // ==========================================================================

    static task automatic test_errors();
      int error_length;
      int tags [6];
      int uncontended;
      logic [31:0] status;
      logic [31:0] vec;

      run_clear();
      write_length(4096);
      run_detect(1, 1);
      error_length = 2050;
      write_length(error_length);
      start_decode();
      wait_decoder_open();
      lone_read_latency(4, 100, uncontended);
      ahb_write(REG_IRQ_ENABLE, 32'h2);
      clear_irq_status();

      // Zero coefficient on a write
      @(negedge core_clk);
      push_write(0, 5, 5'd0, random_vector());
      drain();
      check_sticky("zero coefficient write");
      ahb_expect(REG_IRQ_STATUS, 32'h2);
      fabric_cycles(2);
      if (irq !== 1'b1)
        fail("irq low after an interface error");
      clear_errors();
      clear_irq_status();
      check_sticky("CLEAR_ERRORS");

      // Address at N, then both errors in one write
      @(negedge core_clk);
      push_write(1, error_length, 5'd7, random_vector());
      drain();
      check_sticky("write at N");
      clear_errors();
      @(negedge core_clk);
      push_write(2, error_length + 1, 5'd0, random_vector());
      drain();
      check_sticky("write with both errors");
      clear_errors();

      // Erroneous reads keep their place and latency on the port
      @(negedge core_clk);
      tags[0] = new_tag();
      tags[1] = new_tag();
      tags[2] = new_tag();
      tags[3] = new_tag();
      tags[4] = new_tag();
      tags[5] = new_tag();
      push_read(3, 20,               random_coef(), longint'(cycle) + 4, tags[0]);
      push_read(3, 21,               5'd0,          0, tags[1]);
      push_read(3, error_length - 1, random_coef(), 0, tags[2]);
      push_read(3, error_length,     random_coef(), 0, tags[3]);
      push_read(3, 8191,             5'd0,          0, tags[4]);
      push_read(3, 22,               random_coef(), 0, tags[5]);
      drain();
      foreach (tags[i])
        if (!tag_latency.exists(tags[i]) || tag_latency[tags[i]] != uncontended)
          fail($sformatf("read %0d of the error sequence took %0d cycles, %0d uncontended", i,
                         tag_latency.exists(tags[i]) ? tag_latency[tags[i]] : -1, uncontended));
      check_sticky("erroneous reads");
      clear_errors();

      // Writes at the edge of the codeword
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        vec = random_vector();
        push_write(port, error_length - 4 + port, (port % 3 == 0) ? 5'd0 : random_coef(), vec);
        push_read(port, error_length - 4 + port, random_coef());
      end
      drain();
      check_sticky("writes and reads around N");
      clear_errors();

      // Errors sprinkled into traffic
      traffic_error_permille = 60;
      idle_permille          = 200;
      traffic_start(error_length - 512, error_length);
      core_cycles(800);
      traffic_stop();
      idle_permille = 0;
      drain();
      check_sticky("traffic with errors");
      stop_decode();
      clear_errors();
      traffic_error_permille = 0;

      // Dropped writes left E alone
      write_length(4096);
      start_decode();
      for (int symbol = error_length - 64; symbol < 4096; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      push_read(0, 5, random_coef());
      stop_decode();
      check_sticky("after reading back");
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      read_status(status);
    endtask

    // ==========================================================================
    // Test: STATUS after a command
    // ==========================================================================

    // A command, then STATUS read back to back until it matches. The index
    // of the matching transfer is returned in done.
    static task automatic command_polled(input int code, input int most_reads, input logic [31:0] mask,
                                         input logic [31:0] value, output int done);
      wait_status(ST_PENDING, 32'd0, 100, "CMD_PENDING to clear");
      ahb_add(1'b1, REG_COMMAND, 32'(code));
      ahb_add_polls(most_reads, mask, value);
      ahb_run();
      if ((ahb_result[1] & (ST_PENDING | ST_PHASES)) === 32'd0)
        fail($sformatf("STATUS %h in the transfer right after COMMAND %0d: idle with no command pending",
                       ahb_result[1], code));
      done = -1;
      for (int i = 1; i < ahb_result.size() && done < 0; i++)
        if ((ahb_result[i] & mask) === value)
          done = i;
      if (done < 0)
        fail($sformatf("COMMAND %0d: STATUS did not reach %h under mask %h in %0d reads", code, value, mask, most_reads));
      else
        note($sformatf("COMMAND %0d: STATUS %h in the next transfer, %h in read %0d", code, ahb_result[1], ahb_result[done], done));
    endtask

    static task automatic clear_polled();
      int done;
      command_polled(CMD_CLEAR, 200, ST_PENDING | ST_PHASES, 32'd0, done);
      model_clear();
      wait_idle();
    endtask

    // First pass after a CLEAR, so every output beat is zero
    static task automatic detect_polled();
      int done;
      expect_detect(1, 1);
      det_out_all_zero = 1'b1;
      det_out_zeros    = 0;
      command_polled(CMD_DETECT, detect_length / 4 + 100, ST_PENDING | ST_PHASES, 32'd0, done);
      if (done > 0 && (ahb_snapshot[done].det_in != detect_length / 2 || ahb_snapshot[done].det_out != detect_length / 2))
        fail($sformatf("STATUS %h read idle after DETECT with %0d input and %0d output beats of %0d done",
                       ahb_result[done], ahb_snapshot[done].det_in, ahb_snapshot[done].det_out, detect_length / 2));
      wait_idle();
      det_out_all_zero = 1'b0;
      if (det_out_zeros != detect_length / 2)
        fail($sformatf("%0d of %0d detector output beats after CLEAR were zero", det_out_zeros, detect_length / 2));
    endtask

    static task automatic decode_polled();
      int done;
      decode_length = length_register;
      dec_closed    = 1'b0;
      command_polled(CMD_DECODE, 40, ST_PENDING, 32'd0, done);
      if (done > 0 && (ahb_result[done] & ST_PHASES) !== ST_DECODE)
        fail($sformatf("STATUS %h once the DECODE command was acknowledged", ahb_result[done]));
    endtask

    // Reads still in flight when STOP acts must be answered before IDLE
    static task automatic stop_polled();
      int done;
      command_polled(CMD_STOP, 200, ST_PENDING | ST_PHASES, 32'd0, done);
      note($sformatf("STOP: %0d reads in flight at the next transfer", ahb_snapshot[1].reads_open));
      if (done > 0 && ahb_snapshot[done].reads_open != 0)
        fail($sformatf("STATUS %h read idle after STOP with %0d read responses missing",
                       ahb_result[done], ahb_snapshot[done].reads_open));
    endtask

    // CLEAR, DETECT, DECODE and STOP of one codeword, each polled
    static task automatic status_round(input int length, input int next_length);
      write_length(length);
      clear_polled();
      detect_polled();
      decode_polled();
      wait_decoder_open();

      // New D, then E for the next round's CLEAR to remove
      @(negedge core_clk);
      for (int symbol = 0; symbol < length; symbol++)
        if (length <= 512 || symbol < 256 || symbol >= length - 256)
          push_read(symbol % PORTS, symbol, random_coef());
      for (int symbol = 0; symbol < next_length; symbol++)
        push_random_write(symbol % PORTS, symbol);
      drain();

      // Symbols 0 and 1 are inside every later codeword, so requests held
      // when ready falls are served by the next DECODE
      traffic_start(0, 2);
      core_cycles(24);
      stop_polled();
      traffic_stop();
      drop_queued_requests();
      wait_idle();
    endtask

    // A short pass held by the detector output's ready, STATUS polled through
    // the hold and after the release. The phase bits must show DETECT once
    // CMD_PENDING has cleared and until the last output beat has been taken.
    static task automatic held_detect_polled(input int length);
      logic [31:0] shown;
      int          settled;
      int          idle_read;

      write_length(length);
      expect_detect(1, 0);
      wait_status(ST_PENDING, 32'd0, 100, "CMD_PENDING to clear");
      ahb_add(1'b1, REG_COMMAND, CMD_DETECT);
      for (int i = 0; i < HOLD_READS; i++)
        ahb_add(1'b0, REG_STATUS);
      ahb_run();

      // Held
      settled = -1;
      for (int i = 1; i < ahb_result.size(); i++) begin
        shown = ahb_result[i] & (ST_PENDING | ST_PHASES);
        if (settled < 0 && (shown === ST_PENDING || shown === (ST_PENDING | ST_DETECT)))
          continue;
        if (settled < 0)
          settled = i;
        if (shown !== ST_DETECT) begin
          fail($sformatf("N = %0d, pass held: STATUS %h in read %0d, DETECT with no command pending expected",
                         length, ahb_result[i], i));
          break;
        end
      end
      if (settled < 0)
        fail($sformatf("N = %0d, pass held: CMD_PENDING still set after %0d reads", length, HOLD_READS));
      if (det_in_count != length / 2 || det_out_count != 0)
        fail($sformatf("N = %0d, pass held: %0d input and %0d output beats taken, %0d and 0 expected",
                       length, det_in_count, det_out_count, length / 2));

      // Released
      det_sink_mode = 1;
      ahb_add_polls(100, ST_PENDING | ST_PHASES, 32'd0);
      ahb_run();
      idle_read = -1;
      for (int i = 0; i < ahb_result.size() && ahb_snapshot[i].det_out >= 0; i++) begin
        shown = ahb_result[i] & (ST_PENDING | ST_PHASES);
        if (ahb_snapshot[i].det_out < length / 2 && shown !== ST_DETECT)
          fail($sformatf("N = %0d, pass released: STATUS %h with %0d of %0d output beats taken, DETECT expected",
                         length, ahb_result[i], ahb_snapshot[i].det_out, length / 2));
        else if (idle_read >= 0 && shown !== 32'd0)
          fail($sformatf("N = %0d, pass released: STATUS %h after it read idle", length, ahb_result[i]));
        else if (shown === 32'd0 && idle_read < 0)
          idle_read = i;
        else if (shown !== 32'd0 && shown !== ST_DETECT)
          fail($sformatf("N = %0d, pass released: STATUS %h, DETECT or idle expected", length, ahb_result[i]));
      end
      if (idle_read < 0)
        fail($sformatf("N = %0d, pass released: STATUS not idle after 100 reads", length));
      else
        note($sformatf("N = %0d: DETECT read %0d times while held, idle in read %0d after the release",
                       length, HOLD_READS - settled + 1, idle_read));
      wait_idle();
    endtask

    static task automatic test_command_status();
      int          codes [3] = '{CMD_DETECT, CMD_DECODE, CMD_CLEAR};
      int          kept_length;
      int          done;
      int          guard;
      logic [31:0] expected;

      // E holds a message in every symbol
      run_clear();
      start_decode();
      wait_decoder_open();
      @(negedge core_clk);
      for (int symbol = 0; symbol < MAX_LEN; symbol++)
        push_random_write(symbol % PORTS, symbol);
      stop_decode();

      // Commands written while a detector pass runs
      write_length(2048);
      start_detect(1, 1);
      wait_status(ST_PENDING | ST_PHASES, ST_DETECT, 100, "the detector pass with no command pending");
      expected = ST_DETECT | ST_ERR_CMD;
      foreach (codes[i]) begin
        ahb_add(1'b1, REG_COMMAND, 32'(codes[i]));
        ahb_add(1'b0, REG_STATUS);
        ahb_add(1'b1, REG_COMMAND, CMD_CLEAR_ERRORS, 3);
        ahb_add_polls(100, ST_PENDING, 32'd0);
        ahb_run();
        if (ahb_result[1][4] !== 1'b1)
          fail($sformatf("STATUS %h after COMMAND %0d in DETECT shows no CMD_PENDING", ahb_result[1], codes[i]));
        done = -1;
        for (int j = 3; j < ahb_result.size() && done < 0; j++)
          if ((ahb_result[j] & ST_PENDING) === 32'd0)
            done = j;
        if (done < 0)
          fail($sformatf("COMMAND %0d in DETECT still pending after 100 reads", codes[i]));
        else if ((ahb_result[done] & 32'hFFF) !== expected)
          fail($sformatf("STATUS %h once COMMAND %0d in DETECT was acknowledged, expected %h",
                         ahb_result[done], codes[i], expected));
        clear_errors();
      end
      if (det_in_count >= detect_length / 2)
        fail("the detector pass ended before the commands written during it were acknowledged");
      guard = 0;
      while (det_in_count < detect_length / 2 || det_out_count < detect_length / 2) begin
        @(negedge core_clk);
        guard++;
        if (guard > 8 * detect_length + 2000) begin
          fail($sformatf("detector pass stalled after %0d input and %0d output beats", det_in_count, det_out_count));
          break;
        end
      end
      wait_idle();
      check_sticky("commands written in DETECT");

      // The pass wrote D and left E
      start_decode();
      for (int symbol = 0; symbol < 2048; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();

      // Whole codeword once, then short ones. A pass of 20 symbols leaves the
      // converter's E read address on the bank of symbols 4 to 7, which the
      // CLEAR that follows must still write.
      status_round(MAX_LEN, 20);
      status_round(20, 16);
      status_round(16, 2);
      status_round(2, 2);

      // Short passes kept running by the detector output
      held_detect_polled(2);
      held_detect_polled(16);

      // A pass of 44 symbols ends with only the first position of the last D
      // word filled in the upper memory group of every slice (symbols 36 to
      // 39), which the flush at the end of the pass must write. The whole
      // codeword is read back through the decoder ports.
      kept_length = length_register;
      write_length(44);
      run_detect(1, 1);
      start_decode();
      wait_decoder_open();
      @(negedge core_clk);
      for (int symbol = 0; symbol < 44; symbol++)
        push_read(symbol % PORTS, symbol, random_coef());
      stop_decode();
      write_length(kept_length);

      // Requests held by the last STOP
      start_decode();
      stop_decode();
      check_sticky("after the polled commands");
    endtask

    // ==========================================================================
    // Test: interrupt events shorter than a fabric cycle
    // ==========================================================================

    // Sets the fabric clock so that a write started at the next rising fabric
    // edge ends its wait state (W) exactly at target_ps, and returns at a
    // falling fabric edge. Each low phase is stretched by less than one core
    // period, as in place_write, so the target must lie five or more fabric
    // cycles ahead.
    static task automatic place_write_at(input longint target_ps, output longint w);
      longint gap;
      longint stretch;
      forever begin
        @(negedge fabric_clk);
        gap = target_ps - (fabric_rise_ps + 8000);
        if (gap < 0) begin
          fail($sformatf("write placed for W at %0d ps, %0d ps too late", target_ps, -gap));
          break;
        end
        stretch = gap % 4000;
        if (stretch >= longint'(core_period_ps()))
          stretch = longint'(core_period_ps() - 1);
        if (gap < 4000 && stretch != gap) begin
          fail($sformatf("write placed for W at %0d ps, too close to reach by stretching", target_ps));
          break;
        end
        fabric_stretch(stretch);
        if (stretch == gap)
          break;
      end
      w = fabric_rise_ps + 8000;
    endtask

    // CLEAR, then a DECODE whose C4 is offset core edges after the edge at
    // which CLEAR returns to IDLE. Both writes end their wait state phase_ps
    // after a core edge. The DECODE acts from offset 1 on, and phase bits
    // that stay 000 for less than a fabric cycle must still raise DONE.
    static task automatic clear_decode_trial(input int offset, input int phase_ps, output bit acted, output bit done);
      logic [31:0] status;
      logic [31:0] irq_status;
      longint      clear_w;
      longint      clear_address;
      longint      decode_address;
      longint      end_edge;
      longint      w;
      int          clear_c4;
      int          measured;
      bit          refused;
      string       trial;

      wait_idle();
      if (sticky_cmd)
        clear_errors();
      clear_irq_status();
      ahb_expect(REG_IRQ_STATUS, 32'h0);

      // CLEAR
      ahb_add(1'b1, REG_COMMAND, CMD_CLEAR);
      place_write(phase_ps, clear_w);
      record_start();
      ahb_run();
      clear_address = ahb_address_ps[0];
      model_clear();
      wait_status(ST_PENDING | ST_PHASES, ST_CLEAR, 20, "the clear phase with no command pending");
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high while CLEAR runs with IRQ_STATUS cleared");

      // DECODE, W placed after C(offset - 4) counted from the end of CLEAR
      end_edge      = core_rise_at(clear_w) + 2 * (4 + CLEAR_CYCLES);
      decode_length = length_register;
      dec_closed    = 1'b0;
      ahb_add(1'b1, REG_COMMAND, CMD_DECODE);
      place_write_at(core_edge_ps(end_edge + 2 * (offset - 4)) + longint'(phase_ps), w);
      ahb_run();
      decode_address = ahb_address_ps[0];
      wait_status(ST_PENDING, 32'd0, 40, "the DECODE written as CLEAR ends to be acknowledged");
      read_status(status);
      fabric_cycles(2);
      ahb_read(REG_IRQ_STATUS, irq_status);
      fabric_cycles(2);

      // Offset as the edges fell
      edge_record = 1'b0;
      measure_trial(decode_address);
      clear_c4 = core_at_or_before(fabric_after(clear_address)) + 4;
      measured = trial_c0 + 4 - (clear_c4 + CLEAR_CYCLES);
      trial    = $sformatf("DECODE at %0d edges from the end of CLEAR, W %0d ps after C0", measured,
                           trial_w - edge_c(0));
      if (trial_w != w || measured != offset)
        fail($sformatf("%s: W at %0d ps, %0d ps and offset %0d planned", trial, trial_w, w, offset));

      // Outcome
      acted   = (status & (ST_PHASES | 32'hF00)) === ST_DECODE;
      refused = (status & (ST_PHASES | 32'hF00)) === ST_ERR_CMD;
      done    = irq_status[0];
      if (!acted && !refused)
        fail($sformatf("%s: STATUS %h, DECODE running or refused with ERR_CMD expected", trial, status));
      else if (acted && offset < 0)
        fail($sformatf("%s: DECODE acted while CLEAR ran", trial));
      else if (refused && offset > 0)
        fail($sformatf("%s: DECODE refused in IDLE, STATUS %h", trial, status));
      if (irq_status[0] !== 1'b1)
        fail($sformatf("%s: IRQ_STATUS.DONE clear after CLEAR ended (STATUS %h)", trial, status));
      if (irq_status[1] !== refused)
        fail($sformatf("%s: IRQ_STATUS.ERROR %b, ERR_CMD %b", trial, irq_status[1], refused));
      if (irq !== irq_status[0])
        fail($sformatf("%s: irq %b with IRQ_STATUS %b and DONE enabled", trial, irq, irq_status[1:0]));

      if (acted) begin
        stop_decode();
      end else begin
        dec_closed = 1'b1;
        sticky_cmd = refused;
      end
    endtask

    // Coefficient 0 below N for ERR_COEF, coefficient 7 at or above N for
    // ERR_ADDR
    static function automatic void error_request(input bit addr_error, input bit write, input int port,
                                                 input longint at_edge = 0, input int tag = 0);
      int         addr;
      logic [4:0] coef;
      addr = addr_error ? decode_length + 64 + port : 64 + port;
      coef = addr_error ? 5'd7 : 5'd0;
      if (write)
        push_write(port, addr, coef, 32'h5691_8123, at_edge, tag);
      else
        push_read(port, addr, coef, at_edge, tag);
    endfunction

    // CLEAR_ERRORS in DECODE with ERR_COEF (held 0) or ERR_ADDR (held 1) set
    // and seen. One request sets the held bit again offset core edges after
    // C4. With other, a second request sets the other bit from 0 at
    // other_offset, as a read if the first is a write and as a write if not.
    // A bit is set at the third edge after the handshake, so a handshake at C0
    // or earlier is cleared.
    static task automatic clear_errors_trial(input bit held, input int offset, input bit other,
                                             input int other_offset, input int phase_ps, input bit write,
                                             output logic [1:0] bits_after, output bit error);
      logic [31:0] status;
      logic [31:0] irq_status;
      logic [1:0]  expected;
      longint      w;
      longint      write_address;
      longint      c4;
      longint      handshake_ps;
      int          offsets [2];
      int          tags [2];
      int          measured;
      bit          expected_error;
      string       held_name;
      string       other_name;
      string       trial;

      held_name  = pick(held, "ERR_ADDR", "ERR_COEF");
      other_name = pick(held, "ERR_COEF", "ERR_ADDR");

      // Held bit set and seen, the other clear
      if (held ? sticky_coef : sticky_addr)
        clear_errors();
      if (!(held ? sticky_addr : sticky_coef)) begin
        @(negedge core_clk);
        error_request(held, 1'b0, 0);
        drain();
        core_cycles(30);
        fabric_cycles(4);
      end
      clear_irq_status();
      ahb_expect(REG_STATUS, ST_DECODE | (held ? ST_ERR_ADDR : ST_ERR_COEF));
      ahb_expect(REG_IRQ_STATUS, 32'h0);
      fabric_cycles(2);
      if (irq !== 1'b0)
        fail("irq high with IRQ_STATUS cleared");

      // CLEAR_ERRORS, and the requests against its C4
      offsets[0] = offset;
      offsets[1] = other_offset;
      tags[0]    = new_tag();
      tags[1]    = other ? new_tag() : 0;
      ahb_add(1'b1, REG_COMMAND, CMD_CLEAR_ERRORS);
      place_write(phase_ps, w);
      record_start();
      c4 = core_rise_at(w) + 8;
      error_request(held, write, (offset + 8) % PORTS, (c4 + 2 * offset + 1) / 2, tags[0]);
      if (other)
        error_request(!held, !write, (other_offset + 8) % PORTS, (c4 + 2 * other_offset + 1) / 2, tags[1]);
      ahb_run();
      write_address = ahb_address_ps[0];
      wait_status(ST_PENDING, 32'd0, 40, "CLEAR_ERRORS to be acknowledged");
      drain();
      core_cycles(30);
      fabric_cycles(4);
      read_status(status);
      ahb_read(REG_IRQ_STATUS, irq_status);
      fabric_cycles(2);

      // Handshake edges as recorded
      edge_record = 1'b0;
      measure_trial(write_address);
      trial = $sformatf("CLEAR_ERRORS with %s set, %s %s at C%0d", held_name, pick(write, "write", "read"),
                        pick(held, "at or above N", "with coefficient 0"), offset + 4);
      if (other)
        trial = {trial, $sformatf(" and %s from 0 at C%0d", other_name, other_offset + 4)};
      trial = {trial, $sformatf(", W %0d ps after C0", trial_w - edge_c(0))};
      if (trial_w != w)
        fail($sformatf("%s: W at %0d ps, %0d ps planned", trial, trial_w, w));
      for (int i = 0; i < (other ? 2 : 1); i++) begin
        handshake_ps = tag_edge.exists(tags[i]) ? core_edge_ps(2 * tag_edge[tags[i]] - 1) : -1;
        measured     = core_at_or_before(handshake_ps) - (trial_c0 + 4);
        if (measured != offsets[i])
          fail($sformatf("%s: request %0d handshook at C%0d", trial, i, measured + 4));
      end

      // ERROR is owed for every bit set from 0, as the other bit always is,
      // and for the held bit set again at or after the edge of the clear
      expected[held]  = (offset >= -3);
      expected[!held] = other && (other_offset >= -3);
      expected_error  = other || expected[held];
      bits_after      = status[9:8];
      error           = irq_status[1];
      if ((status & 32'hFFF) !== (ST_DECODE | (32'(expected) << 8)))
        fail($sformatf("%s: STATUS %h, ERR_ADDR %b and ERR_COEF %b expected", trial, status, expected[1], expected[0]));
      if (irq_status[1] !== expected_error)
        fail($sformatf("%s: IRQ_STATUS.ERROR %b, %b expected, STATUS %h", trial, irq_status[1], expected_error,
                       status));
      if (irq_status[0] !== 1'b0)
        fail($sformatf("%s: IRQ_STATUS.DONE set while DECODE runs", trial));
      if (irq !== irq_status[1])
        fail($sformatf("%s: irq %b with IRQ_STATUS.ERROR %b and ERROR enabled", trial, irq, irq_status[1]));
      sticky_coef = expected[0];
      sticky_addr = expected[1];
    endtask

    // One line a run of handshake edges with equal counts
    static function automatic void offset_table(input string request, input string bit_name, input int first_edge,
                                                input int trials [$], input int set [$], input int errors [$]);
      int first;
      first = 0;
      for (int i = 1; i <= trials.size(); i++)
        if (i == trials.size() || trials[i] != trials[first] || set[i] != set[first] || errors[i] != errors[first]) begin
          $display("INFO  CLEAR_ERRORS at C4, %s at C%0d to C%0d, %0d phase%s: %s set %0d, IRQ_STATUS.ERROR set %0d",
                   request, first_edge + first, first_edge + i - 1, trials[first], pick(trials[first] > 1, "s", ""),
                   bit_name, set[first], errors[first]);
          first = i;
        end
    endfunction

    static task automatic test_irq_events();
      bit         acted;
      bit         done;
      bit         error;
      logic [1:0] bits;
      int         trials [$];
      int         bit_set [$];
      int         error_set [$];
      int         held_set;
      int         other_set;
      int         pair_errors;
      int         acted_count;
      int         done_count;
      string      reached;
      string      held_name;
      string      other_name;
      string      held_counts;
      string      other_counts;
      string      error_counts;

      // Phase ends back to back, DONE enabled
      ahb_write(REG_IRQ_ENABLE, 32'h1);
      reached = "";
      for (int offset = -5; offset <= 5; offset++) begin
        acted_count = 0;
        done_count  = 0;
        for (int step = 0; step < 4; step++) begin
          clear_decode_trial(offset, sweep_phase(step, 4, 12), acted, done);
          acted_count += acted;
          done_count  += done;
        end
        if (acted_count > 0)
          reached = {reached, $sformatf(" %0d", offset)};
        $display("INFO  DECODE acting %0d edges from the end of CLEAR: acted %0d, refused %0d, DONE of CLEAR %0d of 4",
                 offset, acted_count, 4 - acted_count, done_count);
      end
      $display("INFO  DECODE acted at offsets%s", reached);
      wait_idle();
      clear_errors();

      // CLEAR_ERRORS against an error, ERROR enabled. N is 4096, so that a
      // 13-bit address can lie at or above it.
      ahb_write(REG_IRQ_ENABLE, 32'h2);
      write_length(4096);
      start_decode();
      wait_decoder_open();

      // ERR_COEF at C-4 to C24, four phases at C-1 to C3
      for (int offset = -8; offset <= 20; offset++) begin
        trials.push_back(0);
        bit_set.push_back(0);
        error_set.push_back(0);
        for (int step = 0; step < 4; step++) begin
          if (step > 0 && (offset < -5 || offset > -1))
            break;
          clear_errors_trial(1'b0, offset, 1'b0, 0, sweep_phase((offset + 8 + step) % 4, 4, 28), 1'b0, bits, error);
          trials[offset + 8]++;
          bit_set[offset + 8]   += bits[0];
          error_set[offset + 8] += error;
        end
      end
      offset_table("coefficient-0 read", "ERR_COEF", -4, trials, bit_set, error_set);

      // ERR_ADDR at C-3 to C8, reads and writes, four phases at C-1 to C6
      trials.delete();
      bit_set.delete();
      error_set.delete();
      for (int offset = -7; offset <= 4; offset++) begin
        trials.push_back(0);
        bit_set.push_back(0);
        error_set.push_back(0);
        for (int step = 0; step < 4; step++) begin
          if (step > 0 && (offset < -5 || offset > 2))
            break;
          clear_errors_trial(1'b1, offset, 1'b0, 0, sweep_phase((offset + 8 + step) % 4, 4, 16),
                             bit'((offset + 8 + step / 2) % 2), bits, error);
          trials[offset + 7]++;
          bit_set[offset + 7]   += bits[1];
          error_set[offset + 7] += error;
        end
      end
      offset_table("read or write at or above N", "ERR_ADDR", -3, trials, bit_set, error_set);

      // Both bits, each held in turn, every pair of handshakes at C-1 to C3
      for (int held = 0; held < 2; held++) begin
        held_name  = pick(held == 1, "ERR_ADDR", "ERR_COEF");
        other_name = pick(held == 1, "ERR_COEF", "ERR_ADDR");
        for (int other_offset = -5; other_offset <= -1; other_offset++) begin
          held_counts  = "";
          other_counts = "";
          error_counts = "";
          for (int offset = -5; offset <= -1; offset++) begin
            held_set    = 0;
            other_set   = 0;
            pair_errors = 0;
            for (int step = 0; step < 4; step++) begin
              clear_errors_trial(bit'(held), offset, 1'b1, other_offset, sweep_phase(step, 4, 12),
                                 bit'((offset + other_offset + 10 + step / 2) % 2), bits, error);
              held_set    += bits[held];
              other_set   += bits[1 - held];
              pair_errors += error;
            end
            held_counts  = {held_counts, $sformatf(" %0d", held_set)};
            other_counts = {other_counts, $sformatf(" %0d", other_set)};
            error_counts = {error_counts, $sformatf(" %0d", pair_errors)};
          end
          $display("INFO  %s set again at C-1 to C3 and %s from 0 at C%0d, 4 phases: %s%s, %s%s, IRQ_STATUS.ERROR%s",
                   held_name, other_name, other_offset + 4, held_name, held_counts, other_name, other_counts,
                   error_counts);
        end
      end

      stop_decode();
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      clear_irq_status();
      clear_errors();
      check_sticky("interrupt events");
    endtask

    // ==========================================================================
    // Test dispatch
    // ==========================================================================

    static task automatic run_test(input string name);
      case (name)
        "workload":       test_workload();
        "visibility":     test_visibility();
        "contention":     test_contention();
        "random":         test_random();
        "core_reset":     test_core_reset();
        "ahb_reset":      test_ahb_reset();
        "command_reset":  test_command_reset();
        "registers":      test_registers();
        "errors":         test_errors();
        "command_status": test_command_status();
        "reset_crossing": test_reset_crossing();
        "clocks":         test_clocks();
        "irq_events":     test_irq_events();
        default:          fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

  // ==========================================================================
  // Processes
  // ==========================================================================

  // Both clocks come from one process, so that when they move in the same
  // time step the core edge is always made first. The fabric clock is
  // asynchronous to the core, with an odd phase, and a stretch can move its
  // rise during a wait, so the next edge is found again after each one.
  initial begin
    longint at_ps;
    longint next_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.98039;
    period_fs = longint'(period_ns * 1.0e6);
    at_ps     = 0;
    forever begin
      next_ps = bench::core_edge_ps(core_edges + 1);
      if (bench::fabric_edge_ps() < next_ps)
        next_ps = bench::fabric_edge_ps();
      #((next_ps - at_ps) * 1ps);
      at_ps = next_ps;

      if (bench::core_edge_ps(core_edges + 1) == at_ps) begin
        core_clk = ~core_clk;
        core_edges++;
        bench::core_edge_made();
      end

      if (bench::fabric_edge_ps() == at_ps) begin
        fabric_clk = ~fabric_clk;
        if (fabric_clk)
          fabric_rise_ps = at_ps + 2 * FABRIC_HALF_PS;
        fabric_edges++;
        bench::fabric_edge_made(at_ps);
      end
    end
  end

  // ==========================================================================
  // Monitor, scoreboard and drivers, once per core edge
  // ==========================================================================

  // Requests take effect in acceptance order; in one batch writes go
  // first in port order, then reads in port order.
  always @(posedge core_clk) begin
    int taken;
    cycle          = cycle + 1;
    core_edge_time = $realtime;
    taken          = 0;

    if (checks_enabled) begin
      if (core_rst_n !== 1'b1 && reset_at_ports) begin
        if (dec_wr_ready !== '0 || dec_rd_ready !== '0 || dec_rsp_valid !== '0 ||
            det_in_ready !== 1'b0 || det_out_valid !== 1'b0)
          bench::fail($sformatf("port active during core reset: wr_ready %b rd_ready %b rsp_valid %b det_in_ready %b det_out_valid %b",
                         dec_wr_ready, dec_rd_ready, dec_rsp_valid, det_in_ready, det_out_valid));
      end else begin
        if ($isunknown({dec_wr_ready, dec_rd_ready, dec_rsp_valid, det_in_ready, det_out_valid}))
          bench::fail("unknown value on a decoder or detector handshake output");
        if (dec_wr_ready !== {PORTS{dec_wr_ready[0]}} || dec_rd_ready !== {PORTS{dec_wr_ready[0]}})
          bench::fail($sformatf("ready bits differ: wr_ready %b rd_ready %b", dec_wr_ready, dec_rd_ready));
        if (dec_closed && (dec_wr_ready !== '0 || dec_rd_ready !== '0))
          bench::fail("decoder ready high outside the decode phase");
        if (det_closed && (det_in_ready !== 1'b0 || det_out_valid !== 1'b0))
          bench::fail("detector port active outside a detector pass");
      end
      if (dec_wr_ready[0] === 1'b1)
        ready_seen = 1'b1;
    end

    // Responses. The synchronizer flops start unknown and gate nothing until
    // the second edge after the first fall, so early pulses are ignored.
    for (int port = 0; port < PORTS; port++)
      if (checks_enabled && dec_rsp_valid[port] === 1'b1) begin
        bench::check_response(port, dec_rsp_vec[port]);
        bench::rule_response(port);
      end

    // Issue order and ready rule
    if (checks_enabled)
      bench::rule_edge();

    // Writes of this batch, then its reads
    for (int port = 0; port < PORTS; port++)
      if (dec_wr_valid[port] && dec_wr_ready[port] === 1'b1) begin
        bench::model_write(dec_wr_addr[port], dec_wr_coef[port], dec_wr_vec[port]);
        if (write_tag[port] != 0)
          tag_edge[write_tag[port]] = longint'(cycle);
        if (wr_first < 0)
          wr_first = longint'(cycle);
        wr_last = longint'(cycle);
        wr_handshakes++;
        handshake_total++;
        taken++;
      end
    for (int port = 0; port < PORTS; port++)
      if (dec_rd_valid[port] && dec_rd_ready[port] === 1'b1) begin
        bench::model_read(port, dec_rd_addr[port], dec_rd_coef[port], read_tag[port]);
        if (read_tag[port] != 0)
          tag_edge[read_tag[port]] = longint'(cycle);
        if (rd_first < 0)
          rd_first = longint'(cycle);
        rd_last = longint'(cycle);
        rd_handshakes++;
        handshake_total++;
        taken++;
      end

    // Detector beats; input ready and output valid stream without bubbles
    if (detect_active && core_rst_n === 1'b1) begin
      if (det_in_count < detect_length / 2 && det_in_ready === 1'b1)
        det_in_opened = 1'b1;
      else if (det_in_count < detect_length / 2 && det_in_opened)
        bench::fail($sformatf("det_in_ready fell after %0d of %0d input beats", det_in_count, detect_length / 2));
      if (det_out_streaming && det_out_valid !== 1'b1)
        bench::fail($sformatf("det_out_valid fell after output beat %0d while det_out_ready was high", det_out_count));
    end
    det_out_streaming = 1'b0;
    if (det_in_valid && det_in_ready === 1'b1) begin
      bench::det_in_beat(det_in_llr);
      taken++;
    end
    if (det_out_valid === 1'b1 && det_out_ready) begin
      bench::det_out_beat(det_out_llr);
      det_out_streaming = detect_active && det_out_count < detect_length / 2;
      taken++;
    end

    // The reset reaches the ports in the time step of the second edge after
    // the fall, after this edge's handshakes, which it drops with the rest
    if (reset_edges_left > 0) begin
      reset_edge_handshakes += taken;
      reset_edges_left--;
      if (reset_edges_left == 0)
        bench::core_reset_fell();
    end

    while (write_history.size() > 0 && write_history[0].accept_cycle + RESET_WRITE_WINDOW < longint'(cycle))
      void'(write_history.pop_front());

    // Ready as sampled for the drivers, counts for the bus master
    edge_wr_ready     = dec_wr_ready;
    edge_rd_ready     = dec_rd_ready;
    edge_det_in_ready = det_in_ready;
    det_in_seen      <= det_in_count;
    det_out_seen     <= det_out_count;
    reads_open_seen  <= bench::outstanding_reads();
    core_sampled     <= core_edges;
  end

  // Drivers. Like the bus master they draw from the random source, so they
  // run once the edge's nonblocking assignments are made, after the master
  // whenever both clocks rise together.
  always @(core_sampled) begin
    bench::drive_decoder();
    bench::drive_detector();
    dec_wr_valid  <= drive_wr_valid;
    dec_wr_vec    <= drive_wr_vec;
    dec_wr_addr   <= drive_wr_addr;
    dec_wr_coef   <= drive_wr_coef;
    dec_rd_valid  <= drive_rd_valid;
    dec_rd_addr   <= drive_rd_addr;
    dec_rd_coef   <= drive_rd_coef;
    det_in_valid  <= drive_det_in_valid;
    det_in_llr    <= drive_det_in_llr;
    det_out_ready <= drive_det_out_ready;
    test_mode     <= drive_test_mode;

    core_edge_done <= core_sampled;
  end

  // ==========================================================================
  // Edge record of the reset trials
  // ==========================================================================

  always @(posedge core_clk)
    if (edge_record)
      core_rises.push_back(bench::now_ps());

  // The reset pin as the register block samples it at this edge
  always @(posedge fabric_clk)
    if (edge_record) begin
      fabric_rises.push_back(bench::now_ps());
      fabric_reset_at.push_back(ahb_hresetn !== 1'b1);
    end

  always @(core_rst_n)
    if (edge_record && core_rst_n === 1'b0)
      pin_fall_ps = bench::now_ps();
    else if (edge_record && core_rst_n === 1'b1)
      pin_rise_ps = bench::now_ps();

  // ==========================================================================
  // Pin owners
  // ==========================================================================

  // Only module processes write the design's inputs: a write made inside a
  // class method is not always seen by the design's logic in Verilator.
  always @(posedge fabric_clk) begin
    bench::ahb_step();
    ahb_hresetn <= drive_hresetn;
    ahb_hsel    <= drive_hsel;
    ahb_hwrite  <= drive_hwrite;
    ahb_haddr   <= drive_haddr;
    ahb_htrans  <= drive_htrans;
    ahb_hsize   <= drive_hsize;
    ahb_hwdata  <= drive_hwdata;
    ahb_hburst  <= drive_hburst;
    ahb_hprot   <= drive_hprot;

    bus_edge_done <= fabric_edges;
  end

  // Core reset pin, asynchronous to the edges; the first fall is at 0.2 ns
  initial begin
    #0.2;
    core_rst_n = 1'b0;
  end

  always @(posedge core_clk) begin
    if (reset_request !== core_rst_n) begin
      #(core_rst_n ? fall_offset_ns : 0.41);

      // Nonblocking, since in test mode the fabric domain samples the pin
      core_rst_n <= reset_request;
      if (!reset_request)
        bench::rule_reset();
      if (reset_request) begin
        reset_at_ports   = 1'b0;
        reset_edges_left = 0;
      end else if (test_mode === 1'b1) begin
        // Scan owns the reset, and the pin reaches the port gating directly
        bench::core_reset_fell();
        #0.05;
        if (checks_enabled && (dec_wr_ready !== '0 || dec_rd_ready !== '0 || dec_rsp_valid !== '0 ||
                               det_in_ready !== 1'b0 || det_out_valid !== 1'b0))
          bench::fail("decoder or detector handshake output still high just after the core reset pin fell in test mode");
      end else begin
        reset_edges_left      = 2;
        reset_edge_handshakes = 0;
      end
    end
  end

  // Closed from the second core edge after the fall for as long as the pin is low
  always @(negedge core_clk)
    if (checks_enabled && reset_at_ports && core_rst_n === 1'b0 &&
        (dec_wr_ready !== '0 || dec_rd_ready !== '0 || dec_rsp_valid !== '0 ||
         det_in_ready !== 1'b0 || det_out_valid !== 1'b0))
      bench::fail($sformatf("handshake output high after the second core edge of the reset: wr_ready %b rd_ready %b rsp_valid %b det_in_ready %b det_out_valid %b",
                            dec_wr_ready, dec_rd_ready, dec_rsp_valid, det_in_ready, det_out_valid));

  // Outside test mode the handshake outputs move only in the time step of a
  // rising core edge, never when the reset pin moves
  always @(dec_wr_ready, dec_rd_ready, dec_rsp_valid, det_in_ready, det_out_valid)
    if (checks_enabled && test_mode === 1'b0)
      assert ($realtime == core_edge_time)
      else bench::fail($sformatf("handshake output moved %0.3f ns after the last core edge: wr_ready %b rd_ready %b rsp_valid %b det_in_ready %b det_out_valid %b",
                                 $realtime - core_edge_time, dec_wr_ready, dec_rd_ready, dec_rsp_valid,
                                 det_in_ready, det_out_valid));

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    $display("INFO  test %s, seed %0d", test_name, seed);

    bench::startup();
    bench::run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      $display("INFO  then test %s", then_name);
      bench::run_test(then_name);
    end

    bench::core_cycles(20);
    if (bench::pending_requests() != 0 || bench::outstanding_reads() != 0)
      bench::fail("requests or responses left over at the end");
    $display("INFO  %0d responses checked, %0d without a known value, %0d writes dropped, %0d cycles, %0.1f ns",
             responses_checked, unchecked_responses, dropped_writes, cycle, $realtime);
    $display("INFO  ready rule held at %0d edges, %0d of them asking for low; %0d responses on their issue edge",
             rule_edges, rule_full_edges, issue_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 100.0;
    #(watchdog_us * 1000.0);
    bench::fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
