// ----------------------------------------------------------------------------
// nbms_regs.sv
// AHB-Lite register block and fabric side of the crossing
// ----------------------------------------------------------------------------

module nbms_regs
  import nbms_pkg::*;
(
  input  logic               fabric_clk,
  input  logic               scan_en,

  // AHB-Lite slave
  input  logic               ahb_hresetn,
  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  input  logic [1:0]         ahb_htrans,
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  input  logic [31:0]        ahb_hwdata,
  input  logic               ahb_hready,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,
  output logic [31:0]        ahb_hrdata,
  output logic               irq,

  // Command crossing, held while the request is high
  output logic               cmd_req,
  output logic [2:0]         cmd_code,
  output logic [LEN_W-1:0]   cmd_length,

  // Core status, synchronised here
  input  logic               cmd_ack,
  input  logic [2:0]         status_phase,
  input  logic               status_err_coef,
  input  logic               status_err_addr,
  input  logic               status_err_cmd,
  input  logic               status_cmd_dropped,
  input  logic               status_done_toggle,
  input  logic               status_coef_toggle,
  input  logic               status_addr_toggle,
  input  logic               core_rst_n
);

  localparam logic [31:0] ID_VALUE     = 32'h4E42_4D53;
  localparam logic [31:0] CONFIG_VALUE = {10'd0, 14'(MAX_LEN), 4'(SLICES), 4'(LANES)};
  localparam logic [LEN_W-1:0] LENGTH_RESET = LEN_W'(MAX_LEN);

  // Read data bits that some register can return as 1, the rest are tied to 0
  localparam logic [31:0] READ_BITS = ID_VALUE | CONFIG_VALUE | 32'h0000_3FFF | 32'h0000_0F37;

  // Word index haddr[4:2]
  localparam logic [2:0] REG_ID         = 3'd0;
  localparam logic [2:0] REG_CONFIG     = 3'd1;
  localparam logic [2:0] REG_LENGTH     = 3'd2;
  localparam logic [2:0] REG_COMMAND    = 3'd3;
  localparam logic [2:0] REG_STATUS     = 3'd4;
  localparam logic [2:0] REG_IRQ_ENABLE = 3'd5;
  localparam logic [2:0] REG_IRQ_STATUS = 3'd6;

  localparam logic [2:0] CMD_CLEAR_ERRORS = 3'd5;

  // --------------------------------------------------------------------------
  // Status synchronisers
  // --------------------------------------------------------------------------

  logic       ack_sync;
  logic [2:0] phase_sync;
  logic [3:0] err_sync;
  logic [2:0] toggle_sync;
  logic       core_rst_n_sync;
  logic       core_reset;

  nbms_sync #(
    .WIDTH (12)
  ) u_status_sync (
    .clk      (fabric_clk),
    .async_in ({cmd_ack, status_phase, status_cmd_dropped, status_err_cmd,
                status_err_addr, status_err_coef, status_addr_toggle, status_coef_toggle,
                status_done_toggle, core_rst_n}),
    .sync_out ({ack_sync, phase_sync, err_sync, toggle_sync, core_rst_n_sync})
  );

  assign core_reset = ~core_rst_n_sync;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       req_q;
  logic       pending;
  logic       sample;
  logic       offset_ok;
  logic       read_only;
  logic       value_checked;
  logic       command_refused;
  logic       address_error;
  logic       waited;
  logic       dp_valid_q;
  logic       dp_write_q;
  logic [2:0] dp_reg_q;
  logic       dp_error_q;

  assign pending = req_q | ack_sync;

  assign sample          = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign offset_ok       = (ahb_haddr[11:5] == '0) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[4:2] != 3'd7);
  assign read_only       = (ahb_haddr[4:2] == REG_ID) | (ahb_haddr[4:2] == REG_CONFIG) | (ahb_haddr[4:2] == REG_STATUS);
  assign value_checked   = (ahb_haddr[4:2] == REG_LENGTH) | (ahb_haddr[4:2] == REG_COMMAND);
  assign command_refused = (ahb_haddr[4:2] == REG_COMMAND) & (pending | core_reset);

  assign address_error = ~offset_ok | (ahb_hsize != 3'd2) | (ahb_hwrite & (read_only | command_refused));

  // LENGTH and COMMAND writes take one wait state for the value check
  assign waited = sample & ahb_hwrite & value_checked & ~address_error;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      dp_valid_q <= 1'b0;
      dp_write_q <= 1'b0;
      dp_reg_q   <= '0;
      dp_error_q <= 1'b0;
    end else begin
      dp_valid_q <= sample;
      if (sample) begin
        dp_write_q <= ahb_hwrite;
        dp_reg_q   <= ahb_haddr[4:2];
        dp_error_q <= address_error;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  logic             write_ok;
  logic             length_write;
  logic             command_write;
  logic             length_bad;
  logic             code_bad;
  logic             value_error;
  logic [LEN_W-1:0] length_value;
  logic [2:0]       code_value;

  assign length_value = ahb_hwdata[LEN_W-1:0];
  assign code_value   = ahb_hwdata[2:0];

  assign write_ok      = dp_valid_q & dp_write_q & ~dp_error_q;
  assign length_write  = write_ok & (dp_reg_q == REG_LENGTH);
  assign command_write = write_ok & (dp_reg_q == REG_COMMAND);

  assign length_bad  = length_value[0] | (length_value < LEN_W'(2)) | (length_value > LEN_W'(MAX_LEN));
  assign code_bad    = (code_value == 3'd0) | (code_value > CMD_CLEAR_ERRORS);
  assign value_error = (length_write & length_bad) | (command_write & code_bad);

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Set one cycle ahead, so that no bus input reaches HREADYOUT or HRESP
  // in the cycle it arrives
  logic error_start;
  logic error_first_q;
  logic hreadyout_q;
  logic hresp_q;

  assign error_start = (sample & address_error) | value_error;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      error_first_q <= 1'b0;
      hreadyout_q   <= 1'b1;
      hresp_q       <= 1'b0;
    end else begin
      error_first_q <= error_start;
      hreadyout_q   <= ~(error_start | waited);
      hresp_q       <= error_start | error_first_q;
    end
  end

  // --------------------------------------------------------------------------
  // LENGTH
  // --------------------------------------------------------------------------

  logic             length_store;
  logic             length_clk;
  logic [LEN_W-1:0] length_q;

  assign length_store = length_write & ~length_bad;

  // The gate opens during reset so that the synchronous reset reaches the bank
  nbms_clock_gate u_length_gate (
    .clk         (fabric_clk),
    .enable      (length_store | ~ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!ahb_hresetn)
      length_q <= LENGTH_RESET;
    else
      length_q <= length_value;
  end

  // --------------------------------------------------------------------------
  // COMMAND and the request
  // --------------------------------------------------------------------------

  logic             command_store;
  logic             command_clk;
  logic [2:0]       cmd_code_q;
  logic [LEN_W-1:0] cmd_length_q;

  assign command_store = command_write & ~code_bad;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn)
      req_q <= 1'b0;
    else if (command_store)
      req_q <= 1'b1;
    else if (ack_sync)
      req_q <= 1'b0;
  end

  // Held data takes no reset: a fabric reset must not change it under a
  // request that the core may still be sampling
  nbms_clock_gate u_command_gate (
    .clk         (fabric_clk),
    .enable      (command_store),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_code_q   <= code_value;
    cmd_length_q <= length_q;
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic [1:0] irq_enable_q;
  logic [1:0] irq_status_q;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_status_next;
  logic [2:0] phase_prev_q;
  logic [3:0] err_prev_q;
  logic [2:0] toggle_prev_q;
  logic       toggle_armed_q;
  logic [2:0] toggle_flipped;
  logic       phase_ended;
  logic       error_rose;
  logic [1:0] irq_clear;
  logic       irq_q;

  assign toggle_flipped = (toggle_sync ^ toggle_prev_q) & {3{toggle_armed_q & ~core_reset}};

  assign phase_ended = ((phase_prev_q != '0) & (phase_sync == '0)) | toggle_flipped[0];
  assign error_rose  = |(err_sync & ~err_prev_q) | |toggle_flipped[2:1];
  assign irq_clear   = (write_ok & (dp_reg_q == REG_IRQ_STATUS)) ? ahb_hwdata[1:0] : 2'b00;

  assign irq_enable_next = (write_ok & (dp_reg_q == REG_IRQ_ENABLE)) ? ahb_hwdata[1:0] : irq_enable_q;
  assign irq_status_next = (irq_status_q & ~irq_clear) | {error_rose, phase_ended};

  // Error history resets to ones so that errors already sticky in the core
  // raise no interrupt after a fabric reset
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      phase_prev_q <= '0;
      err_prev_q   <= '1;
    end else begin
      phase_prev_q <= phase_sync;
      err_prev_q   <= err_sync;
    end
  end

  // The core's toggles return to 0 one core_clk edge after the reset that
  // reaches this block, so their history is held at 0 while the core is in
  // reset and a flip seen then is not taken. A phase that the reset stops still raises
  // DONE by its phase bits. After a fabric reset, the first sample only
  // starts the history, as it does for the error bits.
  always_ff @(posedge fabric_clk) begin
    if (core_reset)
      toggle_prev_q <= '0;
    else
      toggle_prev_q <= toggle_sync;
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn)
      toggle_armed_q <= 1'b0;
    else
      toggle_armed_q <= 1'b1;
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      irq_enable_q <= '0;
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_enable_q <= irq_enable_next;
      irq_status_q <= irq_status_next;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Read data is selected in the address phase and registered, so STATUS is
  // read as it stands in the address phase. The interrupt registers are taken
  // with a write that completes at the same edge. LENGTH needs no such bypass,
  // because it is stored in the wait state of its write.
  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [31:0] hrdata_q;

  assign status_value = {20'd0, err_sync, 2'b00, core_reset, pending, 1'b0, phase_sync};

  always_comb begin
    case (ahb_haddr[4:2])
      REG_ID:         read_value = ID_VALUE;
      REG_CONFIG:     read_value = CONFIG_VALUE;
      REG_LENGTH:     read_value = {18'd0, length_q};
      REG_STATUS:     read_value = status_value;
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_next};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status_next};
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn)
      hrdata_q <= '0;
    else if (sample & ~ahb_hwrite & ~address_error)
      hrdata_q <= read_value;
    else
      hrdata_q <= '0;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q & READ_BITS;
  assign irq           = irq_q;

  assign cmd_req    = req_q;
  assign cmd_code   = cmd_code_q;
  assign cmd_length = cmd_length_q;

endmodule
