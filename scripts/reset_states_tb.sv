// ----------------------------------------------------------------------------
// reset_states_tb.sv
// Control outputs known after every reset, four-state
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_states_tb;

  import nbms_pkg::*;

  localparam real CORE_PERIOD   = 0.98039;
  localparam real FABRIC_PERIOD = 4.0;

  // Register map and commands of the interface specification
  localparam logic [11:0] REG_LENGTH     = 12'h008;
  localparam logic [11:0] REG_COMMAND    = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [31:0] CMD_DETECT     = 32'd2;
  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;

  localparam int OUTPUTS = 8;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                   core_clk    = 1'b0;
  logic                   fabric_clk  = 1'b0;
  logic                   core_rst_n  = 1'b0;
  logic                   ahb_hresetn = 1'b0;

  logic [PORTS-1:0]       dec_wr_valid = '0;
  logic [PORTS*VEC_W-1:0] dec_wr_vec   = '0;
  logic [PORTS*ADDR_W-1:0] dec_wr_addr = '0;
  logic [PORTS*COEF_W-1:0] dec_wr_coef = '0;
  logic [PORTS-1:0]       dec_rd_valid = '0;
  logic [PORTS*ADDR_W-1:0] dec_rd_addr = '0;
  logic [PORTS*COEF_W-1:0] dec_rd_coef = '0;
  logic                   det_in_valid  = 1'b0;
  logic [LLR_W*LLRS-1:0]  det_in_llr    = '0;
  logic                   det_out_ready = 1'b0;

  logic                   ahb_hsel   = 1'b0;
  logic                   ahb_hwrite = 1'b0;
  logic [11:0]            ahb_haddr  = '0;
  logic [1:0]             ahb_htrans = HTRANS_IDLE;
  logic [31:0]            ahb_hwdata = '0;

  wire  [PORTS-1:0]       dec_wr_ready;
  wire  [PORTS-1:0]       dec_rd_ready;
  wire  [PORTS-1:0]       dec_rsp_valid;
  wire  [PORTS*VEC_W-1:0] dec_rsp_vec;
  wire                    det_in_ready;
  wire                    det_out_valid;
  wire  [LLR_W*LLRS-1:0]  det_out_llr;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire  [31:0]            ahb_hrdata;
  wire                    irq;
  wire  [23:0]            scan_out;

  always #(CORE_PERIOD / 2)   core_clk   = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // The bench is the only AHB slave on its bus
  nbms_top u_top (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd3),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq)
  );

  // ==========================================================================
  // Monitor
  // ==========================================================================

  string names [OUTPUTS] = '{"dec_wr_ready", "dec_rd_ready", "dec_rsp_valid", "det_in_ready",
                             "det_out_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  int    unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int    samples = 0;
  bit    watching = 1'b0;
  string phase = "power-up";
  string phase_of_first [OUTPUTS];

  function automatic bit is_unknown(int index);
    case (index)
      0: return $isunknown(dec_wr_ready);
      1: return $isunknown(dec_rd_ready);
      2: return $isunknown(dec_rsp_valid);
      3: return $isunknown(det_in_ready);
      4: return $isunknown(det_out_valid);
      5: return $isunknown(ahb_hreadyout);
      6: return $isunknown(ahb_hresp);
      default: return $isunknown(irq);
    endcase
  endfunction

  // Sampled with either clock low, after every edge has settled
  always @(negedge core_clk or negedge fabric_clk) begin
    if (watching) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++)
        if (is_unknown(index)) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            phase_of_first[index] = phase;
          end
          unknown[index]++;
        end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Decoder and detector inputs change every core cycle, whether the ports
  // are open or not, so that each reset lands in traffic
  always @(posedge core_clk) begin
    dec_wr_valid  <= PORTS'($urandom);
    dec_rd_valid  <= PORTS'($urandom);
    for (int word = 0; word < PORTS; word++) begin
      dec_wr_vec[word*VEC_W +: VEC_W]    <= VEC_W'($urandom);
      dec_wr_addr[word*ADDR_W +: ADDR_W] <= ADDR_W'($urandom);
      dec_wr_coef[word*COEF_W +: COEF_W] <= COEF_W'($urandom);
      dec_rd_addr[word*ADDR_W +: ADDR_W] <= ADDR_W'($urandom);
      dec_rd_coef[word*COEF_W +: COEF_W] <= COEF_W'($urandom);
    end
    det_in_valid  <= 1'($urandom);
    det_out_ready <= 1'($urandom);
    for (int word = 0; word < LLRS; word++)
      det_in_llr[word*LLR_W +: LLR_W] <= LLR_W'($urandom);
  end

  // One single transfer. The data phase waits for HREADYOUT, and gives up
  // after a bound, since a reset may end it with no response.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= write;
    ahb_haddr  <= address;
    @(posedge fabric_clk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwdata <= data;
    for (int wait_cycle = 0; wait_cycle < 16; wait_cycle++) begin
      @(posedge fabric_clk);
      if (ahb_hreadyout === 1'b1)
        break;
    end
  endtask

  task automatic start_detector_pass(input int length);
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h3);
    ahb_transfer(1'b1, REG_LENGTH, 32'(length));
    ahb_transfer(1'b1, REG_COMMAND, CMD_DETECT);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string release_order;
    int    failed;

    if (!$value$plusargs("release=%s", release_order))
      release_order = "together";

    // Power-up from unknown state with both resets low. The check starts
    // once each domain has seen two edges of its clock in reset.
    #(2 * FABRIC_PERIOD + 0.1);
    watching = 1'b1;
    #(3 * FABRIC_PERIOD);
    phase = {"power-up, release ", release_order};
    case (release_order)
      "together": begin
        @(posedge fabric_clk);
        #0.05 ahb_hresetn = 1'b1;
        #0.3 core_rst_n = 1'b1;
      end
      "core_first": begin
        #0.37 core_rst_n = 1'b1;
        core_cycles(20);
        @(posedge fabric_clk);
        #0.05 ahb_hresetn = 1'b1;
      end
      "bus_first": begin
        @(posedge fabric_clk);
        #0.05 ahb_hresetn = 1'b1;
        ahb_transfer(1'b0, REG_STATUS, 32'd0);
        #0.37 core_rst_n = 1'b1;
      end
      default: $fatal(1, "unknown release order %s", release_order);
    endcase
    core_cycles(40);

    // Core reset alone, asserted between edges in a detector pass, with a
    // status read on the bus while it is low
    phase = "core reset alone";
    start_detector_pass(64);
    core_cycles(30);
    #0.21 core_rst_n = 1'b0;
    fork
      ahb_transfer(1'b0, REG_STATUS, 32'd0);
      core_cycles(12);
    join
    #0.43 core_rst_n = 1'b1;
    core_cycles(60);

    // Bus reset alone, asserted in the data phase of a command write while
    // the core runs a detector pass
    phase = "bus reset alone";
    start_detector_pass(32);
    core_cycles(20);
    fork
      ahb_transfer(1'b1, REG_COMMAND, CMD_DETECT);
      begin
        @(posedge fabric_clk);
        @(posedge fabric_clk);
        #0.05 ahb_hresetn = 1'b0;
        repeat (3) @(posedge fabric_clk);
        #0.05 ahb_hresetn = 1'b1;
      end
    join
    ahb_transfer(1'b0, REG_STATUS, 32'd0);
    core_cycles(60);

    // Verdict
    watching = 1'b0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failed++;
        $display("OUTPUT %s unknown %0d of %0d samples, first at %0.3f ns in %s", names[index], unknown[index],
                 samples, first_unknown[index], phase_of_first[index]);
      end
    end
    $display("RESET release %s samples %0d failed %0d", release_order, samples, failed);
    if (failed != 0)
      $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
