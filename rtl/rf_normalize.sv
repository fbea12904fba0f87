// Weighted sums of one slot, divided by their weight sum through a seeded Newton reciprocal.
module rf_normalize
  import rf_pkg::*;
#(
  parameter  int SLOT_CYCLES = 4,
  parameter  int LANES = 3,
  parameter  int NEIGHBORS = 12,
  parameter  int CHANNEL_LANES = 1,
  parameter  int WEIGHT_CYCLE = 5,   // cycle of a slot's first weights, from its first cycle
  parameter  int RESULT_CYCLE = 15,  // cycle in which result holds the slot's quotient
  localparam int PHASE_BITS = (SLOT_CYCLES > 1) ? $clog2(SLOT_CYCLES) : 1,
  localparam int WEIGHTED_BITS = CHANNEL_BITS + 7
) (
  input  logic                                     clk,
  input  logic [PHASE_BITS-1:0]                    phase,
  input  logic [LANES-1:0][7:0]                    weight,
  input  logic [LANES-1:0][2:0][WEIGHTED_BITS-1:0] weighted,  // one cycle after weight
  input  logic [PIXEL_BITS-1:0]                    center,    // when the weighted sums start
  output logic [PIXEL_BITS-1:0]                    result
);

  localparam int SUM_BITS = CHANNEL_BITS + 11;

  // SCHEDULE
  // Several lanes are first added in a stage of their own. The weighted sums are complete
  // one cycle after the weight sum, and both go into registers that hold for one slot
  // from HOLD_CYCLE. Channel group b is selected in HOLD_CYCLE + CHANNEL_DELAY + b,
  // multiplied in the next cycle and divided in the one after. Three channel lanes need
  // no select stage.
  localparam int CHANNEL_GROUPS = (3 + CHANNEL_LANES - 1) / CHANNEL_LANES;
  localparam int SELECT_CYCLES = (CHANNEL_LANES < 3) ? 1 : 0;
  localparam int LANE_SUM_CYCLES = (LANES > 1) ? 1 : 0;
  localparam int HOLD_CYCLE = WEIGHT_CYCLE + LANE_SUM_CYCLES + SLOT_CYCLES + 1;
  localparam int EARLIEST_QUOTIENT = HOLD_CYCLE + SELECT_CYCLES + 1;
  localparam int QUOTIENT_SPAN = RESULT_CYCLE - EARLIEST_QUOTIENT;
  localparam int CHANNEL_DELAY = (QUOTIENT_SPAN > SLOT_CYCLES) ? QUOTIENT_SPAN - SLOT_CYCLES : 0;
  localparam int FIRST_QUOTIENT = EARLIEST_QUOTIENT + CHANNEL_DELAY;
  localparam int LAST_QUOTIENT = FIRST_QUOTIENT + CHANNEL_GROUPS - 1;

  if (RESULT_CYCLE % SLOT_CYCLES != SLOT_CYCLES - 1 || LAST_QUOTIENT > RESULT_CYCLE
      || CHANNEL_DELAY + CHANNEL_GROUPS > SLOT_CYCLES) begin : g_schedule_error
    $error("rf_normalize cannot deliver its result in cycle %0d", RESULT_CYCLE);
  end

  // SEED TABLES
  // With m = 1024 + 32 i + r, the Newton step y1 = (y0 e + 2^17) >> 18 with
  // e = 2^23 - m y0 equals (BASE[i] - r SQUARE[i]) >> 18, where
  // BASE[i] = y0 (2^23 - (1024 + 32 i) y0) + 2^17 and SQUARE[i] = y0^2. Both tables are
  // built from SEED at elaboration, so no seed multiplier is left in the logic.
  localparam logic [31:0][11:0] SEED = {
    12'd2064, 12'd2097, 12'd2131, 12'd2166, 12'd2203, 12'd2241, 12'd2280, 12'd2320,
    12'd2362, 12'd2405, 12'd2450, 12'd2497, 12'd2545, 12'd2595, 12'd2648, 12'd2703,
    12'd2759, 12'd2819, 12'd2881, 12'd2945, 12'd3013, 12'd3084, 12'd3158, 12'd3236,
    12'd3318, 12'd3404, 12'd3495, 12'd3591, 12'd3692, 12'd3799, 12'd3913, 12'd4033
  };

  function automatic logic [31:0][33:0] newton_bases();
    longint seed_value;
    longint error;
    for (int i = 0; i < 32; i++) begin
      seed_value = longint'(SEED[i]);
      error = 64'd8388608 - (64'd1024 + 64'(32 * i)) * seed_value;
      newton_bases[i] = 34'(seed_value * error + 64'd131072);
    end
  endfunction

  function automatic logic [31:0][23:0] seed_squares();
    for (int i = 0; i < 32; i++) begin
      seed_squares[i] = SEED[i] * SEED[i];
    end
  endfunction

  localparam logic [31:0][33:0] BASE = newton_bases();
  localparam logic [31:0][23:0] SQUARE = seed_squares();

  // PHASE
  // The phase advances by one in every cycle of clk, and clk stops only after phase
  // SLOT_CYCLES - 1, so the one-hot phase is registered from the phase of the cycle
  // before. It can be wrong only in the first cycle after a reset, in a slot that holds
  // no accepted pixel.
  localparam int INPUT_PHASE = WEIGHT_CYCLE % SLOT_CYCLES;
  localparam int FIRST_PHASE = (WEIGHT_CYCLE + LANE_SUM_CYCLES) % SLOT_CYCLES;

  logic [SLOT_CYCLES-1:0] phase_is;

  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOT_CYCLES; p++) begin
      phase_is[p] <= phase == PHASE_BITS'((p + SLOT_CYCLES - 1) % SLOT_CYCLES);
    end
  end

  // LANES IN USE
  // Lane l carries neighbor g * LANES + l in the g-th cycle of a slot, and the lanes
  // past the last neighbor carry no weight.
  logic [LANES-1:0] weight_used;
  logic [LANES-1:0] weighted_used;

  always_comb begin
    weight_used = '0;
    weighted_used = '0;
    for (int g = 0; g < SLOT_CYCLES; g++) begin
      for (int l = 0; l < LANES; l++) begin
        if (g * LANES + l < NEIGHBORS) begin
          weight_used[l] = weight_used[l] | phase_is[(INPUT_PHASE+g)%SLOT_CYCLES];
          weighted_used[l] = weighted_used[l] | phase_is[(INPUT_PHASE+g+1)%SLOT_CYCLES];
        end
      end
    end
  end

  // LANE SUMS
  localparam int LANE_WEIGHT_BITS = 8 + $clog2(LANES);
  localparam int LANE_WEIGHTED_BITS = WEIGHTED_BITS + $clog2(LANES);

  logic [LANE_WEIGHT_BITS-1:0] weight_lanes_next;
  logic [2:0][LANE_WEIGHTED_BITS-1:0] weighted_lanes_next;
  logic [LANE_WEIGHT_BITS-1:0] weight_lanes;
  logic [2:0][LANE_WEIGHTED_BITS-1:0] weighted_lanes;

  always_comb begin
    weight_lanes_next = '0;
    weighted_lanes_next = '0;
    for (int l = 0; l < LANES; l++) begin
      if (weight_used[l]) begin
        weight_lanes_next = weight_lanes_next + LANE_WEIGHT_BITS'(weight[l]);
      end
      if (weighted_used[l]) begin
        for (int c = 0; c < 3; c++) begin
          weighted_lanes_next[c] = weighted_lanes_next[c]
                                 + LANE_WEIGHTED_BITS'($signed(weighted[l][c]));
        end
      end
    end
  end

  if (LANES > 1) begin : g_lane_sum
    always_ff @(posedge clk) begin
      weight_lanes <= weight_lanes_next;
      weighted_lanes <= weighted_lanes_next;
    end
  end else begin : g_single_lane
    assign weight_lanes = weight_lanes_next;
    assign weighted_lanes = weighted_lanes_next;
  end

  // WEIGHT SUM
  // In phase FIRST_PHASE a weight sum starts and the weighted sums of the slot before
  // are complete.
  logic slot_turn;
  logic [10:0] weight_total;
  logic [10:0] weight_sum;

  assign slot_turn = phase_is[FIRST_PHASE];
  assign weight_total = (slot_turn ? 11'(WEIGHT_ONE) : weight_sum) + 11'(weight_lanes);

  always_ff @(posedge clk) begin
    weight_sum <= weight_total;
  end

  // MANTISSA AND SEED
  // Taken every cycle, valid in the cycle after the slot's last weights.
  logic [1:0] leading_next;  // leading one of the weight sum, less 7
  logic [9:0] mantissa_next;  // m without its leading one
  logic [1:0] leading;
  logic [33:0] seed_base;
  logic [23:0] seed_square;
  logic [4:0] seed_remainder;

  always_comb begin
    casez (weight_total[10:7])
      4'b1???: leading_next = 2'd3;
      4'b01??: leading_next = 2'd2;
      4'b001?: leading_next = 2'd1;
      default: leading_next = 2'd0;
    endcase
    mantissa_next = 10'(weight_total << (2'd3 - leading_next));
  end

  always_ff @(posedge clk) begin
    leading <= leading_next;
    seed_base <= BASE[mantissa_next[9:5]];
    seed_square <= SQUARE[mantissa_next[9:5]];
    seed_remainder <= mantissa_next[4:0];
  end

  // WEIGHTED SUMS
  logic sum_first;
  logic [2:0][SUM_BITS-1:0] sum_total;
  logic [2:0][SUM_BITS-1:0] sum;

  assign sum_first = phase_is[(FIRST_PHASE+1)%SLOT_CYCLES];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (sum_first) begin
        sum_total[c] = SUM_BITS'($signed(center[c*CHANNEL_BITS+:CHANNEL_BITS])) << 7;
      end else begin
        sum_total[c] = sum[c];
      end
      sum_total[c] = sum_total[c] + SUM_BITS'($signed(weighted_lanes[c]));
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_total;
  end

  // SLOT HOLD
  logic [28:0] remainder_product;
  logic [33:0] newton_product;
  logic [CHANNEL_LANES-1:0][15:0] reciprocal;  // one copy per channel multiplier
  logic [1:0] leading_hold;
  logic [2:0][SUM_BITS-1:0] sum_hold;

  assign remainder_product = seed_remainder * seed_square;
  assign newton_product = seed_base - {5'd0, remainder_product};

  always_ff @(posedge clk) begin
    if (slot_turn) begin
      leading_hold <= leading;
      sum_hold <= sum_total;
    end
  end

  // keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    if (slot_turn) begin
      for (int l = 0; l < CHANNEL_LANES; l++) begin
        reciprocal[l] <= 16'(newton_product >> 18);
      end
    end
  end

  // CHANNEL SELECT
  logic [CHANNEL_LANES-1:0][SUM_BITS-1:0] selected;
  logic [CHANNEL_LANES-1:0][15:0] reciprocal_selected;
  logic [1:0] leading_selected;

  if (SELECT_CYCLES == 1) begin : g_select
    logic [CHANNEL_LANES-1:0][SUM_BITS-1:0] selected_next;

    always_comb begin
      for (int l = 0; l < CHANNEL_LANES; l++) begin
        selected_next[l] = '0;
        for (int b = 0; b < CHANNEL_GROUPS; b++) begin
          if (b * CHANNEL_LANES + l < 3 && phase_is[(HOLD_CYCLE+CHANNEL_DELAY+b)%SLOT_CYCLES]) begin
            selected_next[l] = sum_hold[b*CHANNEL_LANES+l];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      selected <= selected_next;
      leading_selected <= leading_hold;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      reciprocal_selected <= reciprocal;
    end
  end else begin : g_direct_select
    assign selected = sum_hold;
    assign reciprocal_selected = reciprocal;
    assign leading_selected = leading_hold;
  end

  // CHANNEL PRODUCTS
  // The 23 x 16 product is taken as four partial products of the sum's upper 11 and lower
  // 12 bits with the reciprocal's bytes, added in the next cycle.
  logic [CHANNEL_LANES-1:0][19:0] product_high_high;  // signed
  logic [CHANNEL_LANES-1:0][19:0] product_high_low;   // signed
  logic [CHANNEL_LANES-1:0][19:0] product_low_high;
  logic [CHANNEL_LANES-1:0][19:0] product_low_low;
  logic [CHANNEL_LANES-1:0] negative;
  logic [1:0] leading_product;

  always_ff @(posedge clk) begin
    leading_product <= leading_selected;
    for (int l = 0; l < CHANNEL_LANES; l++) begin
      product_high_high[l] <= $signed(selected[l][SUM_BITS-1:12])
                              * $signed({1'b0, reciprocal_selected[l][15:8]});
      product_high_low[l] <= $signed(selected[l][SUM_BITS-1:12])
                             * $signed({1'b0, reciprocal_selected[l][7:0]});
      product_low_high[l] <= selected[l][11:0] * reciprocal_selected[l][15:8];
      product_low_low[l] <= selected[l][11:0] * reciprocal_selected[l][7:0];
      negative[l] <= selected[l][SUM_BITS-1];
    end
  end

  // QUOTIENT
  // q = (A y1 + 2^(15 + L) - [A < 0]) >> (16 + L) rounds half away from zero, since
  // for a negative A it equals -((|A| y1 + 2^(15 + L)) >> (16 + L)).
  logic [39:0] rounding;
  logic [CHANNEL_LANES-1:0][39:0] quotient_sum;
  logic [CHANNEL_LANES-1:0][16:0] quotient_wide;
  logic [CHANNEL_LANES-1:0][CHANNEL_BITS-1:0] quotient;

  assign rounding = 40'd4194304 << leading_product;

  always_comb begin
    for (int l = 0; l < CHANNEL_LANES; l++) begin
      quotient_sum[l] = {product_high_high[l], 20'd0}
                      + {{8{product_high_low[l][19]}}, product_high_low[l], 12'd0}
                      + {12'd0, product_low_high[l], 8'd0}
                      + {20'd0, product_low_low[l]}
                      + rounding - {39'd0, negative[l]};
      quotient_wide[l] = 17'($signed(quotient_sum[l]) >>> (6'd23 + {4'd0, leading_product}));
      if (!quotient_wide[l][16] && |quotient_wide[l][15:11]) begin
        quotient[l] = 12'h7FF;
      end else if (quotient_wide[l][16] && !(&quotient_wide[l][15:11])) begin
        quotient[l] = 12'h800;
      end else begin
        quotient[l] = quotient_wide[l][11:0];
      end
    end
  end

  // RESULT
  // A channel group whose quotient falls in RESULT_CYCLE goes straight to result, the
  // others are held until then.
  for (genvar c = 0; c < 3; c++) begin : g_channel
    localparam int LANE = c % CHANNEL_LANES;
    localparam int QUOTIENT_CYCLE = FIRST_QUOTIENT + c / CHANNEL_LANES;

    if (QUOTIENT_CYCLE == RESULT_CYCLE) begin : g_direct
      assign result[c*CHANNEL_BITS+:CHANNEL_BITS] = quotient[LANE];
    end else begin : g_hold
      logic [CHANNEL_BITS-1:0] held;

      always_ff @(posedge clk) begin
        if (phase_is[QUOTIENT_CYCLE%SLOT_CYCLES]) begin
          held <= quotient[LANE];
        end
      end

      assign result[c*CHANNEL_BITS+:CHANNEL_BITS] = held;
    end
  end

endmodule
