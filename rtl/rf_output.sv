// Four-entry output FIFO whose head register drives the east-edge pixel port.
module rf_output (
  input  logic clk,
  input  logic rst_n,
  input  logic write,
  input  logic [rf_pkg::PIXEL_BITS-1:0] write_pixel,
  input  logic write_last,
  output logic pix_out_valid,
  input  logic pix_out_ready,
  output logic [rf_pkg::PIXEL_BITS-1:0] pix_out_data,
  output logic pix_out_last,
  output logic [2:0] count
);

  localparam int STORE = 3;

  logic head_valid;
  logic head_free;
  logic pop;
  logic take_store;
  logic bypass;
  logic push;
  logic [1:0] store_count;
  logic [1:0] write_index;
  logic [STORE-1:0][rf_pkg::PIXEL_BITS:0] store;

  // The reset is asserted asynchronously, so no pixel leaves in the cycle in which rst_n falls
  assign pix_out_valid = head_valid && rst_n;

  // The FIFO moves on the ungated valid, because its data registers have no reset and a load
  // enable through the asynchronously asserted reset could tear them. A reset drops them anyway.
  assign pop = head_valid && pix_out_ready;
  assign head_free = !head_valid || pop;
  assign take_store = head_free && store_count != '0;
  assign bypass = head_free && store_count == '0 && write;
  assign push = write && !bypass;
  assign count = 3'(head_valid) + 3'(store_count);

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      pix_out_last <= 1'b0;
    end else if (head_free) begin
      head_valid <= take_store || bypass;
      if (take_store)
        pix_out_last <= store[0][rf_pkg::PIXEL_BITS];
      else if (bypass)
        pix_out_last <= write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_store)
      pix_out_data <= store[0][rf_pkg::PIXEL_BITS-1:0];
    else if (bypass)
      pix_out_data <= write_pixel;
  end

  // STORE
  // Entries move one place towards the head when it takes one, and a new pixel goes into the
  // first free entry after that move.
  assign write_index = store_count - 2'(take_store);

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_count <= '0;
    else
      store_count <= store_count + 2'(push) - 2'(take_store);
  end

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    if (i == STORE - 1) begin : g_last
      always_ff @(posedge clk)
        if (push && write_index == 2'(i))
          store[i] <= {write_last, write_pixel};
    end else begin : g_inner
      always_ff @(posedge clk)
        if (push && write_index == 2'(i))
          store[i] <= {write_last, write_pixel};
        else if (take_store)
          store[i] <= store[i + 1];
    end
  end

endmodule
