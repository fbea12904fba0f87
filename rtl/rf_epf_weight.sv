// Weight of one neighbor from its patch distance, and the neighbor pixel scaled by that weight.
module rf_epf_weight
  import rf_pkg::*;
#(
  parameter  int SAD_BITS = 15,
  localparam int WEIGHTED_BITS = CHANNEL_BITS + 7
) (
  input  logic                          clk,
  input  logic [2:0][SAD_BITS-1:0]      sad,
  input  logic [PIXEL_BITS-1:0]         neighbor,
  input  logic [23:0]                   scale,                // {B, Y, X}
  input  logic [15:0]                   distance_multiplier,  // K, one cycle after sad
  output logic [7:0]                    weight,
  output logic [2:0][WEIGHTED_BITS-1:0] weighted              // one cycle after weight
);

  localparam int SCALED_BITS = SAD_BITS + 8;
  localparam int RAW_BITS = SAD_BITS + 10;

  // SCALED SADS
  logic [2:0][SCALED_BITS-1:0] scaled;
  logic [PIXEL_BITS-1:0] neighbor_at_scaled;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      scaled[c] <= scale[c*8+:8] * sad[c];
    end
    neighbor_at_scaled <= neighbor;
  end

  // DISTANCE
  logic [RAW_BITS-1:0] raw;
  logic [RAW_BITS-5:0] rounded;
  logic [15:0] distance;
  logic [15:0] multiplier_lane;
  logic [PIXEL_BITS-1:0] neighbor_at_distance;

  assign raw = RAW_BITS'(scaled[0]) + RAW_BITS'(scaled[1]) + RAW_BITS'(scaled[2]) + RAW_BITS'(8);
  assign rounded = (RAW_BITS-4)'(raw >> 4);

  always_ff @(posedge clk) begin
    distance <= (|rounded[RAW_BITS-5:16]) ? 16'hFFFF : rounded[15:0];
    neighbor_at_distance <= neighbor_at_scaled;
  end

  // Every lane keeps its own copy of K, so K fans out to one multiplier. keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    multiplier_lane <= distance_multiplier;
  end

  // DISTANCE PRODUCT
  // D * K is taken as two partial products on the bytes of K, added in the next cycle.
  logic [23:0] product_high;
  logic [23:0] product_low;
  logic [PIXEL_BITS-1:0] neighbor_at_product;

  always_ff @(posedge clk) begin
    product_high <= distance * multiplier_lane[15:8];
    product_low <= distance * multiplier_lane[7:0];
    neighbor_at_product <= neighbor_at_distance;
  end

  // WEIGHT
  // max(0, 128 - ((D * K + 2^15) >> 16)) equals max(0, (2^23 + 2^15 - 1 - D * K) >> 16),
  // which leaves no subtraction after the product.
  localparam logic signed [32:0] WEIGHT_LIMIT = 33'sd8421375;

  logic signed [32:0] margin;
  logic [PIXEL_BITS-1:0] neighbor_at_weight;

  assign margin = WEIGHT_LIMIT - $signed({1'b0, product_high, 8'd0}) - $signed({9'd0, product_low});

  always_ff @(posedge clk) begin
    weight <= margin[32] ? 8'd0 : 8'(margin >>> 16);
    neighbor_at_weight <= neighbor_at_product;
  end

  // WEIGHTED PIXEL
  // The product of a weight up to 128 and a 12-bit channel fits 19 signed bits.
  logic [2:0][CHANNEL_BITS+8:0] product_channel;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      product_channel[c] = $signed({1'b0, weight})
                         * $signed(neighbor_at_weight[c*CHANNEL_BITS+:CHANNEL_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      weighted[c] <= product_channel[c][WEIGHTED_BITS-1:0];
    end
  end

endmodule
