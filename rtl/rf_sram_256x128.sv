// Line-buffer SRAM of 256 words by 128 bits on the kit's macro.
module rf_sram_256x128
  import rf_pkg::*;
(
  input  logic                          clk,
  input  logic                          ce,
  input  logic                          we,
  input  logic [$clog2(SRAM_WORDS)-1:0] addr,
  input  logic [SRAM_BITS-1:0]          wdata,
  output logic [SRAM_BITS-1:0]          rdata
);

  // rdata holds only until the next clock edge. An edge with ce low turns it to X, so capture it in the cycle after the read.
  fakeram_256x128 u_ram (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
