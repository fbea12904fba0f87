// Simulation model of the kit's 256 x 128 SRAM macro with plain writes.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];

  // A write cycle reads the old word. With ce_in low the output turns to X, as in the kit's model, because the macro does not hold it.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
