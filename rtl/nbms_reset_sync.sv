// ----------------------------------------------------------------------------
// nbms_reset_sync.sv
// Core reset synchroniser, asynchronous assert
// ----------------------------------------------------------------------------

module nbms_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test mode hands the reset to the pin so that scan controls it
  assign rst_sync_n = test_mode ? rst_pin_n : stage2_q;

endmodule
