// ----------------------------------------------------------------------------
// nbms_slice.sv
// Bank slice: vector SRAMs, merge lanes, D gather
// ----------------------------------------------------------------------------

module nbms_slice
  import nbms_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [CHAINS-1:0]        scan_in,
  output logic [CHAINS-1:0]        scan_out,

  input  logic [LANES-1:0]         lane_valid,
  input  logic [LANES-1:0]         lane_write,
  input  logic [LADDR_W*LANES-1:0] lane_addr,
  input  logic [VEC_W*LANES-1:0]   lane_vec,
  output logic [LANES-1:0]         lane_rsp_valid,
  output logic [VEC_W*LANES-1:0]   lane_rsp_vec,

  input  logic                     conv_d_valid,
  input  logic [LADDR_W-1:0]       conv_d_addr,
  input  logic [VEC_W-1:0]         conv_d_vec,
  input  logic                     conv_e_valid,
  input  logic [LADDR_W-1:0]       conv_e_addr,
  output logic                     conv_e_rsp_valid,
  output logic [VEC_W-1:0]         conv_e_rsp_vec,

  input  logic                     ctl_clear_valid,
  input  logic [7:0]               ctl_clear_word,
  input  logic                     ctl_flush
);

  localparam int GROUPS = 2;
  localparam int BANKS  = 2;
  localparam int WORD_W = 8;
  localparam int D_W    = 4 * VEC_W;
  localparam int E_W    = 2 * VEC_W;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // SRAM pin registers and macros
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]                        d_ce_q;
  logic [GROUPS-1:0]                        d_we_q;
  logic [GROUPS-1:0][WORD_W-1:0]            d_addr_q;
  logic [GROUPS-1:0][D_W-1:0]               d_wdata_q;
  logic [GROUPS-1:0][D_W-1:0]               d_rdata;

  logic [GROUPS-1:0][BANKS-1:0]             e_ce_q;
  logic [GROUPS-1:0][BANKS-1:0]             e_we_q;
  logic [GROUPS-1:0][BANKS-1:0][WORD_W-1:0] e_addr_q;
  logic [GROUPS-1:0][BANKS-1:0][E_W-1:0]    e_wdata_q;
  logic [GROUPS-1:0][BANKS-1:0][E_W-1:0]    e_rdata;

  nbms_sram_256x128 u_d_ram_0 (
    .clk    (core_clk),
    .enable (d_ce_q[0]),
    .write  (d_we_q[0]),
    .addr   (d_addr_q[0]),
    .wdata  (d_wdata_q[0]),
    .rdata  (d_rdata[0])
  );

  nbms_sram_256x128 u_d_ram_1 (
    .clk    (core_clk),
    .enable (d_ce_q[1]),
    .write  (d_we_q[1]),
    .addr   (d_addr_q[1]),
    .wdata  (d_wdata_q[1]),
    .rdata  (d_rdata[1])
  );

  nbms_sram_256x64 u_e_ram_0_0 (
    .clk    (core_clk),
    .enable (e_ce_q[0][0]),
    .write  (e_we_q[0][0]),
    .addr   (e_addr_q[0][0]),
    .wdata  (e_wdata_q[0][0]),
    .rdata  (e_rdata[0][0])
  );

  nbms_sram_256x64 u_e_ram_0_1 (
    .clk    (core_clk),
    .enable (e_ce_q[0][1]),
    .write  (e_we_q[0][1]),
    .addr   (e_addr_q[0][1]),
    .wdata  (e_wdata_q[0][1]),
    .rdata  (e_rdata[0][1])
  );

  nbms_sram_256x64 u_e_ram_1_0 (
    .clk    (core_clk),
    .enable (e_ce_q[1][0]),
    .write  (e_we_q[1][0]),
    .addr   (e_addr_q[1][0]),
    .wdata  (e_wdata_q[1][0]),
    .rdata  (e_rdata[1][0])
  );

  nbms_sram_256x64 u_e_ram_1_1 (
    .clk    (core_clk),
    .enable (e_ce_q[1][1]),
    .write  (e_we_q[1][1]),
    .addr   (e_addr_q[1][1]),
    .wdata  (e_wdata_q[1][1]),
    .rdata  (e_rdata[1][1])
  );

  // --------------------------------------------------------------------------
  // Merge lanes
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]                 group_req_valid;
  logic [GROUPS-1:0]                 group_req_write;
  logic [GROUPS-1:0][LADDR_W-1:0]    group_req_addr;
  logic [GROUPS-1:0]                 group_writeback_valid;
  logic [GROUPS-1:0]                 group_writeback_bank;
  logic [GROUPS-1:0][WORD_W-1:0]     group_writeback_word;
  logic [GROUPS-1:0][E_W-1:0]        group_writeback_data;

  if (LANES == 2) begin : g_lanes

    // Lane j owns memory group j
    for (genvar j = 0; j < LANES; j++) begin : g_lane
      nbms_slice_lane #(
        .GROUPS (1)
      ) u_lane (
        .clk             (core_clk),
        .rst_n           (reset_n_q),
        .scan_en         (scan_en),
        .req_valid       (lane_valid[j]),
        .req_write       (lane_write[j]),
        .req_addr        (lane_addr[LADDR_W*j +: LADDR_W]),
        .req_vec         (lane_vec[VEC_W*j +: VEC_W]),
        .d_rdata         (d_rdata[j]),
        .e_rdata         (e_rdata[j]),
        .rsp_valid       (lane_rsp_valid[j]),
        .rsp_vec         (lane_rsp_vec[VEC_W*j +: VEC_W]),
        .writeback_valid (group_writeback_valid[j]),
        .writeback_group (),
        .writeback_bank  (group_writeback_bank[j]),
        .writeback_word  (group_writeback_word[j]),
        .writeback_data  (group_writeback_data[j])
      );

      assign group_req_valid[j] = lane_valid[j];
      assign group_req_write[j] = lane_write[j];
      assign group_req_addr[j]  = lane_addr[LADDR_W*j +: LADDR_W];
    end

  end else begin : g_lanes

    logic              writeback_valid;
    logic              writeback_group;
    logic              writeback_bank;
    logic [WORD_W-1:0] writeback_word;
    logic [E_W-1:0]    writeback_data;

    // One lane serves both groups, la[0] selects the SRAMs
    nbms_slice_lane #(
      .GROUPS (GROUPS)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (reset_n_q),
      .scan_en         (scan_en),
      .req_valid       (lane_valid[0]),
      .req_write       (lane_write[0]),
      .req_addr        (lane_addr[LADDR_W-1:0]),
      .req_vec         (lane_vec[VEC_W-1:0]),
      .d_rdata         (d_rdata),
      .e_rdata         (e_rdata),
      .rsp_valid       (lane_rsp_valid[0]),
      .rsp_vec         (lane_rsp_vec[VEC_W-1:0]),
      .writeback_valid (writeback_valid),
      .writeback_group (writeback_group),
      .writeback_bank  (writeback_bank),
      .writeback_word  (writeback_word),
      .writeback_data  (writeback_data)
    );

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_req_valid[g]       = lane_valid[0] & (lane_addr[0] == 1'(g));
      assign group_req_write[g]       = lane_write[0];
      assign group_req_addr[g]        = lane_addr[LADDR_W-1:0];
      assign group_writeback_valid[g] = writeback_valid & (writeback_group == 1'(g));
      assign group_writeback_bank[g]  = writeback_bank;
      assign group_writeback_word[g]  = writeback_word;
      assign group_writeback_data[g]  = writeback_data;
    end

  end

  // --------------------------------------------------------------------------
  // Converter and control input registers
  // --------------------------------------------------------------------------

  logic               conv_d_valid_q;
  logic [LADDR_W-1:0] conv_d_addr_q;
  logic [VEC_W-1:0]   conv_d_vec_q;
  logic               flush_q;
  logic               conv_e_valid_q;
  logic [2:0]         conv_e_select_q;
  logic               clear_q;
  logic [WORD_W-1:0]  clear_word_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      conv_d_valid_q <= 1'b0;
      flush_q        <= 1'b0;
      conv_e_valid_q <= 1'b0;
      clear_q        <= 1'b0;
    end else begin
      conv_d_valid_q <= conv_d_valid;
      flush_q        <= ctl_flush;
      conv_e_valid_q <= conv_e_valid;
      clear_q        <= ctl_clear_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    conv_d_addr_q   <= conv_d_addr;
    conv_d_vec_q    <= conv_d_vec;
    conv_e_select_q <= {conv_e_addr[10], conv_e_addr[1], conv_e_addr[0]};
    clear_word_q    <= ctl_clear_word;
  end

  // --------------------------------------------------------------------------
  // D gather
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]                 gather_hit;
  logic [GROUPS-1:0]                 gather_last;
  logic [GROUPS-1:0]                 gather_write;
  logic [GROUPS-1:0][WORD_W-1:0]     gather_write_word;
  logic [GROUPS-1:0][D_W-1:0]        gather_write_data;
  logic [GROUPS-1:0][2:0]            gather_fill_q;
  logic [GROUPS-1:0][WORD_W-1:0]     gather_word_q;
  logic [GROUPS-1:0][2:0][VEC_W-1:0] gather_vec;
  logic [GROUPS-1:0][2:0]            gather_load;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      gather_hit[g]   = conv_d_valid_q & (conv_d_addr_q[0] == 1'(g));
      gather_last[g]  = gather_hit[g] & (conv_d_addr_q[2:1] == 2'd3);
      gather_write[g] = gather_last[g] | (flush_q & (|gather_fill_q[g]));
      for (int p = 0; p < 3; p++) begin
        gather_load[g][p] = gather_hit[g] & (conv_d_addr_q[2:1] == 2'(p));
      end
    end
  end

  // Word to D, EMPTY where no position was filled
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      gather_write_word[g] = gather_last[g] ? conv_d_addr_q[10:3] : gather_word_q[g];
      gather_write_data[g][D_W-1 -: VEC_W] = gather_last[g] ? conv_d_vec_q : EMPTY_VEC;
      for (int p = 0; p < 3; p++) begin
        gather_write_data[g][VEC_W*p +: VEC_W] = gather_fill_q[g][p] ? gather_vec[g][p] : EMPTY_VEC;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!reset_n_q) begin
        gather_fill_q[g] <= '0;
      end else if (gather_write[g]) begin
        gather_fill_q[g] <= '0;
      end else begin
        gather_fill_q[g] <= gather_fill_q[g] | gather_load[g];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (gather_hit[g]) begin
        gather_word_q[g] <= conv_d_addr_q[10:3];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_gather
    for (genvar p = 0; p < 3; p++) begin : g_position
      logic             gated_clk;
      logic [VEC_W-1:0] vec_q;

      nbms_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (gather_load[g][p]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        vec_q <= conv_d_vec_q;
      end

      assign gather_vec[g][p] = vec_q;
    end
  end

  // --------------------------------------------------------------------------
  // D pin registers
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0]             d_lane_hit;
  logic [GROUPS-1:0]             d_ce_next;
  logic [GROUPS-1:0][WORD_W-1:0] d_addr_next;

  // Gather writes and lane reads never share a phase
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      d_lane_hit[g]  = group_req_valid[g] & ~group_req_write[g];
      d_ce_next[g]   = gather_write[g] | d_lane_hit[g];
      d_addr_next[g] = gather_write[g] ? gather_write_word[g] : group_req_addr[g][10:3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      d_ce_q <= '0;
      d_we_q <= '0;
    end else begin
      d_ce_q <= d_ce_next;
      d_we_q <= gather_write;
    end
  end

  always_ff @(posedge core_clk) begin
    d_addr_q <= d_addr_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_d_wdata
    logic           gated_clk;
    logic [D_W-1:0] wdata_q;

    nbms_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gather_write[g]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wdata_q <= gather_write_data[g];
    end

    assign d_wdata_q[g] = wdata_q;
  end

  // --------------------------------------------------------------------------
  // E pin registers
  // --------------------------------------------------------------------------

  logic [GROUPS-1:0][BANKS-1:0]             e_writeback_hit;
  logic [GROUPS-1:0][BANKS-1:0]             e_lane_hit;
  logic [GROUPS-1:0][BANKS-1:0]             e_conv_hit;
  logic [GROUPS-1:0][BANKS-1:0]             e_ce_next;
  logic [GROUPS-1:0][BANKS-1:0]             e_we_next;
  logic [GROUPS-1:0][BANKS-1:0][WORD_W-1:0] e_addr_next;
  logic [GROUPS-1:0][BANKS-1:0]             e_wdata_load;
  logic [GROUPS-1:0][BANKS-1:0][E_W-1:0]    e_wdata_next;

  // Priority write-back, lane, converter, clear. The crossbar bank rule keeps the
  // first two apart and the phases the rest. Clear is registered first so that
  // the write data gate is enabled from a register.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        e_writeback_hit[g][b] = group_writeback_valid[g] & (group_writeback_bank[g] == 1'(b));
        e_lane_hit[g][b]      = group_req_valid[g] & (group_req_addr[g][1] == 1'(b));
        e_conv_hit[g][b]      = conv_e_valid & (conv_e_addr[1:0] == {1'(b), 1'(g)});
        e_ce_next[g][b]       = e_writeback_hit[g][b] | e_lane_hit[g][b] | e_conv_hit[g][b]
                              | clear_q;
        e_we_next[g][b]       = e_writeback_hit[g][b]
                              | (clear_q & ~e_lane_hit[g][b] & ~e_conv_hit[g][b]);
        e_wdata_load[g][b]    = e_writeback_hit[g][b] | clear_q;
        e_wdata_next[g][b]    = e_writeback_hit[g][b] ? group_writeback_data[g] : '0;
        if (e_writeback_hit[g][b]) begin
          e_addr_next[g][b] = group_writeback_word[g];
        end else if (e_lane_hit[g][b]) begin
          e_addr_next[g][b] = group_req_addr[g][9:2];
        end else if (e_conv_hit[g][b]) begin
          e_addr_next[g][b] = conv_e_addr[9:2];
        end else begin
          e_addr_next[g][b] = clear_word_q;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      e_ce_q <= '0;
      e_we_q <= '0;
    end else begin
      e_ce_q <= e_ce_next;
      e_we_q <= e_we_next;
    end
  end

  always_ff @(posedge core_clk) begin
    e_addr_q <= e_addr_next;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_e_wdata
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic           gated_clk;
      logic [E_W-1:0] wdata_q;

      nbms_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (e_wdata_load[g][b]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        wdata_q <= e_wdata_next[g][b];
      end

      assign e_wdata_q[g][b] = wdata_q;
    end
  end

  // --------------------------------------------------------------------------
  // Converter E read response
  // --------------------------------------------------------------------------

  logic             conv_e_read_q;
  logic [2:0]       conv_e_read_select_q;
  logic             conv_e_rsp_valid_q;
  logic [VEC_W-1:0] conv_e_rsp_vec_q;
  logic [E_W-1:0]   conv_e_word;
  logic [VEC_W-1:0] conv_e_vec;
  logic             conv_e_rsp_clk;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      conv_e_read_q      <= 1'b0;
      conv_e_rsp_valid_q <= 1'b0;
    end else begin
      conv_e_read_q      <= conv_e_valid_q;
      conv_e_rsp_valid_q <= conv_e_read_q;
    end
  end

  always_ff @(posedge core_clk) begin
    conv_e_read_select_q <= conv_e_select_q;
  end

  always_comb begin
    conv_e_word = e_rdata[conv_e_read_select_q[0]][conv_e_read_select_q[1]];
    conv_e_vec  = conv_e_read_select_q[2] ? conv_e_word[E_W-1:VEC_W] : conv_e_word[VEC_W-1:0];
  end

  nbms_clock_gate u_gate_conv_e_rsp (
    .clk         (core_clk),
    .enable      (conv_e_read_q),
    .test_enable (scan_en),
    .gated_clk   (conv_e_rsp_clk)
  );

  always_ff @(posedge conv_e_rsp_clk) begin
    conv_e_rsp_vec_q <= conv_e_vec;
  end

  assign conv_e_rsp_valid = conv_e_rsp_valid_q;
  assign conv_e_rsp_vec   = conv_e_rsp_vec_q;

endmodule
