// Reset synchronizer with asynchronous assertion and two-flop release.
module rbn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan drives the reset pin directly in test mode
  assign rst_n_out = test_mode ? rst_n : sync;

endmodule
