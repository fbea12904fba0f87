// Edge-preserving pass 0, weighing the twelve neighbors within distance two.
module rf_epf_pass0
  import rf_pkg::*;
#(
  parameter  int NEIGHBORS_PER_CYCLE = 3,
  localparam int SLOT_CYCLES = 12 / NEIGHBORS_PER_CYCLE,
  localparam int PHASE_BITS = (SLOT_CYCLES > 1) ? $clog2(SLOT_CYCLES) : 1
) (
  input  logic                             clk_run,
  input  logic                             clk_arith,
  input  logic [PHASE_BITS-1:0]            phase,
  input  logic [6:0][6:0][PIXEL_BITS-1:0]  window,  // [dy + 3][dx + 3]
  input  stream_tag_t                      center_tag,
  output logic [1:0]                       sigma_bank,
  output logic [5:0]                       sigma_block,
  input  logic [SIGMA_BITS-1:0]            sigma,
  input  logic                             enable,
  input  logic [2:0]                       block_phase,
  input  logic [23:0]                      scale,
  input  logic [7:0]                       mult,
  input  logic [7:0]                       border,
  input  logic [7:0]                       skip,
  output logic [PIXEL_BITS-1:0]            out_pixel,
  output stream_tag_t                      out_tag
);

  localparam int RADIUS = 3;
  localparam int LANES = NEIGHBORS_PER_CYCLE;
  localparam int NEIGHBORS = 12;
  localparam int PATCH_PIXELS = 5;
  localparam int SAD_BITS = CHANNEL_BITS + 3;
  localparam int WEIGHTED_BITS = CHANNEL_BITS + 7;

  // SLOT TIMING
  // Cycles count from the first cycle of the window's slot. The lanes deliver their
  // first weights in WEIGHT_CYCLE. rf_normalize forms its last quotient in LAST_QUOTIENT,
  // and out_pixel takes it in the next cycle of phase SLOT_CYCLES - 1.
  localparam int WEIGHT_CYCLE = 6;
  localparam int CHANNEL_LANES = (SLOT_CYCLES + 1) / (SLOT_CYCLES - 1);  // 3 channels, S - 1 cycles
  localparam int CHANNEL_GROUPS = (3 + CHANNEL_LANES - 1) / CHANNEL_LANES;
  localparam int LAST_QUOTIENT = WEIGHT_CYCLE + ((LANES > 1) ? 1 : 0) + SLOT_CYCLES + 1
                               + ((CHANNEL_LANES < 3) ? 1 : 0) + CHANNEL_GROUPS;
  localparam int RESULT_CYCLE =
      LAST_QUOTIENT + (SLOT_CYCLES - 1 - LAST_QUOTIENT % SLOT_CYCLES) % SLOT_CYCLES;
  localparam int LATENCY_SLOTS = RESULT_CYCLE / SLOT_CYCLES + 1;
  localparam int CENTER_SLOT = (WEIGHT_CYCLE + ((LANES > 1) ? 2 : 1)) / SLOT_CYCLES;
  localparam int CENTER_DEPTH = (CENTER_SLOT > LATENCY_SLOTS - 1) ? CENTER_SLOT : LATENCY_SLOTS - 1;

  // NEIGHBOR ORDER AND PATCH
  localparam int NEIGHBOR_DX[NEIGHBORS] = '{0, -1, 1, 0, 0, -1, 1, -2, 2, -1, 1, 0};
  localparam int NEIGHBOR_DY[NEIGHBORS] = '{-1, 0, 0, 1, -2, -1, -1, 0, 0, 1, 1, 2};
  localparam int PATCH_DX[PATCH_PIXELS] = '{0, 0, -1, 1, 0};
  localparam int PATCH_DY[PATCH_PIXELS] = '{0, -1, 0, 0, 1};

  // BLOCK OF THE CENTER
  logic [2:0] grid_offset;
  logic [8:0] grid_column;
  logic on_block_edge;

  assign grid_offset = 3'd0 - block_phase;
  assign grid_column = {1'b0, center_tag.x} + {6'd0, grid_offset};
  assign sigma_bank = center_tag.bank;
  assign sigma_block = grid_column[8:3];
  assign on_block_edge = grid_column[2:0] == 3'd0 || grid_column[2:0] == 3'd7
                      || center_tag.row8 == 3'd0 || center_tag.row8 == 3'd7;

  // DISTANCE MULTIPLIER
  // These registers take values that are constant over a slot in every cycle of it.
  // sigma_slot holds the slot's sigma from its second cycle, the products from its third
  // and multiplier_slot from its fourth, one cycle after the lanes' SAD.
  logic [SIGMA_BITS-1:0] sigma_slot;  // feeds the two products only, 24 loads
  logic skip_slot;
  logic edge_slot;
  logic [15:0] mult_border;  // constant within a strip
  logic [15:0] multiplier_plain;
  logic [23:0] multiplier_edge_raw;
  logic edge_delayed;
  logic [17:0] multiplier_edge;
  logic [15:0] multiplier_slot;

  always_ff @(posedge clk_arith) begin
    sigma_slot <= sigma;
    skip_slot <= sigma > skip;
    edge_slot <= on_block_edge;
    mult_border <= mult * border;
  end

  always_ff @(posedge clk_arith) begin
    multiplier_plain <= mult * sigma_slot;
    multiplier_edge_raw <= mult_border * sigma_slot + 24'd32;
    edge_delayed <= edge_slot;
  end

  assign multiplier_edge = 18'(multiplier_edge_raw >> 6);

  always_ff @(posedge clk_arith) begin
    if (!edge_delayed) begin
      multiplier_slot <= multiplier_plain;
    end else if (|multiplier_edge[17:16]) begin
      multiplier_slot <= 16'hFFFF;
    end else begin
      multiplier_slot <= multiplier_edge[15:0];
    end
  end

  // PATCH SELECT
  // Lane l takes neighbor g * LANES + l in phase g. Its difference register in
  // rf_patch_sad keeps each window pixel down to a few loads.
  logic [PATCH_PIXELS-1:0][PIXEL_BITS-1:0] center_patch;
  logic [LANES-1:0][PATCH_PIXELS-1:0][PIXEL_BITS-1:0] neighbor_patch;

  always_comb begin
    for (int i = 0; i < PATCH_PIXELS; i++) begin
      center_patch[i] = window[RADIUS+PATCH_DY[i]][RADIUS+PATCH_DX[i]];
    end
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < PATCH_PIXELS; i++) begin
        neighbor_patch[l][i] = '0;
        for (int g = 0; g < SLOT_CYCLES; g++) begin
          if (g * LANES + l < NEIGHBORS) begin
            neighbor_patch[l][i] = neighbor_patch[l][i]
                | ({PIXEL_BITS{phase == PHASE_BITS'(g)}}
                   & window[RADIUS+NEIGHBOR_DY[g*LANES+l]+PATCH_DY[i]]
                           [RADIUS+NEIGHBOR_DX[g*LANES+l]+PATCH_DX[i]]);
          end
        end
      end
    end
  end

  // LANES
  logic [LANES-1:0][2:0][SAD_BITS-1:0] lane_sad;
  logic [LANES-1:0][PIXEL_BITS-1:0] lane_neighbor;
  logic [LANES-1:0][7:0] lane_weight;
  logic [LANES-1:0][2:0][WEIGHTED_BITS-1:0] lane_weighted;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rf_patch_sad #(
      .PATCH_PIXELS(PATCH_PIXELS)
    ) u_sad (
      .clk           (clk_arith),
      .neighbor_patch(neighbor_patch[l]),
      .center_patch  (center_patch),
      .sad           (lane_sad[l]),
      .neighbor      (lane_neighbor[l])
    );

    rf_epf_weight #(
      .SAD_BITS(SAD_BITS)
    ) u_weight (
      .clk                (clk_arith),
      .sad                (lane_sad[l]),
      .neighbor           (lane_neighbor[l]),
      .scale              (scale),
      .distance_multiplier(multiplier_slot),
      .weight             (lane_weight[l]),
      .weighted           (lane_weighted[l])
    );
  end

  // NORMALIZATION
  logic [CENTER_DEPTH:0][PIXEL_BITS-1:0] center_line;  // the center of j slots ago
  logic [PIXEL_BITS-1:0] filtered;

  rf_normalize #(
    .SLOT_CYCLES  (SLOT_CYCLES),
    .LANES        (LANES),
    .NEIGHBORS    (NEIGHBORS),
    .CHANNEL_LANES(CHANNEL_LANES),
    .WEIGHT_CYCLE (WEIGHT_CYCLE),
    .RESULT_CYCLE (RESULT_CYCLE)
  ) u_normalize (
    .clk     (clk_arith),
    .phase   (phase),
    .weight  (lane_weight),
    .weighted(lane_weighted),
    .center  (center_line[CENTER_SLOT]),
    .result  (filtered)
  );

  // SKIP
  logic slot_end;
  logic [LATENCY_SLOTS-1:1] skip_delay;
  logic [LATENCY_SLOTS-1:0] skip_line;

  assign slot_end = phase == PHASE_BITS'(SLOT_CYCLES - 1);
  assign skip_line = {skip_delay, skip_slot};

  always_ff @(posedge clk_arith) begin
    if (slot_end) begin
      skip_delay <= skip_line[LATENCY_SLOTS-2:0];
    end
  end

  // CENTER AND TAG DELAY
  logic [CENTER_DEPTH:1][PIXEL_BITS-1:0] center_delay;
  stream_tag_t [LATENCY_SLOTS-1:1] tag_delay;
  stream_tag_t [LATENCY_SLOTS-1:0] tag_line;

  assign center_line = {center_delay, window[RADIUS][RADIUS]};
  assign tag_line = {tag_delay, center_tag};

  always_ff @(posedge clk_run) begin
    if (slot_end) begin
      center_delay <= center_line[CENTER_DEPTH-1:0];
      tag_delay <= tag_line[LATENCY_SLOTS-2:0];
      out_tag <= tag_line[LATENCY_SLOTS-1];
      if (enable && !skip_line[LATENCY_SLOTS-1]) begin
        out_pixel <= filtered;
      end else begin
        out_pixel <= center_line[LATENCY_SLOTS-1];
      end
    end
  end

endmodule
