// ----------------------------------------------------------------------------
// nbms_xbar_lane.sv
// Lane pick, hold rules, tag line and return
// ----------------------------------------------------------------------------

module nbms_xbar_lane
  import nbms_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Head batch requests of this lane, write ports first
  input  logic [2*PORTS-1:0]              pending,
  input  logic [2*PORTS-1:0][ADDR_W-1:0]  addr,
  input  logic [PORTS-1:0][VEC_W-1:0]     wr_vec,
  input  logic [PORTS-1:0][COEF_W-1:0]    rd_coef,
  output logic [2*PORTS-1:0]              taken,
  output logic                            drained,

  // Slice lane
  output logic                            lane_valid,
  output logic                            lane_write,
  output logic [LADDR_W-1:0]              lane_addr,
  output logic [VEC_W-1:0]                lane_vec,
  input  logic                            lane_rsp_valid,
  input  logic [VEC_W-1:0]                lane_rsp_vec,

  // Read result toward the ports
  output logic                            result_valid,
  output logic [2:0]                      result_port,
  output logic [VEC_W-1:0]                result_vec
);

  localparam int REQS      = 2 * PORTS;
  localparam int LANE_BITS = (XBAR_LANES == 8) ? 3 : 2;
  localparam int LOW       = LANE_BITS - 2;
  localparam int HISTORY   = 5;
  localparam int TAG_DELAY = 6;

  // --------------------------------------------------------------------------
  // Candidate pick
  // --------------------------------------------------------------------------

  logic [REQS-1:0] candidate;
  logic [REQS-1:0] earlier;
  logic [REQS-1:0] pick;
  logic            any;
  logic            several;

  assign candidate = pending;

  for (genvar r = 0; r < REQS; r++) begin : g_earlier
    assign earlier[r] = |(candidate & ((REQS'(1) << r) - REQS'(1)));
  end

  assign pick    = candidate & ~earlier;
  assign any     = |candidate;
  assign several = |(candidate & earlier);

  // Picked fields
  logic                pick_write;
  logic [LADDR_W-1:0]  pick_la;
  logic [VEC_W-1:0]    pick_vec;
  logic [COEF_W-1:0]   pick_coef;
  logic [2:0]          pick_port;

  always_comb begin
    pick_vec  = '0;
    pick_coef = '0;
    pick_port = '0;
    for (int p = 0; p < PORTS; p++) begin
      pick_vec  = pick_vec  | ({VEC_W{pick[p]}} & wr_vec[p]);
      pick_coef = pick_coef | ({COEF_W{pick[PORTS+p]}} & rd_coef[p]);
      pick_port = pick_port | ({3{pick[PORTS+p]}} & 3'(p));
    end
  end

  // Write ports come first, so the pick is a write whenever a write waits
  assign pick_write = |candidate[PORTS-1:0];

  // The address of the first candidate comes from a tree of two-way choices
  // steered by the candidates themselves, which is shallower than the one-hot
  // pick followed by a wide multiplexer. It feeds the hazard compare.
  localparam int LEVELS = 4;

  logic [LEVELS:0][REQS-1:0]               tree_found;
  logic [LEVELS:0][REQS-1:0][LADDR_W-1:0]  tree_la;

  always_comb begin
    tree_found = '0;
    tree_la    = '0;
    for (int r = 0; r < REQS; r++) begin
      tree_found[0][r] = candidate[r];
      tree_la[0][r]    = addr[r][ADDR_W-1:2];
    end
    for (int l = 1; l <= LEVELS; l++) begin
      for (int n = 0; n < (REQS >> l); n++) begin
        tree_found[l][n] = tree_found[l-1][2*n] | tree_found[l-1][2*n+1];
        tree_la[l][n]    = tree_found[l-1][2*n] ? tree_la[l-1][2*n] : tree_la[l-1][2*n+1];
      end
    end
  end

  assign pick_la = tree_la[LEVELS][0];

  // --------------------------------------------------------------------------
  // Hold rules
  // --------------------------------------------------------------------------

  // Writes sent to this lane 1 to 5 edges ago, the first from the lane register
  logic [HISTORY:2]                older_write;
  logic [HISTORY:2][LADDR_W-1:0]   older_la;
  logic [HISTORY:1]                past_write;
  logic [HISTORY:1][LADDR_W-1:0]   past_la;

  assign past_write = {older_write, lane_write};
  assign past_la    = {older_la, lane_addr};

  always_ff @(posedge clk) begin
    if (reset) begin
      older_write <= '0;
    end else begin
      older_write <= past_write[HISTORY-1:1];
    end
  end

  always_ff @(posedge clk) begin
    older_la <= past_la[HISTORY-1:1];
  end

  // A read matches on its symbol, a write on its E word (la[10] left out)
  logic [HISTORY:1] conflict;
  logic             hazard;
  logic             bank_clash;

  for (genvar h = 1; h <= HISTORY; h++) begin : g_hazard
    logic word_match;
    logic half_match;

    assign word_match  = (past_la[h][LADDR_W-2:LOW] == pick_la[LADDR_W-2:LOW]);
    assign half_match  = (past_la[h][LADDR_W-1] == pick_la[LADDR_W-1]);
    assign conflict[h] = past_write[h] & word_match & (pick_write | half_match);
  end

  assign hazard = |conflict;

  // The E read 2 edges after the lane register meets the E write of a write
  // sent 5 edges earlier
  assign bank_clash = past_write[HISTORY] & (past_la[HISTORY][1:LOW] == pick_la[1:LOW]);

  // A bank clash holds the lane for this cycle and the next, whether or not
  // the hazard rule also holds the request
  logic bank_wait;
  logic launch;

  assign launch = any & ~bank_wait & ~bank_clash & ~hazard;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wait <= 1'b0;
    end else begin
      bank_wait <= any & ~bank_wait & bank_clash;
    end
  end

  assign taken   = {REQS{launch}} & pick;
  assign drained = ~several & (~any | launch);

  // --------------------------------------------------------------------------
  // Lane register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_write <= 1'b0;
    end else begin
      lane_valid <= launch;
      lane_write <= launch & pick_write;
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= pick_la;
    lane_vec  <= pick_vec;
  end

  // --------------------------------------------------------------------------
  // Read tag line
  // --------------------------------------------------------------------------

  // Port and coefficient travel with the read to the return register
  logic [TAG_DELAY-1:0][2:0]        tag_port;
  logic [TAG_DELAY-1:0][COEF_W-1:0] tag_coef;

  always_ff @(posedge clk) begin
    tag_port <= {tag_port[TAG_DELAY-2:0], pick_port};
    tag_coef <= {tag_coef[TAG_DELAY-2:0], pick_coef};
  end

  // --------------------------------------------------------------------------
  // Return register
  // --------------------------------------------------------------------------

  logic [VEC_W-1:0]  return_vec;
  logic [COEF_W-1:0] return_coef;
  logic [VEC_W-1:0]  scaled_vec;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= lane_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_vec  <= lane_rsp_vec;
    result_port <= tag_port[TAG_DELAY-1];
    return_coef <= tag_coef[TAG_DELAY-1];
  end

  nbms_xbar_scale u_scale (
    .vec_in  (return_vec),
    .coef    (return_coef),
    .vec_out (scaled_vec)
  );

  // Coefficient zero marks a faulty read
  assign result_vec = {VEC_W{|return_coef}} & scaled_vec;

endmodule
