// Inverse sigma of the last three block rows, written by the input stage and read by the three passes.
module rf_sigma_store (
  input  logic clk,
  input  logic rst_n,
  input  logic write_enable,
  input  logic [1:0] write_bank,
  input  logic [5:0] write_block,
  input  logic [rf_pkg::SIGMA_BITS-1:0] write_value,
  input  logic [2:0][1:0] read_bank,
  input  logic [2:0][5:0] read_block,
  output logic [2:0][rf_pkg::SIGMA_BITS-1:0] read_value
);

  localparam int BANKS = rf_pkg::SIGMA_BANKS;
  localparam int BLOCKS = rf_pkg::MAX_BLOCKS;
  localparam int ENTRIES = BANKS * BLOCKS;
  localparam int ENTRIES_PER_VALUE = 20;
  localparam int VALUE_COPIES = (ENTRIES + ENTRIES_PER_VALUE - 1) / ENTRIES_PER_VALUE;
  localparam int BANK_COPIES = 2;

  // WRITE PORT
  // The write is registered as one-hot bank and block selects and copies of the value, so that
  // no register here drives more than about twenty entries.
  logic [BANKS-1:0][BANK_COPIES-1:0] bank_select_q;
  logic [BLOCKS-1:0] block_select_q;
  logic [VALUE_COPIES-1:0][rf_pkg::SIGMA_BITS-1:0] value_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_select
    for (genvar c = 0; c < BANK_COPIES; c++) begin : g_copy
      (* keep *) always_ff @(posedge clk)
        bank_select_q[b][c] <= rst_n && write_enable && write_bank == 2'(b);
    end
  end

  for (genvar k = 0; k < BLOCKS; k++) begin : g_block_select
    always_ff @(posedge clk)
      block_select_q[k] <= rst_n && write_enable && write_block == 6'(k);
  end

  for (genvar c = 0; c < VALUE_COPIES; c++) begin : g_value
    (* keep *) always_ff @(posedge clk)
      value_q[c] <= write_value;
  end

  // ENTRIES
  logic [rf_pkg::SIGMA_BITS-1:0] sigma_q [BANKS][BLOCKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar k = 0; k < BLOCKS; k++) begin : g_block
      localparam int ENTRY = b * BLOCKS + k;

      always_ff @(posedge clk)
        if (bank_select_q[b][k * BANK_COPIES / BLOCKS] && block_select_q[k])
          sigma_q[b][k] <= value_q[ENTRY / ENTRIES_PER_VALUE];
    end
  end

  // READ PORTS
  always_comb begin
    for (int port = 0; port < 3; port++) begin
      read_value[port] = '0;
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < BLOCKS; k++)
          if (read_bank[port] == 2'(b) && read_block[port] == 6'(k))
            read_value[port] = read_value[port] | sigma_q[b][k];
    end
  end

endmodule
