// Per-channel sum of absolute differences between a neighbor's patch and the center's patch.
module rf_patch_sad
  import rf_pkg::*;
#(
  parameter  int PATCH_PIXELS = 5,
  localparam int SAD_BITS = CHANNEL_BITS + $clog2(PATCH_PIXELS)
) (
  input  logic                                    clk,
  input  logic [PATCH_PIXELS-1:0][PIXEL_BITS-1:0] neighbor_patch,  // pixel 0 is the neighbor
  input  logic [PATCH_PIXELS-1:0][PIXEL_BITS-1:0] center_patch,
  output logic [2:0][SAD_BITS-1:0]                sad,
  output logic [PIXEL_BITS-1:0]                   neighbor         // aligned with sad
);

  function automatic logic [CHANNEL_BITS:0] channel(input logic [PIXEL_BITS-1:0] pixel,
                                                    input int c);
    return {pixel[c*CHANNEL_BITS+CHANNEL_BITS-1], pixel[c*CHANNEL_BITS+:CHANNEL_BITS]};
  endfunction

  // DIFFERENCES
  logic [PATCH_PIXELS-1:0][2:0][CHANNEL_BITS:0] difference;

  always_comb begin
    for (int i = 0; i < PATCH_PIXELS; i++) begin
      for (int c = 0; c < 3; c++) begin
        difference[i][c] = channel(neighbor_patch[i], c) - channel(center_patch[i], c);
      end
    end
  end

  if (PATCH_PIXELS == 1) begin : g_single
    // ABSOLUTE DIFFERENCE
    always_ff @(posedge clk) begin
      for (int c = 0; c < 3; c++) begin
        if (difference[0][c][CHANNEL_BITS]) begin
          sad[c] <= CHANNEL_BITS'(-difference[0][c]);
        end else begin
          sad[c] <= CHANNEL_BITS'(difference[0][c]);
        end
      end
      neighbor <= neighbor_patch[0];
    end
  end else begin : g_patch
    // ONES' COMPLEMENT MAGNITUDES
    // A negative difference is stored inverted with its sign, and the sum adds the signs
    // back, so no difference needs its own increment.
    logic [PATCH_PIXELS-1:0][2:0][CHANNEL_BITS-1:0] magnitude;
    logic [PATCH_PIXELS-1:0][2:0] negative;
    logic [PIXEL_BITS-1:0] neighbor_first;

    always_ff @(posedge clk) begin
      for (int i = 0; i < PATCH_PIXELS; i++) begin
        for (int c = 0; c < 3; c++) begin
          magnitude[i][c] <= difference[i][c][CHANNEL_BITS-1:0]
                             ^ {CHANNEL_BITS{difference[i][c][CHANNEL_BITS]}};
          negative[i][c] <= difference[i][c][CHANNEL_BITS];
        end
      end
      neighbor_first <= neighbor_patch[0];
    end

    // CHANNEL SUMS
    logic [2:0][SAD_BITS-1:0] channel_sum;

    always_comb begin
      for (int c = 0; c < 3; c++) begin
        channel_sum[c] = '0;
        for (int i = 0; i < PATCH_PIXELS; i++) begin
          channel_sum[c] = channel_sum[c] + SAD_BITS'(magnitude[i][c]) + SAD_BITS'(negative[i][c]);
        end
      end
    end

    always_ff @(posedge clk) begin
      sad <= channel_sum;
      neighbor <= neighbor_first;
    end
  end

endmodule
