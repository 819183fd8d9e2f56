// ----------------------------------------------------------------------------
// nbms_slice_tb.sv
// Self-checking testbench of the bank slice alone
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module nbms_slice_tb;

  import nbms_pkg::*;
  import nbms_model_pkg::*;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int SYMBOLS      = 1 << LADDR_W;
  localparam int E_WORDS      = 256;
  localparam int LANE_LATENCY = 4;
  localparam int CONV_LATENCY = 2;
  localparam int WRITE_WINDOW = 5;
  localparam int PHASE_GAP    = 12;
  localparam int RESET_CYCLES = 10;
  localparam int SLOTS        = 16;
  localparam int HISTORY      = 8;
  localparam int HOT_SYMBOLS  = 8;
  localparam int MAX_ERRORS   = 10;
  localparam int WATCHDOG     = 100000;

  // A lane write sampled at edge s writes its E bank at s + 6, so one sampled
  // within six edges of the reset edge may or may not land. The D write of a
  // gathered word has no stated latency, hence the wider window.
  localparam int E_CUT_WINDOW = 6;
  localparam int D_CUT_WINDOW = 8;

  // ==========================================================================
  // Clock and pins
  // ==========================================================================

  real period_ns = 0.98039;

  logic core_clk = 1'b0;
  logic rst_n    = 1'b0;

  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [LANES-1:0]         lane_valid = '0;
  logic [LANES-1:0]         lane_write = '0;
  logic [LADDR_W*LANES-1:0] lane_addr  = '0;
  logic [VEC_W*LANES-1:0]   lane_vec   = '0;
  wire  [LANES-1:0]         lane_rsp_valid;
  wire  [VEC_W*LANES-1:0]   lane_rsp_vec;

  logic               conv_d_valid = 1'b0;
  logic [LADDR_W-1:0] conv_d_addr  = '0;
  logic [VEC_W-1:0]   conv_d_vec   = '0;
  logic               conv_e_valid = 1'b0;
  logic [LADDR_W-1:0] conv_e_addr  = '0;
  wire                conv_e_rsp_valid;
  wire  [VEC_W-1:0]   conv_e_rsp_vec;

  logic       ctl_clear_valid = 1'b0;
  logic [7:0] ctl_clear_word  = '0;
  logic       ctl_flush       = 1'b0;

  // Values for the next edge, copied to the pins by the stimulus process
  logic [LANES-1:0]         drive_lane_valid      = '0;
  logic [LANES-1:0]         drive_lane_write      = '0;
  logic [LADDR_W*LANES-1:0] drive_lane_addr       = '0;
  logic [VEC_W*LANES-1:0]   drive_lane_vec        = '0;
  logic                     drive_conv_d_valid    = 1'b0;
  logic [LADDR_W-1:0]       drive_conv_d_addr     = '0;
  logic [VEC_W-1:0]         drive_conv_d_vec      = '0;
  logic                     drive_conv_e_valid    = 1'b0;
  logic [LADDR_W-1:0]       drive_conv_e_addr     = '0;
  logic                     drive_ctl_clear_valid = 1'b0;
  logic [7:0]               drive_ctl_clear_word  = '0;
  logic                     drive_ctl_flush       = 1'b0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  nbms_slice dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane_valid       (lane_valid),
    .lane_write       (lane_write),
    .lane_addr        (lane_addr),
    .lane_vec         (lane_vec),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_vec     (lane_rsp_vec),
    .conv_d_valid     (conv_d_valid),
    .conv_d_addr      (conv_d_addr),
    .conv_d_vec       (conv_d_vec),
    .conv_e_valid     (conv_e_valid),
    .conv_e_addr      (conv_e_addr),
    .conv_e_rsp_valid (conv_e_rsp_valid),
    .conv_e_rsp_vec   (conv_e_rsp_vec),
    .ctl_clear_valid  (ctl_clear_valid),
    .ctl_clear_word   (ctl_clear_word),
    .ctl_flush        (ctl_flush)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Store model
  logic [VEC_W-1:0] d_model [SYMBOLS];
  logic [VEC_W-1:0] e_model [SYMBOLS];
  bit               d_known [SYMBOLS];
  bit               e_known [SYMBOLS];

  // D gather, one register per memory group
  logic [VEC_W-1:0] gather_vec   [2][4];
  bit               gather_fill  [2][4];
  int               gather_word  [2];
  bit               gather_mixed [2];

  // Expected responses, by the edge that loads the output register
  bit               lane_due       [LANES][SLOTS];
  bit               lane_due_maybe [LANES][SLOTS];
  bit               lane_due_known [LANES][SLOTS];
  logic [VEC_W-1:0] lane_due_vec   [LANES][SLOTS];
  int               lane_due_addr  [LANES][SLOTS];
  bit               conv_due       [SLOTS];
  bit               conv_due_maybe [SLOTS];
  bit               conv_due_known [SLOTS];
  logic [VEC_W-1:0] conv_due_vec   [SLOTS];
  int               conv_due_addr  [SLOTS];

  // Lane writes of the last edges, by the edge at which the slice sampled them
  bit                 history_write [LANES][HISTORY];
  logic [LADDR_W-1:0] history_addr  [LANES][HISTORY];

  // Writes near a reset
  typedef struct {
    longint sampled;
    int     symbol;
  } sampled_write_t;

  sampled_write_t recent_e_writes [$];
  sampled_write_t recent_d_writes [$];

  // Lane operations waiting to issue
  typedef struct {
    bit                 write;
    logic [LADDR_W-1:0] addr;
    logic [VEC_W-1:0]   vec;
  } lane_op_t;

  lane_op_t lane_queue [LANES][$];
  int       hot_symbol [LANES][HOT_SYMBOLS];

  // Phase streams
  int               pass_d_addr [$];
  logic [VEC_W-1:0] pass_d_vec  [$];
  int               pass_e_addr [$];
  int               pass_since_write = 0;
  bit               pass_flushed     = 1'b0;
  bit               pass_tailed      = 1'b0;
  bit               pass_partial     = 1'b0;
  int               clear_order [E_WORDS];

  // Run
  string       test_name    = "detector";
  int          seed         = 1;
  int unsigned random_state = 1;
  longint      edge_count   = 0;
  bit          checking     = 1'b0;
  int          error_count  = 0;

  // Tallies
  int lane_reads_checked  = 0;
  int lane_reads_unknown  = 0;
  int lane_writes_issued  = 0;
  int conv_reads_checked  = 0;
  int conv_writes_issued  = 0;
  int d_words_written     = 0;
  int flushes_issued      = 0;
  int flush_words_written = 0;
  int lane_holds          = 0;
  int read_at_visible     = 0;
  int partner_read_near   = 0;
  int bank_op_near        = 0;
  int bank_op_after       = 0;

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
      if (error_count >= MAX_ERRORS) begin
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

    // Random vectors, mostly well formed. The small alphabet makes merged
    // operands share indices.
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

    static function automatic int lane_of(input int symbol);
      return (LANES == 2) ? (symbol & 1) : 0;
    endfunction

    static function automatic int random_lane_symbol(input int lane);
      int symbol;
      symbol = random_below(SYMBOLS);
      if (LANES == 2)
        symbol = (symbol & ~1) | lane;
      return symbol;
    endfunction

    static function automatic int random_known_symbol(input int lane);
      int symbol;
      do
        symbol = random_lane_symbol(lane);
      while (!(d_known[symbol] && e_known[symbol]));
      return symbol;
    endfunction

    // D word w of group g holds position p at symbol {w, p, g}
    static function automatic int d_symbol(input int word, input int position, input int group);
      return (word << 3) | (position << 1) | group;
    endfunction

    // ========================================================================
    // Output checks and idle inputs
    // ========================================================================

    static function automatic void check_outputs(input logic [LANES-1:0] rsp_valid,
                                                 input logic [VEC_W*LANES-1:0] rsp_vec,
                                                 input logic e_valid, input logic [VEC_W-1:0] e_vec);
      int               slot;
      logic             valid;
      logic [VEC_W-1:0] vec;
      slot = int'(edge_count % SLOTS);

      for (int lane = 0; lane < LANES; lane++) begin
        valid = rsp_valid[lane];
        vec   = rsp_vec[VEC_W * lane +: VEC_W];
        if (checking) begin
          if (lane_due_maybe[lane][slot]) begin
            if (valid !== 1'b0 && valid !== 1'b1)
              fail($sformatf("lane_rsp_valid[%0d] unknown", lane));
            else if (valid === 1'b1 && lane_due_known[lane][slot] && vec !== lane_due_vec[lane][slot])
              fail($sformatf("lane_rsp_vec[%0d] for la 0x%03h at the reset edge: expected %08h, got %08h",
                             lane, lane_due_addr[lane][slot], lane_due_vec[lane][slot], vec));
          end else if (valid !== lane_due[lane][slot]) begin
            if (lane_due[lane][slot])
              fail($sformatf("lane_rsp_valid[%0d]: expected 1 for the read of la 0x%03h, got %b",
                             lane, lane_due_addr[lane][slot], valid));
            else
              fail($sformatf("lane_rsp_valid[%0d]: expected 0, got %b (vec %08h)", lane, valid, vec));
          end else if (lane_due[lane][slot]) begin
            if (!lane_due_known[lane][slot])
              lane_reads_unknown++;
            else if (vec !== lane_due_vec[lane][slot])
              fail($sformatf("lane_rsp_vec[%0d] for la 0x%03h: expected %08h, got %08h",
                             lane, lane_due_addr[lane][slot], lane_due_vec[lane][slot], vec));
            else
              lane_reads_checked++;
          end
        end
        lane_due[lane][slot]       = 1'b0;
        lane_due_maybe[lane][slot] = 1'b0;
      end

      if (checking) begin
        if (conv_due_maybe[slot]) begin
          if (e_valid !== 1'b0 && e_valid !== 1'b1)
            fail("conv_e_rsp_valid unknown");
          else if (e_valid === 1'b1 && conv_due_known[slot] && e_vec !== conv_due_vec[slot])
            fail($sformatf("conv_e_rsp_vec for la 0x%03h at the reset edge: expected %08h, got %08h",
                           conv_due_addr[slot], conv_due_vec[slot], e_vec));
        end else if (e_valid !== conv_due[slot]) begin
          if (conv_due[slot])
            fail($sformatf("conv_e_rsp_valid: expected 1 for the read of la 0x%03h, got %b", conv_due_addr[slot], e_valid));
          else
            fail($sformatf("conv_e_rsp_valid: expected 0, got %b (vec %08h)", e_valid, e_vec));
        end else if (conv_due[slot] && conv_due_known[slot]) begin
          if (e_vec !== conv_due_vec[slot])
            fail($sformatf("conv_e_rsp_vec for la 0x%03h: expected %08h, got %08h",
                           conv_due_addr[slot], conv_due_vec[slot], e_vec));
          else
            conv_reads_checked++;
        end
      end
      conv_due[slot]       = 1'b0;
      conv_due_maybe[slot] = 1'b0;
    endfunction

    // Idle data pins carry random values, since only the valids qualify them
    static function automatic void idle_drive();
      drive_lane_valid      = '0;
      drive_lane_write      = LANES'(random_word());
      drive_conv_d_valid    = 1'b0;
      drive_conv_e_valid    = 1'b0;
      drive_ctl_clear_valid = 1'b0;
      drive_ctl_flush       = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        drive_lane_addr[LADDR_W * lane +: LADDR_W] = LADDR_W'(random_word());
        drive_lane_vec[VEC_W * lane +: VEC_W]      = random_word();
        history_write[lane][int'((edge_count + 1) % HISTORY)] = 1'b0;
      end
      drive_conv_d_addr    = LADDR_W'(random_word());
      drive_conv_d_vec     = random_word();
      drive_conv_e_addr    = LADDR_W'(random_word());
      drive_ctl_clear_word = 8'(random_word());
    endfunction

    // ========================================================================
    // Lane operations
    // ========================================================================

    // Bank and hazard rules
    static function automatic bit lane_legal(input int lane, input bit write, input logic [LADDR_W-1:0] addr);
      longint sampled;
      int     slot;
      sampled = edge_count + 1;
      for (int back = 1; back <= WRITE_WINDOW; back++) begin
        slot = int'((sampled - back) % HISTORY);
        if (history_write[lane][slot]) begin
          if (back == WRITE_WINDOW && history_addr[lane][slot][1:0] == addr[1:0])
            return 1'b0;
          if (!write && history_addr[lane][slot] == addr)
            return 1'b0;
          if (write && history_addr[lane][slot][LADDR_W-2:0] == addr[LADDR_W-2:0])
            return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Spacing tallies
    static function automatic void tally_spacing(input int lane, input bit write, input logic [LADDR_W-1:0] addr);
      longint             sampled;
      int                 slot;
      logic [LADDR_W-1:0] earlier;
      sampled = edge_count + 1;
      for (int back = 1; back <= WRITE_WINDOW + 1; back++) begin
        slot = int'((sampled - back) % HISTORY);
        if (history_write[lane][slot]) begin
          earlier = history_addr[lane][slot];
          if (!write && back == WRITE_WINDOW + 1 && earlier == addr)
            read_at_visible++;
          if (!write && back < WRITE_WINDOW && earlier == (addr ^ 11'h400))
            partner_read_near++;
          if (back < WRITE_WINDOW && earlier[1:0] == addr[1:0] && earlier[LADDR_W-2:0] != addr[LADDR_W-2:0])
            bank_op_near++;
          if (back == WRITE_WINDOW + 1 && earlier[1:0] == addr[1:0])
            bank_op_after++;
        end
      end
    endfunction

    // The hazard rule keeps every later access to the same E word six or
    // more edges away, so the model takes a write when it issues.
    static function automatic void lane_issue(input int lane, input bit write, input logic [LADDR_W-1:0] addr,
                                              input logic [VEC_W-1:0] vec);
      int             slot;
      sampled_write_t entry;

      if (!lane_legal(lane, write, addr))
        fail($sformatf("bench drove an illegal lane %0d operation at la 0x%03h", lane, addr));
      tally_spacing(lane, write, addr);

      drive_lane_valid[lane]                     = 1'b1;
      drive_lane_write[lane]                     = write;
      drive_lane_addr[LADDR_W * lane +: LADDR_W] = addr;
      drive_lane_vec[VEC_W * lane +: VEC_W]      = vec;
      slot = int'((edge_count + 1) % HISTORY);
      history_write[lane][slot] = write;
      history_addr[lane][slot]  = addr;

      if (write) begin
        lane_writes_issued++;
        if (e_known[addr])
          e_model[addr] = merge(e_model[addr], vec);
        entry.sampled = edge_count + 1;
        entry.symbol  = int'(addr);
        recent_e_writes.push_back(entry);
        if (recent_e_writes.size() > 32)
          void'(recent_e_writes.pop_front());
      end else begin
        slot = int'((edge_count + 1 + LANE_LATENCY) % SLOTS);
        lane_due[lane][slot]       = 1'b1;
        lane_due_known[lane][slot] = d_known[addr] && e_known[addr];
        lane_due_vec[lane][slot]   = merge(d_model[addr], e_model[addr]);
        lane_due_addr[lane][slot]  = int'(addr);
      end
    endfunction

    static function automatic void push_lane_op(input bit write, input int symbol, input logic [VEC_W-1:0] vec);
      lane_op_t op;
      op.write = write;
      op.addr  = LADDR_W'(symbol);
      op.vec   = vec;
      lane_queue[lane_of(symbol)].push_back(op);
    endfunction

    static function automatic void new_hot_set();
      int base;
      for (int lane = 0; lane < LANES; lane++) begin
        base = random_lane_symbol(lane);
        hot_symbol[lane][0] = base;
        hot_symbol[lane][1] = base ^ 'h400;
        hot_symbol[lane][2] = base ^ 'h004;
        hot_symbol[lane][3] = base ^ 'h002;
        hot_symbol[lane][4] = base ^ 'h404;
        hot_symbol[lane][5] = base ^ 'h008;
        hot_symbol[lane][6] = base ^ 'h402;
        hot_symbol[lane][7] = random_lane_symbol(lane);
      end
    endfunction

    // A request that the rules forbid is held with the rest of its lane, as
    // the crossbar holds it.
    static function automatic bit lane_queue_step(input int idle_percent);
      bit busy;
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() > 0)
          busy = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() > 0) begin
          if (random_below(100) >= idle_percent) begin
            if (lane_legal(lane, lane_queue[lane][0].write, lane_queue[lane][0].addr)) begin
              lane_issue(lane, lane_queue[lane][0].write, lane_queue[lane][0].addr, lane_queue[lane][0].vec);
              void'(lane_queue[lane].pop_front());
            end else
              lane_holds++;
          end
        end
      end
      return busy;
    endfunction

    // A read on every lane now, in place of the waiting requests
    static function automatic void issue_reads();
      int symbol;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].delete();
        do
          symbol = random_known_symbol(lane);
        while (!lane_legal(lane, 1'b0, LADDR_W'(symbol)));
        lane_issue(lane, 1'b0, LADDR_W'(symbol), EMPTY_VEC);
      end
    endfunction

    // One random request waiting per lane
    static function automatic void traffic_step(input int cycle, input int write_percent, input int hot_percent,
                                                input int idle_percent);
      int symbol;
      bit write;
      if (cycle % 200 == 0)
        new_hot_set();
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() == 0) begin
          if (random_below(100) < hot_percent)
            symbol = hot_symbol[lane][random_below(HOT_SYMBOLS)];
          else
            symbol = random_lane_symbol(lane);
          write = random_below(100) < write_percent;
          push_lane_op(write, symbol, random_vector());
        end
      void'(lane_queue_step(idle_percent));
    endfunction

    // ========================================================================
    // Converter and sequencer operations
    // ========================================================================

    static function automatic void write_d_word(input int word, input int group);
      for (int position = 0; position < 4; position++) begin
        d_model[d_symbol(word, position, group)] = gather_fill[group][position] ? gather_vec[group][position] : EMPTY_VEC;
        d_known[d_symbol(word, position, group)] = 1'b1;
        gather_fill[group][position] = 1'b0;
      end
      gather_mixed[group] = 1'b0;
      d_words_written++;
    endfunction

    static function automatic bit gather_empty(input int group);
      return !(gather_fill[group][0] || gather_fill[group][1] || gather_fill[group][2] || gather_fill[group][3]);
    endfunction

    static function automatic void conv_d_issue(input int symbol, input logic [VEC_W-1:0] vec);
      int             group;
      int             position;
      int             word;
      sampled_write_t entry;

      drive_conv_d_valid = 1'b1;
      drive_conv_d_addr  = LADDR_W'(symbol);
      drive_conv_d_vec   = vec;
      conv_writes_issued++;

      group    = symbol & 1;
      position = (symbol >> 1) & 3;
      word     = symbol >> 3;
      if (gather_empty(group))
        gather_word[group] = word;
      else if (gather_word[group] != word)
        gather_mixed[group] = 1'b1;
      gather_fill[group][position] = 1'b1;
      gather_vec[group][position]  = vec;
      if (position == 3) begin
        write_d_word(word, group);
        entry.sampled = edge_count + 1;
        entry.symbol  = d_symbol(word, 0, group);
        recent_d_writes.push_back(entry);
        if (recent_d_writes.size() > 32)
          void'(recent_d_writes.pop_front());
      end
    endfunction

    // A flush of a gather that holds positions of several words has no
    // defined address, so the passes never issue one.
    static function automatic void flush_issue();
      drive_ctl_flush = 1'b1;
      flushes_issued++;
      for (int group = 0; group < 2; group++) begin
        if (gather_mixed[group])
          fail($sformatf("bench flushed group %0d with positions of several words", group));
        if (!gather_empty(group)) begin
          write_d_word(gather_word[group], group);
          flush_words_written++;
        end
      end
    endfunction

    static function automatic void conv_e_issue(input int symbol);
      int slot;
      drive_conv_e_valid = 1'b1;
      drive_conv_e_addr  = LADDR_W'(symbol);
      slot = int'((edge_count + 1 + CONV_LATENCY) % SLOTS);
      conv_due[slot]       = 1'b1;
      conv_due_known[slot] = e_known[symbol];
      conv_due_vec[slot]   = e_model[symbol];
      conv_due_addr[slot]  = symbol;
    endfunction

    static function automatic void order_clear(input bit shuffled);
      int other;
      int swap;
      for (int word = 0; word < E_WORDS; word++)
        clear_order[word] = word;
      if (shuffled)
        for (int word = E_WORDS - 1; word > 0; word--) begin
          other              = random_below(word + 1);
          swap               = clear_order[word];
          clear_order[word]  = clear_order[other];
          clear_order[other] = swap;
        end
    endfunction

    // E word w is la[9:2] in all four E SRAMs
    static function automatic void clear_issue(input int word);
      drive_ctl_clear_valid = 1'b1;
      drive_ctl_clear_word  = 8'(word);
      for (int high = 0; high < 2; high++)
        for (int low = 0; low < 4; low++) begin
          e_model[(high << 10) | (word << 2) | low] = EMPTY_VEC;
          e_known[(high << 10) | (word << 2) | low] = 1'b1;
        end
    endfunction

    // Pass tail: close mixed gathers, then leave partial words
    static function automatic void queue_d_tail(input bit partial);
      int word;
      for (int group = 0; group < 2; group++) begin
        word = random_below(256);
        if (gather_mixed[group]) begin
          pass_d_addr.push_back(d_symbol(random_below(256), 3, group));
          pass_d_vec.push_back(random_vector());
        end else if (!gather_empty(group))
          word = gather_word[group];
        if (partial && random_below(4) != 0)
          for (int step = random_below(3); step >= 0; step--) begin
            pass_d_addr.push_back(d_symbol(word, random_below(3), group));
            pass_d_vec.push_back(random_vector());
          end
      end
    endfunction

    // One cycle of a detector pass, 1 when complete
    static function automatic bit detect_step(input int gap_percent, input int flush_delay);
      if (pass_d_addr.size() == 0 && !pass_tailed) begin
        queue_d_tail(pass_partial);
        pass_tailed = 1'b1;
      end
      pass_since_write++;
      if (pass_d_addr.size() > 0) begin
        if (random_below(100) >= gap_percent) begin
          conv_d_issue(pass_d_addr.pop_front(), pass_d_vec.pop_front());
          pass_since_write = 0;
        end
      end else if (!pass_flushed && pass_since_write >= flush_delay) begin
        flush_issue();
        pass_flushed = 1'b1;
      end
      if (pass_e_addr.size() > 0 && random_below(100) >= gap_percent)
        conv_e_issue(pass_e_addr.pop_front());
      return pass_flushed && pass_d_addr.size() == 0 && pass_e_addr.size() == 0;
    endfunction

    static function automatic void queue_d_range(input int first, input int last, input bit descending);
      if (descending)
        for (int symbol = last; symbol >= first; symbol--) begin
          pass_d_addr.push_back(symbol);
          pass_d_vec.push_back(random_vector());
        end
      else
        for (int symbol = first; symbol <= last; symbol++) begin
          pass_d_addr.push_back(symbol);
          pass_d_vec.push_back(random_vector());
        end
    endfunction

    static function automatic void queue_e_all();
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        pass_e_addr.push_back(symbol);
    endfunction

    // Scattered positions and rewrites. Each group keeps its own words, so
    // the two gather registers hold different words at once.
    static function automatic void queue_d_scattered(input int writes);
      int words [2][3];
      int group;
      int position;
      for (group = 0; group < 2; group++)
        for (int pick = 0; pick < 3; pick++)
          words[group][pick] = random_below(256);
      for (int step = 0; step < writes; step++) begin
        group    = random_below(2);
        position = (random_below(5) == 0) ? 3 : random_below(3);
        pass_d_addr.push_back(d_symbol(words[group][random_below(3)], position, group));
        pass_d_vec.push_back(random_vector());
      end
    endfunction

    static function automatic void queue_lane_sweep(input bit write);
      for (int symbol = 0; symbol < SYMBOLS; symbol++)
        push_lane_op(write, symbol, random_vector());
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    static function automatic void clear_state();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < HISTORY; slot++)
          history_write[lane][slot] = 1'b0;
        lane_queue[lane].delete();
      end
      for (int group = 0; group < 2; group++) begin
        for (int position = 0; position < 4; position++)
          gather_fill[group][position] = 1'b0;
        gather_mixed[group] = 1'b0;
        gather_word[group]  = 0;
      end
      pass_d_addr.delete();
      pass_d_vec.delete();
      pass_e_addr.delete();
    endfunction

    static function automatic void init_model();
      clear_state();
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        d_known[symbol] = 1'b0;
        e_known[symbol] = 1'b0;
        d_model[symbol] = EMPTY_VEC;
        e_model[symbol] = EMPTY_VEC;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          lane_due[lane][slot]       = 1'b0;
          lane_due_maybe[lane][slot] = 1'b0;
        end
        conv_due[slot]       = 1'b0;
        conv_due_maybe[slot] = 1'b0;
      end
      idle_drive();
    endfunction

    // rst_n is low from the next edge. The slice may register rst_n once, so
    // a response due at that edge may still come, and none after it. Writes
    // cut by the reset leave their vectors unknown, and nothing else in the
    // SRAMs changes. Words being gathered are dropped.
    static function automatic void reset_model();
      longint reset_edge;
      int     slot;
      reset_edge = edge_count + 1;
      for (int ahead = 0; ahead < SLOTS; ahead++) begin
        slot = int'((reset_edge + ahead) % SLOTS);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_due_maybe[lane][slot] = (ahead == 0) && lane_due[lane][slot];
          lane_due[lane][slot]       = 1'b0;
        end
        conv_due_maybe[slot] = (ahead == 0) && conv_due[slot];
        conv_due[slot]       = 1'b0;
      end
      foreach (recent_e_writes[index])
        if (recent_e_writes[index].sampled >= reset_edge - E_CUT_WINDOW)
          e_known[recent_e_writes[index].symbol] = 1'b0;
      foreach (recent_d_writes[index])
        if (recent_d_writes[index].sampled >= reset_edge - D_CUT_WINDOW)
          for (int position = 0; position < 4; position++)
            d_known[recent_d_writes[index].symbol + 2 * position] = 1'b0;
      recent_e_writes.delete();
      recent_d_writes.delete();
      clear_state();
      idle_drive();
    endfunction

    static function automatic void summary();
      note($sformatf("%0d lane reads checked (%0d unknown), %0d lane writes, %0d lane holds",
                     lane_reads_checked, lane_reads_unknown, lane_writes_issued, lane_holds));
      note($sformatf("spacings: %0d reads at the visible edge, %0d partner reads, %0d near and %0d later same-bank operations",
                     read_at_visible, partner_read_near, bank_op_near, bank_op_after));
      note($sformatf("%0d E reads checked, %0d D writes, %0d D words written (%0d by a flush), %0d flushes",
                     conv_reads_checked, conv_writes_issued, d_words_written, flush_words_written, flushes_issued));
    endfunction

  endclass

  // ==========================================================================
  // Stimulus steps
  // ==========================================================================

  // Class methods only set the drive values, because the simulator does not
  // always pass a design input written inside one to the design's logic.
  task automatic advance();
    lane_valid      = drive_lane_valid;
    lane_write      = drive_lane_write;
    lane_addr       = drive_lane_addr;
    lane_vec        = drive_lane_vec;
    conv_d_valid    = drive_conv_d_valid;
    conv_d_addr     = drive_conv_d_addr;
    conv_d_vec      = drive_conv_d_vec;
    conv_e_valid    = drive_conv_e_valid;
    conv_e_addr     = drive_conv_e_addr;
    ctl_clear_valid = drive_ctl_clear_valid;
    ctl_clear_word  = drive_ctl_clear_word;
    ctl_flush       = drive_ctl_flush;
    @(negedge core_clk);
    edge_count++;
    bench::check_outputs(lane_rsp_valid, lane_rsp_vec, conv_e_rsp_valid, conv_e_rsp_vec);
    bench::idle_drive();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) advance();
  endtask

  task automatic run_lane_queues();
    while (bench::lane_queue_step(0))
      advance();
  endtask

  task automatic lane_traffic(input int cycles, input int write_percent, input int hot_percent,
                              input int idle_percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bench::traffic_step(cycle, write_percent, hot_percent, idle_percent);
      advance();
    end
  endtask

  // Every symbol of the slice once, both lanes in parallel
  task automatic lane_sweep(input bit write);
    bench::queue_lane_sweep(write);
    run_lane_queues();
    idle(PHASE_GAP);
  endtask

  // CLEAR phase: every E word once, in order or shuffled
  task automatic clear_phase(input bit shuffled);
    bench::order_clear(shuffled);
    for (int step = 0; step < E_WORDS; step++) begin
      bench::clear_issue(clear_order[step]);
      advance();
    end
    idle(PHASE_GAP);
  endtask

  // DETECT phase from the pass queues, with a partly gathered tail if asked
  task automatic detect_phase(input int gap_percent, input int flush_delay, input bit partial);
    pass_since_write = flush_delay;
    pass_flushed     = 1'b0;
    pass_tailed      = 1'b0;
    pass_partial     = partial;
    while (!bench::detect_step(gap_percent, flush_delay))
      advance();
    advance();
    idle(PHASE_GAP);
  endtask

  task automatic core_reset();
    bench::reset_model();
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic startup();
    bench::init_model();
    rst_n = 1'b0;
    idle(2);
    checking = 1'b1;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    idle(4);
  endtask

  // CLEAR, full D load in converter order, E read back
  task automatic load_codeword();
    clear_phase(1'b0);
    bench::queue_d_range(0, SYMBOLS - 1, 1'b0);
    bench::queue_e_all();
    detect_phase(0, 1, 1'b0);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Clears, gathering in ascending and descending order with partial words,
  // and E read back through the converter port after decoding
  task automatic test_detector();
    int first;
    int last;

    load_codeword();
    bench::note("D loaded in ascending order, E read back empty");
    lane_sweep(1'b0);
    lane_sweep(1'b1);
    lane_sweep(1'b0);

    first = 1 + bench::random_below(300);
    last  = SYMBOLS - 2 - bench::random_below(300);
    bench::queue_d_range(first, last, 1'b1);
    bench::queue_e_all();
    detect_phase(0, 1, 1'b0);
    bench::note($sformatf("D written in descending order from la 0x%03h to 0x%03h", last, first));
    lane_sweep(1'b0);

    clear_phase(1'b0);
    first = 8 * bench::random_below(100);
    first = first + 1 + bench::random_below(7);
    last  = first + 64 + bench::random_below(600);
    bench::queue_d_range(first, last, 1'b0);
    bench::queue_e_all();
    detect_phase(20, 2, 1'b0);
    bench::note($sformatf("E cleared after decoding, D written in ascending order from la 0x%03h to 0x%03h", first, last));
    lane_sweep(1'b0);
  endtask

  // Dense lane traffic under the bank and hazard rules, then E through the
  // converter port and a shuffled clear
  task automatic test_decode();
    load_codeword();
    lane_traffic(2500, 50, 60, 10);
    lane_traffic(800, 85, 85, 0);
    lane_traffic(500, 20, 90, 30);
    run_lane_queues();
    idle(PHASE_GAP);
    lane_sweep(1'b0);

    bench::queue_e_all();
    detect_phase(10, 1, 1'b0);
    bench::note("E read back through the converter port after decoding");

    clear_phase(1'b1);
    bench::queue_e_all();
    detect_phase(0, 1, 1'b0);
    lane_sweep(1'b0);
  endtask

  // D written in scattered order with rewrites, the two groups on different
  // words, each pass ending with a flush
  task automatic test_out_of_order();
    int first;
    int last;
    load_codeword();
    for (int round = 0; round < 6; round++) begin
      case (round % 3)
        0: bench::queue_d_scattered(40 + bench::random_below(40));
        1: begin
          first = bench::random_below(SYMBOLS - 200);
          last  = first + 16 + bench::random_below(150);
          bench::queue_d_range(first, last, 1'b1);
          bench::queue_d_scattered(10);
        end
        default: begin
          bench::queue_d_scattered(20);
          first = bench::random_below(SYMBOLS - 100);
          last  = first + 8 + bench::random_below(80);
          bench::queue_d_range(first, last, 1'b0);
        end
      endcase
      if (round == 3)
        bench::queue_e_all();
      detect_phase((round % 2) ? 30 : 0, 1 + bench::random_below(3), 1'b1);
      lane_sweep(1'b0);
      if (round == 2) begin
        lane_traffic(300, 70, 20, 0);
        run_lane_queues();
        idle(PHASE_GAP);
      end
    end
  endtask

  // A reset in mid-traffic in each phase that carries traffic, and an access
  // in the first cycle after it
  task automatic test_reset();
    int first;
    int write_symbol;

    load_codeword();
    lane_sweep(1'b1);

    // Mid-decode, with reads due at the reset edge
    lane_traffic(200 + bench::random_below(100), 50, 50, 0);
    bench::issue_reads();
    advance();
    lane_traffic(LANE_LATENCY - 1, 50, 50, 0);
    bench::note("reset during lane traffic");
    core_reset();

    // The slice may take rst_n through one register, so the first edge that
    // surely samples its inputs is the second with rst_n high
    advance();
    bench::lane_issue(0, 1'b0, LADDR_W'(bench::random_known_symbol(0)), EMPTY_VEC);
    write_symbol = bench::random_known_symbol(LANES - 1);
    if (LANES == 2)
      bench::lane_issue(1, 1'b1, LADDR_W'(write_symbol), bench::random_vector());
    else
      bench::push_lane_op(1'b1, write_symbol, bench::random_vector());
    advance();
    bench::push_lane_op(1'b0, write_symbol, EMPTY_VEC);
    run_lane_queues();
    lane_traffic(300, 50, 50, 10);
    run_lane_queues();
    idle(PHASE_GAP);
    lane_sweep(1'b0);

    // Mid-detect, with partly gathered words in both groups
    bench::queue_e_all();
    first = 8 * bench::random_below(200);
    bench::queue_d_range(first, first + 100, 1'b0);
    bench::queue_d_range(first + 200, first + 200, 1'b0);
    bench::queue_d_range(first + 203, first + 203, 1'b0);
    while (pass_d_addr.size() > 0) begin
      bench::conv_d_issue(pass_d_addr.pop_front(), pass_d_vec.pop_front());
      bench::conv_e_issue(pass_e_addr.pop_front());
      advance();
    end
    bench::note("reset during a detector pass");
    core_reset();
    advance();
    bench::conv_e_issue(first + 3);
    bench::conv_d_issue(first + 205, bench::random_vector());
    advance();
    bench::queue_d_range(first + 207, first + 207, 1'b0);
    bench::queue_e_all();
    detect_phase(0, 1, 1'b1);
    lane_sweep(1'b0);

    bench::queue_d_scattered(30);
    detect_phase(0, 1, 1'b1);
    lane_sweep(1'b0);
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
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h0100_0193);
    if (random_state == 0)
      random_state = 1;
    bench::note($sformatf("test %s, seed %0d, period %0.5f ns", test_name, seed, period_ns));

    startup();
    case (test_name)
      "detector":     test_detector();
      "decode":       test_decode();
      "out_of_order": test_out_of_order();
      "reset":        test_reset();
      default:        bench::fail($sformatf("unknown test %s", test_name));
    endcase
    idle(PHASE_GAP);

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
