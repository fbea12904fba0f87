// Reset synchronizer with asynchronous assertion and synchronous release.
module rf_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // These two flops stay off the scan chains, because scan drives the reset through the bypass.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test bypass
  assign rst_n = test_mode ? rst_async_n : second_stage;

endmodule
