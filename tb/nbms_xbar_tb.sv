// ----------------------------------------------------------------------------
// nbms_xbar_tb.sv
// Self-checking testbench of the crossbar alone
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nbms_xbar_tb;

  import nbms_pkg::*;
  import nbms_model_pkg::*;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int SYMBOLS      = 1 << ADDR_W;
  localparam int REQUESTS     = 2 * PORTS;
  localparam int HIGH_BITS    = ADDR_W - 3;
  localparam int QUEUE_DEPTH  = 4;
  localparam int WRITE_WINDOW = 5;
  localparam int BANK_WAIT    = 2;
  localparam int HOT_SYMBOLS  = 8;

  // Edges after the lane register takes a request
  localparam int E_READ_DELAY   = 2;
  localparam int RESPONSE_DELAY = 5;
  localparam int E_WRITE_DELAY  = 7;
  localparam int PORT_DELAY     = 7;

  // The error pulses have no stated latency. They follow the handshake by
  // one edge, as the RTL registers them.
  localparam int ERROR_DELAY = 1;

  // sts_idle must fall within 2 edges of a handshake. How soon it rises
  // again is not stated, so the bench asks for it only after a quiet spell.
  localparam int IDLE_LAG         = 2;
  localparam int IDLE_AFTER_ISSUE = 16;
  localparam int IDLE_AFTER_BATCH = 8;

  localparam int SCHEDULE     = 16;
  localparam int RESET_CYCLES = 10;
  localparam int DRAIN_LIMIT  = 40000;
  localparam int MAX_ERRORS   = 10;
  localparam int WATCHDOG     = 200000;

  // Lane decisions
  localparam int NOTHING = 0;
  localparam int ISSUE   = 1;
  localparam int WAITING = 2;
  localparam int BANK    = 3;
  localparam int HAZARD  = 4;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  real period_ns = 0.98039;

  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;

  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [PORTS-1:0]        dec_wr_valid = '0;
  wire  [PORTS-1:0]        dec_wr_ready;
  logic [PORTS*VEC_W-1:0]  dec_wr_vec   = '0;
  logic [PORTS*ADDR_W-1:0] dec_wr_addr  = '0;
  logic [PORTS*COEF_W-1:0] dec_wr_coef  = '0;
  logic [PORTS-1:0]        dec_rd_valid = '0;
  wire  [PORTS-1:0]        dec_rd_ready;
  logic [PORTS*ADDR_W-1:0] dec_rd_addr  = '0;
  logic [PORTS*COEF_W-1:0] dec_rd_coef  = '0;
  wire  [PORTS-1:0]        dec_rsp_valid;
  wire  [PORTS*VEC_W-1:0]  dec_rsp_vec;

  logic             ctl_decode = 1'b0;
  logic [LEN_W-1:0] ctl_length = LEN_W'(MAX_LEN);
  wire              sts_idle;
  wire              sts_err_coef;
  wire              sts_err_addr;

  wire  [XBAR_LANES-1:0]         lane_valid;
  wire  [XBAR_LANES-1:0]         lane_write;
  wire  [XBAR_LANES*LADDR_W-1:0] lane_addr;
  wire  [XBAR_LANES*VEC_W-1:0]   lane_vec;
  logic [XBAR_LANES-1:0]         lane_rsp_valid = '0;
  logic [XBAR_LANES*VEC_W-1:0]   lane_rsp_vec   = '0;

  // Values for the next edge, copied to the pins by the stimulus process
  logic                        drive_rst_n          = 1'b0;
  logic [PORTS-1:0]            drive_wr_valid       = '0;
  logic [PORTS*VEC_W-1:0]      drive_wr_vec         = '0;
  logic [PORTS*ADDR_W-1:0]     drive_wr_addr        = '0;
  logic [PORTS*COEF_W-1:0]     drive_wr_coef        = '0;
  logic [PORTS-1:0]            drive_rd_valid       = '0;
  logic [PORTS*ADDR_W-1:0]     drive_rd_addr        = '0;
  logic [PORTS*COEF_W-1:0]     drive_rd_coef        = '0;
  logic                        drive_ctl_decode     = 1'b0;
  logic [LEN_W-1:0]            drive_ctl_length     = LEN_W'(MAX_LEN);
  logic [XBAR_LANES-1:0]       drive_lane_rsp_valid = '0;
  logic [XBAR_LANES*VEC_W-1:0] drive_lane_rsp_vec   = '0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  nbms_xbar dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dec_wr_valid   (dec_wr_valid),
    .dec_wr_ready   (dec_wr_ready),
    .dec_wr_vec     (dec_wr_vec),
    .dec_wr_addr    (dec_wr_addr),
    .dec_wr_coef    (dec_wr_coef),
    .dec_rd_valid   (dec_rd_valid),
    .dec_rd_ready   (dec_rd_ready),
    .dec_rd_addr    (dec_rd_addr),
    .dec_rd_coef    (dec_rd_coef),
    .dec_rsp_valid  (dec_rsp_valid),
    .dec_rsp_vec    (dec_rsp_vec),
    .ctl_decode     (ctl_decode),
    .ctl_length     (ctl_length),
    .sts_idle       (sts_idle),
    .sts_err_coef   (sts_err_coef),
    .sts_err_addr   (sts_err_addr),
    .lane_valid     (lane_valid),
    .lane_write     (lane_write),
    .lane_addr      (lane_addr),
    .lane_vec       (lane_vec),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_vec   (lane_rsp_vec)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Request slot r is write port r below PORTS and read port r - PORTS above
  typedef struct {
    logic [REQUESTS-1:0]             present;
    logic [REQUESTS-1:0][ADDR_W-1:0] addr;
    logic [REQUESTS-1:0][COEF_W-1:0] coef;
    logic [PORTS-1:0][VEC_W-1:0]     vec;
    int                              gap;
  } batch_plan_t;

  typedef struct {
    int                slot;
    int                batch;
    logic [ADDR_W-1:0] addr;
    logic [COEF_W-1:0] coef;
    logic [VEC_W-1:0]  lane_vec;
    logic [VEC_W-1:0]  response;
  } request_t;

  typedef struct {
    int     id;
    longint accepted;
    int     remaining;
  } batch_t;

  // Operation as the slice input register takes it
  typedef struct {
    bit                valid;
    bit                write;
    logic [ADDR_W-1:0] addr;
    logic [VEC_W-1:0]  vec;
    logic [VEC_W-1:0]  read_d;
    logic [VEC_W-1:0]  read_e;
    logic [VEC_W-1:0]  read_partner;
  } slice_op_t;

  // Stores: D never changes, E of the slices and E in acceptance order
  logic [VEC_W-1:0] d_store [SYMBOLS];
  logic [VEC_W-1:0] e_slice [SYMBOLS];
  logic [VEC_W-1:0] e_order [SYMBOLS];

  // Decoder
  batch_plan_t plan [$];
  batch_plan_t building;
  batch_plan_t shown;
  bit          showing       = 1'b0;
  int          gap_left      = 0;
  int          churn_percent = 0;
  logic        ready_seen    = 1'b0;

  // Crossbar model
  request_t          lane_pending    [XBAR_LANES][$];
  batch_t            batch_queue     [$];
  longint            head_start      = 0;
  longint            last_complete   = -100;
  longint            last_issue      = -100;
  longint            last_accept     = -100;
  int                next_batch      = 0;
  longint            bank_wait_until [XBAR_LANES];
  bit                history_write   [XBAR_LANES][SCHEDULE];
  logic [ADDR_W-1:0] history_addr    [XBAR_LANES][SCHEDULE];
  bit                rsp_due         [SCHEDULE][PORTS];
  logic [VEC_W-1:0]  rsp_due_vec     [SCHEDULE][PORTS];
  bit                err_coef_due    [SCHEDULE];
  bit                err_addr_due    [SCHEDULE];
  logic [LEN_W-1:0]  model_length    = LEN_W'(MAX_LEN);
  bit                model_in_reset  = 1'b1;

  // Expected outputs after the modelled edge
  bit                 expect_lane_valid [XBAR_LANES];
  bit                 expect_lane_write [XBAR_LANES];
  logic [LADDR_W-1:0] expect_lane_addr  [XBAR_LANES];
  logic [VEC_W-1:0]   expect_lane_vec   [XBAR_LANES];
  int                 expect_lane_slot  [XBAR_LANES];
  bit                 expect_rsp        [PORTS];
  logic [VEC_W-1:0]   expect_rsp_vec    [PORTS];
  bit                 expect_err_coef   = 1'b0;
  bit                 expect_err_addr   = 1'b0;
  int                 expect_count      = 0;
  bit                 expect_decode     = 1'b0;
  bit                 expect_ready      = 1'b0;
  int                 rule_count        = 0;
  bit                 rule_ready_then   = 1'b0;
  bit                 rule_retire       = 1'b0;
  bit                 expect_idle_low   = 1'b0;
  bit                 expect_idle_high  = 1'b0;
  longint             idle_deadline     = -1;
  bit                 idle_low_seen     = 1'b0;

  // Slice model, by the edge at which the crossbar issued the operation
  slice_op_t         slice_op   [XBAR_LANES][SCHEDULE];
  logic [ADDR_W-1:0] hot_symbol [XBAR_LANES][HOT_SYMBOLS];

  // Run
  string       test_name    = "walk";
  int          seed         = 1;
  int unsigned random_state = 1;
  longint      edge_count   = 0;
  bit          checking     = 1'b0;
  bit          strict_ready = 1'b0;
  int          error_count  = 0;
  int          error_limit  = MAX_ERRORS;

  // Coverage of the address walk and of resets
  bit walk_seen         [XBAR_LANES][REQUESTS][HIGH_BITS][2];
  int reset_on_issue    [XBAR_LANES];
  int reset_on_response = 0;
  int reset_on_error    = 0;

  // Tallies
  int batches_taken     = 0;
  int batches_at_fall   = 0;
  int lane_ops_checked  = 0;
  int responses_checked = 0;
  int bank_waits        = 0;
  int hazard_holds      = 0;
  int ready_low_full    = 0;
  int ready_bubbles     = 0;
  int error_pulses      = 0;
  int resets_issued     = 0;
  int queue_peak        = 0;

  // ==========================================================================
  // Bench steps, as class methods so that each exists once
  // ==========================================================================

  class bench;

    // ========================================================================
    // Reporting and random values
    // ========================================================================

    static function automatic void fail(input string message);
      error_count++;
      $display("ERROR run %s seed %0d, %0.3f ns, edge %0d: %s", test_name, seed, $realtime, edge_count, message);
      if (error_count >= error_limit) begin
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    static function automatic void note(input string message);
      $display("INFO  %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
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

    static function automatic logic [COEF_W-1:0] random_coef();
      return COEF_W'(1 + random_below(31));
    endfunction

    // Mostly well formed, from a small alphabet so that merges overlap
    static function automatic logic [VEC_W-1:0] random_vector();
      logic [4:0] index [4];
      int         magnitude [4];
      int         choice;
      int         alphabet;
      bit         again;
      choice = random_below(16);
      if (choice == 0)
        return EMPTY_VEC;
      if (choice < 3)
        return random_word();
      alphabet = (choice < 10) ? 8 : 32;
      for (int entry = 0; entry < 4; entry++) begin
        do begin
          index[entry] = 5'(random_below(alphabet));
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

    // ========================================================================
    // Address map
    // ========================================================================

    // Lane a[2:0] takes a[12:3] as the high part of its local address
    static function automatic logic [ADDR_W-1:0] symbol_at(input int lane, input int high);
      return ADDR_W'((high << 3) | lane);
    endfunction

    static function automatic int lane_of(input logic [ADDR_W-1:0] addr);
      return int'(addr[2:0]);
    endfunction

    // One bit set, or one bit clear
    static function automatic int walk_pattern(input int position, input bit ones);
      int pattern;
      pattern = 1 << (position % HIGH_BITS);
      return ones ? pattern : (~pattern & ((1 << HIGH_BITS) - 1));
    endfunction

    static function automatic void new_hot_set();
      int high;
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        high = random_below(1 << HIGH_BITS);
        hot_symbol[lane][0] = symbol_at(lane, high);
        hot_symbol[lane][1] = symbol_at(lane, high ^ 'h200);
        hot_symbol[lane][2] = symbol_at(lane, high ^ 'h002);
        hot_symbol[lane][3] = symbol_at(lane, high ^ 'h001);
        hot_symbol[lane][4] = symbol_at(lane, high ^ 'h202);
        hot_symbol[lane][5] = symbol_at(lane, high ^ 'h003);
        hot_symbol[lane][6] = symbol_at(lane, high ^ 'h004);
        hot_symbol[lane][7] = symbol_at(lane, random_below(1 << HIGH_BITS));
      end
    endfunction

    // ========================================================================
    // Batch plans
    // ========================================================================

    // Unused fields carry random values, since only valid qualifies them
    static function automatic void begin_batch(input int gap);
      building.present = '0;
      building.gap     = gap;
      for (int slot = 0; slot < REQUESTS; slot++) begin
        building.addr[slot] = ADDR_W'(random_word());
        building.coef[slot] = COEF_W'(random_word());
      end
      for (int port = 0; port < PORTS; port++)
        building.vec[port] = random_word();
    endfunction

    static function automatic void add_request(input int slot, input logic [ADDR_W-1:0] addr,
                                               input logic [COEF_W-1:0] coef);
      building.present[slot] = 1'b1;
      building.addr[slot]    = addr;
      building.coef[slot]    = coef;
      if (slot < PORTS)
        building.vec[slot] = random_vector();
    endfunction

    static function automatic void end_batch();
      if (building.present != '0)
        plan.push_back(building);
    endfunction

    // Every request slot of one batch to one lane, the walked bit rotated by slot
    static function automatic void plan_walk_lane(input int lane, input int position, input bit ones);
      begin_batch(0);
      for (int slot = 0; slot < REQUESTS; slot++)
        add_request(slot, symbol_at(lane, walk_pattern(position + slot, ones)), random_coef());
      end_batch();
    endfunction

    // Two slots a lane, slot r to lane (r + turn) mod 8
    static function automatic void plan_walk_spread(input int turn, input int position, input bit ones);
      begin_batch(random_below(2));
      for (int slot = 0; slot < REQUESTS; slot++)
        add_request(slot, symbol_at((slot + turn) % XBAR_LANES, walk_pattern(position + slot, ones)),
                    random_coef());
      end_batch();
    endfunction

    static function automatic void plan_single(input int slot, input logic [ADDR_W-1:0] addr, input int gap);
      begin_batch(gap);
      add_request(slot, addr, random_coef());
      end_batch();
    endfunction

    // Port p on lane p, symbols p + 8m
    static function automatic void plan_sweep(input bit write, input int batches, input int idle_percent);
      int base;
      base = random_below(1 << HIGH_BITS);
      for (int step = 0; step < batches; step++) begin
        begin_batch((random_below(100) < idle_percent) ? 1 + random_below(2) : 0);
        for (int port = 0; port < PORTS; port++)
          add_request(write ? port : PORTS + port, symbol_at(port, (base + step) % (1 << HIGH_BITS)),
                      random_coef());
        end_batch();
      end
    endfunction

    static function automatic logic [ADDR_W-1:0] traffic_symbol(input int hot_percent, input int length);
      logic [ADDR_W-1:0] symbol;
      if (length < SYMBOLS && random_below(20) == 0)
        return ADDR_W'(length - 1);
      if (random_below(100) < hot_percent) begin
        symbol = hot_symbol[random_below(XBAR_LANES)][random_below(HOT_SYMBOLS)];
        if (int'(symbol) < length)
          return symbol;
      end
      return ADDR_W'(random_below(length));
    endfunction

    // Random mixed batches. The fault rates give zero coefficients and
    // addresses at or above N.
    static function automatic void plan_random(input int batches, input int density, input int hot_percent,
                                               input int gap_percent, input int coef_fault,
                                               input int addr_fault, input int length);
      logic [ADDR_W-1:0] symbol;
      logic [COEF_W-1:0] coef;
      for (int step = 0; step < batches; step++) begin
        if (step % 64 == 0)
          new_hot_set();
        begin_batch((random_below(100) < gap_percent) ? 1 + random_below(4) : 0);
        for (int slot = 0; slot < REQUESTS; slot++) begin
          if (random_below(100) < density) begin
            symbol = traffic_symbol(hot_percent, length);
            if (length < SYMBOLS && random_below(100) < addr_fault)
              symbol = ADDR_W'(length + ((random_below(3) == 0) ? 0 : random_below(SYMBOLS - length)));
            coef = (random_below(100) < coef_fault) ? '0 : random_coef();
            add_request(slot, symbol, coef);
          end
        end
        end_batch();
      end
    endfunction

    // Every slot on one lane, among a symbol, its E word partner, its bank
    // and the other bank
    static function automatic void plan_contention(input int lane, input int batches, input int density);
      int high;
      int pick;
      high = random_below(1 << HIGH_BITS);
      for (int step = 0; step < batches; step++) begin
        begin_batch(0);
        for (int slot = 0; slot < REQUESTS; slot++)
          if (random_below(100) < density) begin
            pick = random_below(4);
            add_request(slot, symbol_at(lane, high ^ ((pick == 1) ? 'h200 : (pick == 2) ? 'h002 :
                                                      (pick == 3) ? 'h001 : 0)), random_coef());
          end
        end_batch();
      end
    endfunction

    // ========================================================================
    // Crossbar model: issue rules
    // ========================================================================

    static function automatic bit bank_rule(input int lane, input longint at_edge, input logic [ADDR_W-1:0] addr);
      int slot;
      slot = int'((at_edge - WRITE_WINDOW) % SCHEDULE);
      return history_write[lane][slot] && history_addr[lane][slot][3] == addr[3];
    endfunction

    // A read waits for its symbol, a write for its E word
    static function automatic bit hazard_rule(input int lane, input longint at_edge, input logic [ADDR_W-1:0] addr,
                                              input bit write);
      int slot;
      for (int back = 1; back <= WRITE_WINDOW; back++) begin
        slot = int'((at_edge - back) % SCHEDULE);
        if (history_write[lane][slot]) begin
          if (write && history_addr[lane][slot][ADDR_W-2:0] == addr[ADDR_W-2:0])
            return 1'b1;
          if (!write && history_addr[lane][slot] == addr)
            return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The bank rule comes first: it starts its two-cycle wait even when the
    // hazard rule would also hold the request
    static function automatic int lane_decision(input int lane, input longint at_edge);
      request_t request;
      if (batch_queue.size() == 0 || head_start > at_edge || lane_pending[lane].size() == 0)
        return NOTHING;
      request = lane_pending[lane][0];
      if (request.batch != batch_queue[0].id)
        return NOTHING;
      if (at_edge < bank_wait_until[lane])
        return WAITING;
      if (bank_rule(lane, at_edge, request.addr))
        return BANK;
      if (hazard_rule(lane, at_edge, request.addr, request.slot < PORTS))
        return HAZARD;
      return ISSUE;
    endfunction

    static function automatic void issue_request(input int lane, input longint at_edge);
      request_t request;
      int       slot;
      int       high;
      request = lane_pending[lane].pop_front();
      batch_queue[0].remaining--;

      expect_lane_valid[lane] = 1'b1;
      expect_lane_write[lane] = request.slot < PORTS;
      expect_lane_addr[lane]  = request.addr[ADDR_W-1:2];
      expect_lane_vec[lane]   = request.lane_vec;
      expect_lane_slot[lane]  = request.slot;
      last_issue = at_edge;

      slot = int'(at_edge % SCHEDULE);
      history_write[lane][slot] = request.slot < PORTS;
      history_addr[lane][slot]  = request.addr;

      if (request.slot >= PORTS) begin
        slot = int'((at_edge + PORT_DELAY) % SCHEDULE);
        if (rsp_due[slot][request.slot - PORTS])
          fail($sformatf("model: two responses due on port %0d at one edge", request.slot - PORTS));
        rsp_due[slot][request.slot - PORTS]     = 1'b1;
        rsp_due_vec[slot][request.slot - PORTS] = request.response;
      end

      high = int'(request.addr[ADDR_W-1:3]);
      if ($onehot(high))
        walk_seen[lane][request.slot][$clog2(high)][1] = 1'b1;
      else if ($onehot(~high & ((1 << HIGH_BITS) - 1)))
        walk_seen[lane][request.slot][$clog2(~high & ((1 << HIGH_BITS) - 1))][0] = 1'b1;
    endfunction

    // ========================================================================
    // Crossbar model: one edge
    // ========================================================================

    static function automatic void clear_model();
      batch_queue.delete();
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        lane_pending[lane].delete();
        bank_wait_until[lane] = 0;
        expect_lane_valid[lane] = 1'b0;
        for (int slot = 0; slot < SCHEDULE; slot++)
          history_write[lane][slot] = 1'b0;
      end
      for (int slot = 0; slot < SCHEDULE; slot++) begin
        err_coef_due[slot] = 1'b0;
        err_addr_due[slot] = 1'b0;
        for (int port = 0; port < PORTS; port++)
          rsp_due[slot][port] = 1'b0;
      end
      for (int port = 0; port < PORTS; port++)
        expect_rsp[port] = 1'b0;
      expect_err_coef = 1'b0;
      expect_err_addr = 1'b0;
      expect_count    = 0;
      idle_deadline   = -1;
    endfunction

    // Takes the batch handshaken at this edge, in acceptance order. Faulty
    // writes are dropped, and faulty reads keep their place and return EMPTY.
    // A batch that the crossbar took while the top held ready low for the
    // reset (counted = 0) enters the queue but never takes effect.
    static function automatic void accept_batch(input longint at_edge, input batch_plan_t batch, input bit counted);
      request_t          request;
      batch_t            entry;
      bit                write;
      bit                coef_zero;
      bit                addr_over;
      bit                any_coef_zero;
      bit                any_addr_over;
      int                slot;
      int                port;

      if (batch_queue.size() >= QUEUE_DEPTH)
        fail($sformatf("handshake met a full queue of %0d batches", batch_queue.size()));

      entry.id        = next_batch++;
      entry.accepted  = at_edge;
      entry.remaining = 0;
      any_coef_zero   = 1'b0;
      any_addr_over   = 1'b0;

      for (int index = 0; index < REQUESTS; index++) begin
        if (!batch.present[index])
          continue;
        write     = index < PORTS;
        port      = write ? index : index - PORTS;
        coef_zero = batch.coef[index] == '0;
        addr_over = {1'b0, batch.addr[index]} >= model_length;
        any_coef_zero |= coef_zero;
        any_addr_over |= addr_over;
        if (write && (coef_zero || addr_over))
          continue;

        request.slot  = index;
        request.batch = entry.id;
        request.addr  = batch.addr[index];
        request.coef  = batch.coef[index];
        if (write) begin
          request.lane_vec = vec_scale(batch.vec[port], gf_inv(batch.coef[index]));
          request.response = EMPTY_VEC;
          if (counted)
            e_order[request.addr] = merge(e_order[request.addr], request.lane_vec);
        end else begin
          request.lane_vec = EMPTY_VEC;
          if (coef_zero || addr_over)
            request.response = EMPTY_VEC;
          else
            request.response = vec_scale(merge(d_store[request.addr], e_order[request.addr]), request.coef);
        end
        lane_pending[lane_of(request.addr)].push_back(request);
        entry.remaining++;
      end

      batch_queue.push_back(entry);
      if (batch_queue.size() == 1)
        head_start = ((at_edge > last_complete) ? at_edge : last_complete) + 1;
      if (batch_queue.size() > queue_peak)
        queue_peak = batch_queue.size();

      slot = int'((at_edge + ERROR_DELAY) % SCHEDULE);
      err_coef_due[slot] = any_coef_zero;
      err_addr_due[slot] = any_addr_over;
      last_accept   = at_edge;
      idle_deadline = at_edge + IDLE_LAG;
      idle_low_seen = 1'b0;
      if (counted)
        batches_taken++;
      else
        batches_at_fall++;
    endfunction

    // Lanes that would issue, responses and error pulses due at this edge,
    // for the reset coverage
    static function automatic void tally_reset(input longint at_edge);
      int slot;
      bit response;
      slot     = int'(at_edge % SCHEDULE);
      response = 1'b0;
      for (int lane = 0; lane < XBAR_LANES; lane++)
        if (lane_decision(lane, at_edge) == ISSUE)
          reset_on_issue[lane]++;
      for (int port = 0; port < PORTS; port++)
        response |= rsp_due[slot][port];
      if (response)
        reset_on_response++;
      if (err_coef_due[slot] || err_addr_due[slot])
        reset_on_error++;
    endfunction

    static function automatic void model_edge(input longint at_edge, input bit reset_edge, input bit decode,
                                              input bit accept, input bit counted, input batch_plan_t batch);
      int     decision;
      int     slot;
      longint previous;
      int     count_before;
      bit     retire;

      for (int lane = 0; lane < XBAR_LANES; lane++)
        expect_lane_valid[lane] = 1'b0;

      // The partition registers rst_n once, so the reset acts from the
      // second edge at which rst_n is low. Requests in flight are dropped, and
      // E as the slices hold it becomes the reference.
      if (reset_edge) begin
        if (!model_in_reset)
          tally_reset(at_edge);
        model_in_reset = 1'b1;
        clear_model();
        for (int symbol = 0; symbol < SYMBOLS; symbol++)
          e_order[symbol] = e_slice[symbol];
        expect_decode = 1'b0;
        expect_ready  = 1'b0;
        return;
      end
      model_in_reset = 1'b0;

      // Issue from the head batch
      count_before = batch_queue.size();
      retire       = 1'b0;
      if (batch_queue.size() > 0 && head_start <= at_edge) begin
        for (int lane = 0; lane < XBAR_LANES; lane++) begin
          decision = lane_decision(lane, at_edge);
          case (decision)
            ISSUE:   issue_request(lane, at_edge);
            BANK: begin
              bank_wait_until[lane] = at_edge + BANK_WAIT;
              bank_waits++;
            end
            HAZARD:  hazard_holds++;
            default: ;
          endcase
        end
        if (batch_queue[0].remaining == 0) begin
          void'(batch_queue.pop_front());
          retire        = 1'b1;
          last_complete = at_edge;
          if (batch_queue.size() > 0)
            head_start = ((batch_queue[0].accepted > at_edge) ? batch_queue[0].accepted : at_edge) + 1;
        end
      end

      // Lanes without a write now
      slot = int'(at_edge % SCHEDULE);
      for (int lane = 0; lane < XBAR_LANES; lane++)
        if (!expect_lane_valid[lane] || !expect_lane_write[lane])
          history_write[lane][slot] = 1'b0;

      if (accept)
        accept_batch(at_edge, batch, counted);

      // Ports, status and ready
      for (int port = 0; port < PORTS; port++) begin
        expect_rsp[port]     = rsp_due[slot][port];
        expect_rsp_vec[port] = rsp_due_vec[slot][port];
        rsp_due[slot][port]  = 1'b0;
      end
      expect_err_coef      = err_coef_due[slot];
      expect_err_addr      = err_addr_due[slot];
      err_coef_due[slot]   = 1'b0;
      err_addr_due[slot]   = 1'b0;
      expect_count         = batch_queue.size();
      expect_decode        = decode;

      // Ready for the next cycle is low when the count before the edge, plus
      // one while ready is high, reaches four and the head batch stays
      // (interface specification, section 9.1)
      rule_count      = count_before;
      rule_ready_then = ready_seen === 1'b1;
      rule_retire     = retire;
      expect_ready    = decode && !(count_before + int'(ready_seen === 1'b1) >= QUEUE_DEPTH && !retire);

      previous = at_edge - IDLE_LAG;
      expect_idle_low = last_issue + PORT_DELAY >= at_edge;
      foreach (batch_queue[index])
        if (batch_queue[index].accepted <= previous)
          expect_idle_low = 1'b1;
      expect_idle_high = batch_queue.size() == 0 && at_edge >= last_issue + IDLE_AFTER_ISSUE &&
                         at_edge >= last_accept + IDLE_AFTER_BATCH;
    endfunction

    // ========================================================================
    // Output checks
    // ========================================================================

    static function automatic void check_lanes(input logic [XBAR_LANES-1:0] valid,
                                               input logic [XBAR_LANES-1:0] write,
                                               input logic [XBAR_LANES*LADDR_W-1:0] addr,
                                               input logic [XBAR_LANES*VEC_W-1:0] vec);
      logic [LADDR_W-1:0] seen_addr;
      logic [VEC_W-1:0]   seen_vec;
      string              kind;
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        seen_addr = addr[LADDR_W * lane +: LADDR_W];
        seen_vec  = vec[VEC_W * lane +: VEC_W];
        kind      = expect_lane_write[lane] ? "write" : "read";
        if (valid[lane] !== expect_lane_valid[lane]) begin
          if (model_in_reset)
            fail($sformatf("lane_valid[%0d] is %b during the reset", lane, valid[lane]));
          else if (expect_lane_valid[lane])
            fail($sformatf("lane_valid[%0d]: expected the %s of slot %0d at la 0x%03h, got %b",
                           lane, kind, expect_lane_slot[lane],
                           expect_lane_addr[lane], valid[lane]));
          else
            fail($sformatf("lane_valid[%0d]: expected 0, got %b (write %b, la 0x%03h)",
                           lane, valid[lane], write[lane], seen_addr));
        end else if (expect_lane_valid[lane]) begin
          if (write[lane] !== expect_lane_write[lane])
            fail($sformatf("lane_write[%0d] for slot %0d: expected %b, got %b", lane,
                           expect_lane_slot[lane], expect_lane_write[lane], write[lane]));
          else if (seen_addr !== expect_lane_addr[lane])
            fail($sformatf("lane_addr[%0d] for slot %0d: expected 0x%03h, got 0x%03h", lane,
                           expect_lane_slot[lane], expect_lane_addr[lane], seen_addr));
          else if (expect_lane_write[lane] && seen_vec !== expect_lane_vec[lane])
            fail($sformatf("lane_vec[%0d] for slot %0d at la 0x%03h: expected %08h, got %08h", lane,
                           expect_lane_slot[lane], seen_addr, expect_lane_vec[lane], seen_vec));
          else
            lane_ops_checked++;
        end
      end
    endfunction

    static function automatic void check_ports(input logic [PORTS-1:0] rsp_valid,
                                               input logic [PORTS*VEC_W-1:0] rsp_vec,
                                               input logic [PORTS-1:0] wr_ready,
                                               input logic [PORTS-1:0] rd_ready,
                                               input logic idle, input logic err_coef,
                                               input logic err_addr);
      logic [VEC_W-1:0] seen_vec;
      logic             ready;

      for (int port = 0; port < PORTS; port++) begin
        seen_vec = rsp_vec[VEC_W * port +: VEC_W];
        if (rsp_valid[port] !== expect_rsp[port]) begin
          if (expect_rsp[port])
            fail($sformatf("dec_rsp_valid[%0d]: expected the response %08h, got %b", port,
                           expect_rsp_vec[port], rsp_valid[port]));
          else
            fail($sformatf("dec_rsp_valid[%0d]: expected 0, got %b (vec %08h)", port, rsp_valid[port], seen_vec));
        end else if (expect_rsp[port]) begin
          if (seen_vec !== expect_rsp_vec[port])
            fail($sformatf("dec_rsp_vec[%0d]: expected %08h, got %08h", port, expect_rsp_vec[port], seen_vec));
          else
            responses_checked++;
        end
      end

      // Ready: one value on all sixteen bits
      ready = wr_ready[0];
      if (wr_ready !== {PORTS{ready}} || rd_ready !== {PORTS{ready}} || $isunknown(ready))
        fail($sformatf("ready bits differ or are unknown: wr %b rd %b", wr_ready, rd_ready));
      else if (ready !== expect_ready)
        fail($sformatf("ready rule: ready %b, the rule gives %b from %0d batches queued and ready %b at the edge before, head batch %s, ctl_decode %b",
                       ready, expect_ready, rule_count, rule_ready_then, rule_retire ? "leaving" : "staying",
                       expect_decode));
      if (model_in_reset) begin
        if (ready)
          fail("ready high during the reset");
      end else if (!expect_decode) begin
        if (ready)
          fail("ready high with ctl_decode low");
      end else if (expect_count >= QUEUE_DEPTH) begin
        if (ready)
          fail($sformatf("ready high with %0d batches queued", expect_count));
        else
          ready_low_full++;
      end else if (!ready) begin
        if (expect_count < QUEUE_DEPTH - 1)
          fail($sformatf("ready low with %0d batches queued", expect_count));
        else begin
          ready_bubbles++;
          if (strict_ready)
            fail($sformatf("ready low with %0d batches queued, so the queue could take one", expect_count));
        end
      end

      // Status
      if (err_coef !== expect_err_coef)
        fail($sformatf("sts_err_coef: expected %b, got %b", expect_err_coef, err_coef));
      if (err_addr !== expect_err_addr)
        fail($sformatf("sts_err_addr: expected %b, got %b", expect_err_addr, err_addr));
      if (expect_err_coef || expect_err_addr)
        error_pulses++;
      // Nothing is queued or in flight once the reset acts
      if (model_in_reset && idle !== 1'b1)
        fail($sformatf("sts_idle is %b during the reset", idle));
      if (!model_in_reset) begin
        if (idle === 1'b0 && edge_count > idle_deadline - IDLE_LAG)
          idle_low_seen = 1'b1;
        if (edge_count == idle_deadline && !idle_low_seen)
          fail($sformatf("sts_idle stayed high for %0d edges after a handshake", IDLE_LAG));
        if (idle !== 1'b0 && expect_idle_low)
          fail($sformatf("sts_idle is %b with a batch queued or an operation in flight", idle));
        if (idle !== 1'b1 && expect_idle_high)
          fail($sformatf("sts_idle is %b after a quiet spell", idle));
      end
    endfunction

    // ========================================================================
    // Slice model
    // ========================================================================

    // Events of one edge, reads of E ahead of writes. An E bank takes one
    // access an edge. The slice registers rst_n once, as the crossbar does.
    static function automatic void slice_edge(input bit reset_now, input bit reset_next,
                                              input logic [XBAR_LANES-1:0] valid,
                                              input logic [XBAR_LANES-1:0] write,
                                              input logic [XBAR_LANES*LADDR_W-1:0] addr,
                                              input logic [XBAR_LANES*VEC_W-1:0] vec);
      int                slot;
      int                bank_use [2];
      slice_op_t         op;
      logic [ADDR_W-1:0] partner;
      logic [LADDR_W-1:0] local_addr;

      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        drive_lane_rsp_valid[lane]                 = 1'b0;
        drive_lane_rsp_vec[VEC_W * lane +: VEC_W] = random_word();
      end
      if (reset_now) begin
        for (int lane = 0; lane < XBAR_LANES; lane++)
          for (slot = 0; slot < SCHEDULE; slot++)
            slice_op[lane][slot].valid = 1'b0;
        return;
      end

      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        bank_use[0] = 0;
        bank_use[1] = 0;

        // E read
        slot = int'((edge_count - E_READ_DELAY) % SCHEDULE);
        if (slice_op[lane][slot].valid) begin
          op = slice_op[lane][slot];
          partner = op.addr ^ ADDR_W'(1 << (ADDR_W - 1));
          slice_op[lane][slot].read_d       = d_store[op.addr];
          slice_op[lane][slot].read_e       = e_slice[op.addr];
          slice_op[lane][slot].read_partner = e_slice[partner];
          bank_use[op.addr[3]]++;
        end

        // E write of the whole word
        slot = int'((edge_count - E_WRITE_DELAY) % SCHEDULE);
        if (slice_op[lane][slot].valid && slice_op[lane][slot].write) begin
          op = slice_op[lane][slot];
          partner = op.addr ^ ADDR_W'(1 << (ADDR_W - 1));
          e_slice[op.addr] = merge(op.read_e, op.vec);
          e_slice[partner] = op.read_partner;
          bank_use[op.addr[3]]++;
        end
        if (bank_use[0] > 1 || bank_use[1] > 1)
          fail($sformatf("slice lane %0d: one E bank read and written at one edge", lane));

        // Response from the output register
        slot = int'((edge_count - RESPONSE_DELAY) % SCHEDULE);
        if (slice_op[lane][slot].valid && !slice_op[lane][slot].write) begin
          op = slice_op[lane][slot];
          drive_lane_rsp_valid[lane]                 = 1'b1;
          drive_lane_rsp_vec[VEC_W * lane +: VEC_W] = merge(op.read_d, op.read_e);
        end

        // Input register at the next edge. The slice does not read la[0],
        // which is its memory group.
        slot = int'(edge_count % SCHEDULE);
        local_addr = addr[LADDR_W * lane +: LADDR_W];
        slice_op[lane][slot].valid = valid[lane] === 1'b1 && !reset_next;
        slice_op[lane][slot].write = write[lane] === 1'b1;
        slice_op[lane][slot].addr  = {local_addr[LADDR_W-1:1], 1'(lane >> 2), 2'(lane)};
        slice_op[lane][slot].vec   = vec[VEC_W * lane +: VEC_W];
      end
    endfunction

    // ========================================================================
    // Decoder
    // ========================================================================

    // Shows the next planned batch and holds it until the handshake. The top
    // holds ready low while rst_n is low, so a batch that the crossbar takes
    // then is no handshake for the decoder.
    static function automatic void decoder_edge(output bit accept, output bit counted);
      if (!showing && plan.size() > 0) begin
        if (gap_left > 0)
          gap_left--;
        else begin
          shown    = plan.pop_front();
          showing  = 1'b1;
          gap_left = (plan.size() > 0) ? plan[0].gap : 0;
        end
      end

      // Data may change while valid waits for ready
      if (showing && ready_seen !== 1'b1 && random_below(100) < churn_percent)
        for (int slot = 0; slot < REQUESTS; slot++)
          if (shown.present[slot]) begin
            shown.coef[slot] = random_coef();
            if (slot < PORTS)
              shown.vec[slot] = random_vector();
          end

      for (int port = 0; port < PORTS; port++) begin
        drive_wr_valid[port]                       = showing && shown.present[port];
        drive_rd_valid[port]                       = showing && shown.present[PORTS + port];
        drive_wr_addr[ADDR_W * port +: ADDR_W]     = showing ? shown.addr[port] : ADDR_W'(random_word());
        drive_wr_coef[COEF_W * port +: COEF_W]     = showing ? shown.coef[port] : COEF_W'(random_word());
        drive_wr_vec[VEC_W * port +: VEC_W]        = showing ? shown.vec[port] : random_word();
        drive_rd_addr[ADDR_W * port +: ADDR_W]     = showing ? shown.addr[PORTS + port] : ADDR_W'(random_word());
        drive_rd_coef[COEF_W * port +: COEF_W]     = showing ? shown.coef[PORTS + port] : COEF_W'(random_word());
      end

      accept  = showing && ready_seen === 1'b1;
      counted = accept && drive_rst_n;
      if (counted)
        showing = 1'b0;
    endfunction

    // A zero coefficient in the batch shown now, which is still free to
    // change since it has not handshaken
    static function automatic void fault_shown();
      int slot;
      if (!showing) begin
        begin_batch(0);
        for (slot = 0; slot < REQUESTS; slot += 1 + random_below(4))
          add_request(slot, ADDR_W'(random_below(model_length)), random_coef());
        shown   = building;
        showing = 1'b1;
      end
      do
        slot = random_below(REQUESTS);
      while (!shown.present[slot]);
      shown.coef[slot] = '0;
    endfunction

    static function automatic void drop_requests();
      plan.delete();
      showing  = 1'b0;
      gap_left = 0;
    endfunction

    static function automatic bit drained();
      if (showing || plan.size() > 0 || batch_queue.size() > 0)
        return 1'b0;
      return edge_count > last_issue + PORT_DELAY + 2;
    endfunction

    // ========================================================================
    // Set-up and closing checks
    // ========================================================================

    static function automatic void init_stores();
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        d_store[symbol] = random_vector();
        e_slice[symbol] = (random_below(8) == 0) ? EMPTY_VEC : random_vector();
        e_order[symbol] = e_slice[symbol];
      end
      reset_on_response = 0;
      reset_on_error    = 0;
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        reset_on_issue[lane] = 0;
        for (int slot = 0; slot < SCHEDULE; slot++)
          slice_op[lane][slot].valid = 1'b0;
        for (int slot = 0; slot < REQUESTS; slot++)
          for (int position = 0; position < HIGH_BITS; position++) begin
            walk_seen[lane][slot][position][0] = 1'b0;
            walk_seen[lane][slot][position][1] = 1'b0;
          end
      end
      clear_model();
      new_hot_set();
    endfunction

    // With nothing in flight, E must hold every accepted write in order
    static function automatic void compare_stores(input string when);
      int mismatches;
      mismatches = 0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        if (e_slice[symbol] !== e_order[symbol]) begin
          if (mismatches < 3)
            fail($sformatf("E of symbol 0x%04h %s: slices hold %08h, acceptance order gives %08h",
                           symbol, when, e_slice[symbol], e_order[symbol]));
          mismatches++;
        end
      if (mismatches > 0)
        note($sformatf("%0d symbols differ %s", mismatches, when));
    endfunction

    static function automatic void check_walk();
      int missing;
      missing = 0;
      for (int lane = 0; lane < XBAR_LANES; lane++)
        for (int slot = 0; slot < REQUESTS; slot++)
          for (int position = 0; position < HIGH_BITS; position++)
            for (int ones = 0; ones < 2; ones++)
              if (!walk_seen[lane][slot][position][ones]) begin
                if (missing == 0)
                  fail($sformatf("walk never issued lane %0d slot %0d with bit %0d %s", lane, slot,
                                 position + 3, ones ? "alone set" : "alone clear"));
                missing++;
              end
      note($sformatf("address walk: %0d of %0d lane, slot, bit and polarity cases issued",
                     XBAR_LANES * REQUESTS * HIGH_BITS * 2 - missing, XBAR_LANES * REQUESTS * HIGH_BITS * 2));
    endfunction

    static function automatic void check_reset_coverage();
      string counts;
      counts = "";
      for (int lane = 0; lane < XBAR_LANES; lane++) begin
        counts = {counts, $sformatf(" %0d", reset_on_issue[lane])};
        if (reset_on_issue[lane] == 0)
          fail($sformatf("no reset took effect while lane %0d was issuing", lane));
      end
      note($sformatf("resets taking effect on an issuing lane, lanes 0 to 7:%s", counts));
      note($sformatf("resets taking effect with a response due: %0d, with an error pulse due: %0d",
                     reset_on_response, reset_on_error));
      if (batches_at_fall == 0)
        fail("no batch was taken in the cycle in which rst_n fell");
      if (reset_on_response == 0)
        fail("no reset took effect with a response due");
      if (reset_on_error == 0)
        fail("no reset took effect with an error pulse due");
    endfunction

    static function automatic void summary();
      note($sformatf("%0d batches handshaken, %0d taken while rst_n was low, queue peak %0d",
                     batches_taken, batches_at_fall, queue_peak));
      note($sformatf("%0d lane operations and %0d responses checked, %0d error pulses",
                     lane_ops_checked, responses_checked, error_pulses));
      note($sformatf("%0d bank waits, %0d hazard holds, ready low on a full queue %0d times",
                     bank_waits, hazard_holds, ready_low_full));
      note($sformatf("ready low with one entry free: %0d cycles", ready_bubbles));
      note($sformatf("%0d resets", resets_issued));
    endfunction

  endclass

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================

  // Class methods only set the drive values, because the simulator does not
  // always pass a design input written inside one to the design's logic.
  task automatic advance();
    bit accept;
    bit counted;
    bit ready_before;

    bench::decoder_edge(accept, counted);
    bench::model_edge(edge_count + 1, !rst_n, drive_ctl_decode, accept, counted, shown);

    ready_before   = dec_wr_ready[0];
    rst_n          = drive_rst_n;
    dec_wr_valid   = drive_wr_valid;
    dec_wr_vec     = drive_wr_vec;
    dec_wr_addr    = drive_wr_addr;
    dec_wr_coef    = drive_wr_coef;
    dec_rd_valid   = drive_rd_valid;
    dec_rd_addr    = drive_rd_addr;
    dec_rd_coef    = drive_rd_coef;
    ctl_decode     = drive_ctl_decode;
    ctl_length     = drive_ctl_length;
    lane_rsp_valid = drive_lane_rsp_valid;
    lane_rsp_vec   = drive_lane_rsp_vec;

    // Ready comes from a register, so new valids must not move it
    #(period_ns / 8.0);
    if (checking && dec_wr_ready[0] !== ready_before)
      bench::fail("ready changed with the decoder inputs between edges");

    @(negedge core_clk);
    edge_count++;
    if (checking) begin
      bench::check_lanes(lane_valid, lane_write, lane_addr, lane_vec);
      bench::check_ports(dec_rsp_valid, dec_rsp_vec, dec_wr_ready, dec_rd_ready, sts_idle,
                         sts_err_coef, sts_err_addr);
    end
    bench::slice_edge(model_in_reset, !rst_n, lane_valid, lane_write, lane_addr, lane_vec);
    ready_seen = dec_wr_ready[0];
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) advance();
  endtask

  task automatic run_plan();
    int spent;
    spent = 0;
    while (!bench::drained()) begin
      advance();
      spent++;
      if (spent == DRAIN_LIMIT) begin
        bench::fail("traffic did not drain");
        break;
      end
    end
  endtask

  task automatic drain_and_compare(input string when);
    run_plan();
    idle(IDLE_AFTER_ISSUE);
    bench::compare_stores(when);
  endtask

  // N changes only while ctl_decode is low
  task automatic set_length(input int length);
    drive_ctl_decode = 1'b0;
    idle(2);
    drive_ctl_length = LEN_W'(length);
    idle(2);
    drive_ctl_decode = 1'b1;
    model_length     = LEN_W'(length);
    idle(1);
  endtask

  // rst_n is low from the next edge and ctl_decode one edge later, as the
  // sequencer takes the same reset without the partition's own register.
  // With keep_decode the ports may open as soon as the crossbar leaves reset.
  // With faulty the fall waits for ready, and the batch shown then carries a
  // zero coefficient, so the crossbar takes it as the reset begins.
  // The decoder keeps its batch shown through the reset, drops it at the
  // release and shows a new one at once.
  task automatic core_reset(input int cycles, input bit keep_decode, input bit faulty);
    int waited;
    resets_issued++;
    if (faulty) begin
      waited = 0;
      while (ready_seen !== 1'b1 && waited < 64) begin
        advance();
        waited++;
      end
      bench::fault_shown();
    end
    drive_rst_n = 1'b0;
    advance();
    if (!keep_decode)
      drive_ctl_decode = 1'b0;
    idle(cycles - 1);
    bench::drop_requests();
    bench::plan_random(2, 80, 90, 0, 0, 0, SYMBOLS);
    drive_rst_n = 1'b1;
    idle(3);
    drive_ctl_decode = 1'b1;
  endtask

  task automatic startup();
    bench::init_stores();
    drive_rst_n      = 1'b0;
    drive_ctl_decode = 1'b0;
    idle(3);
    checking = 1'b1;
    idle(RESET_CYCLES);
    drive_rst_n = 1'b1;
    idle(3);
    drive_ctl_decode = 1'b1;
    idle(2);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every slot to every lane with a[12:3] walked one bit at a time, set and
  // clear. A full batch on one lane drains slot by slot, so each node of the
  // lane's pick tree chooses each side; single requests leave the other side
  // empty.
  task automatic test_walk();
    for (int lane = 0; lane < XBAR_LANES; lane++) begin
      for (int ones = 1; ones >= 0; ones--)
        for (int position = 0; position < HIGH_BITS; position++)
          bench::plan_walk_lane(lane, position, ones[0]);
      run_plan();
    end
    bench::note("full batches on each lane done");

    for (int slot = 0; slot < REQUESTS; slot++)
      for (int lane = 0; lane < XBAR_LANES; lane++)
        for (int ones = 0; ones < 2; ones++)
          bench::plan_single(slot, bench::symbol_at(lane, bench::walk_pattern(slot + lane + 3 * ones, ones[0])),
                             bench::random_below(3));
    run_plan();
    bench::note("single requests done");

    for (int turn = 0; turn < XBAR_LANES; turn++)
      for (int position = 0; position < HIGH_BITS; position += 3) begin
        bench::plan_walk_spread(turn, position, 1'b1);
        bench::plan_walk_spread(turn, position + 1, 1'b0);
      end
    drain_and_compare("after the walk");
    bench::check_walk();
  endtask

  // Contention-free sweeps, random mixed traffic, every slot on one lane and
  // ports closed and opened in mid-traffic
  task automatic test_traffic();
    churn_percent = 30;
    bench::plan_sweep(1'b1, 96, 0);
    bench::plan_sweep(1'b0, 96, 0);
    bench::plan_sweep(1'b1, 96, 15);
    bench::plan_sweep(1'b0, 96, 15);
    drain_and_compare("after the sweeps");

    bench::plan_random(600, 50, 60, 30, 0, 0, SYMBOLS);
    run_plan();
    for (int lane = 0; lane < XBAR_LANES; lane++)
      bench::plan_contention((lane * 3 + seed) % XBAR_LANES, 6, 80);
    drain_and_compare("after contention");

    for (int round = 0; round < 6; round++) begin
      bench::plan_random(60, 30 + 10 * round, 70, 20, 0, 0, SYMBOLS);
      idle(20 + bench::random_below(60));
      drive_ctl_decode = 1'b0;
      idle(1 + bench::random_below(12));
      drive_ctl_decode = 1'b1;
    end
    bench::plan_random(400, 90, 80, 5, 0, 0, SYMBOLS);
    drain_and_compare("after the closed cycles");
  endtask

  // Resets while lanes issue: a lane kept busy by one full batch after
  // another, traffic on all lanes with some interface errors, and a decoder
  // that keeps valid high into the reset
  task automatic test_reset();
    int busy_lane;
    int length;
    length = SYMBOLS - 2 * (1 + bench::random_below(64));
    set_length(length);
    for (int round = 0; round < 32; round++) begin
      busy_lane = (round + seed) % XBAR_LANES;
      bench::plan_random(4, 60, 60, 0, 5, 5, length);
      bench::plan_contention(busy_lane, 3, 100);
      bench::plan_random(20, 70, 60, 10, 5, 5, length);
      idle(4 + bench::random_below(30));
      core_reset(8 + bench::random_below(4), round % 3 == 1, round % 2 == 0);
      idle(2 + bench::random_below(6));
      if (round % 4 == 3)
        drain_and_compare($sformatf("after reset %0d", round));
    end
    drain_and_compare("after the resets");
    bench::check_reset_coverage();
  endtask

  // Zero coefficients and addresses at or above N at several lengths
  task automatic test_errors();
    int lengths [5] = '{8192, 6002, 1000, 4098, 2};
    foreach (lengths[index]) begin
      set_length(lengths[index]);
      bench::plan_random(250, 45, 40, 25, 12, 12, lengths[index]);
      drain_and_compare($sformatf("at N = %0d", lengths[index]));
    end
    if (error_pulses == 0)
      bench::fail("no error pulse was expected");
  endtask

  // ==========================================================================
  // Processes
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    strict_ready = $test$plusargs("strict_ready");
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    bench::note($sformatf("test %s, seed %0d, period %0.5f ns", test_name, seed, period_ns));

    startup();
    case (test_name)
      "walk":    test_walk();
      "traffic": test_traffic();
      "reset":   test_reset();
      "errors":  test_errors();
      default:   bench::fail($sformatf("unknown test %s", test_name));
    endcase
    idle(4);

    bench::summary();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG) @(posedge core_clk);
    bench::fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
