// Gaborish smoothing, with the channels of a slot sharing two multipliers where time allows.
module rf_gaborish
  import rf_pkg::*;
#(
  parameter  int NEIGHBORS_PER_CYCLE = 3,
  localparam int SLOT_CYCLES = 12 / NEIGHBORS_PER_CYCLE,
  localparam int PHASE_BITS = (SLOT_CYCLES > 1) ? $clog2(SLOT_CYCLES) : 1
) (
  input  logic                            clk_run,
  input  logic                            clk_arith,
  input  logic [PHASE_BITS-1:0]           phase,
  input  logic [2:0][2:0][PIXEL_BITS-1:0] window,         // [dy + 1][dx + 1]
  input  stream_tag_t                     center_tag,
  input  logic                            enable,
  input  logic [2:0][9:0]                 edge_weight,    // X, Y, B
  input  logic [2:0][9:0]                 corner_weight,
  output logic [PIXEL_BITS-1:0]           out_pixel,
  output stream_tag_t                     out_tag
);

  localparam int OFFSET_BITS = CHANNEL_BITS + 3;
  localparam int TOTAL_BITS = CHANNEL_BITS + 15;

  // CHANNEL SCHEDULE
  // One lane runs one channel a cycle where the slot allows it, otherwise three lanes run
  // the channels side by side. A channel's result is held from its rounding stage, three
  // cycles after its select, and the output register takes all three in one cycle of
  // phase SLOT_CYCLES - 1, so the schedule starts in the first phase that reaches such a
  // cycle before the first result is replaced.
  function automatic int result_cycle(input int lanes, input int first_phase);
    int first_done;
    int last_done;
    first_done = first_phase + 3;
    last_done = first_done + 3 / lanes - 1;
    for (int cycle = last_done + 1; cycle <= first_done + SLOT_CYCLES; cycle++) begin
      if (cycle % SLOT_CYCLES == SLOT_CYCLES - 1) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  function automatic int earliest_phase(input int lanes);
    for (int first_phase = 0; first_phase <= SLOT_CYCLES - 3 / lanes; first_phase++) begin
      if (result_cycle(lanes, first_phase) >= 0) begin
        return first_phase;
      end
    end
    return -1;
  endfunction

  localparam int LANES = (earliest_phase(1) >= 0) ? 1 : 3;
  localparam int BUSY_PHASES = 3 / LANES;
  localparam int FIRST_PHASE = earliest_phase(LANES);
  localparam int RESULT_CYCLE = result_cycle(LANES, FIRST_PHASE);
  localparam int LATENCY_SLOTS = RESULT_CYCLE / SLOT_CYCLES + 1;
  localparam int LINE_DEPTH = (LATENCY_SLOTS > 1) ? LATENCY_SLOTS - 1 : 1;

  // CHANNEL SELECT
  logic [LANES-1:0][2:0][2:0][CHANNEL_BITS-1:0] lane_window;
  logic [LANES-1:0][9:0] lane_edge_weight;
  logic [LANES-1:0][9:0] lane_corner_weight;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_window[l] = '0;
      lane_edge_weight[l] = '0;
      lane_corner_weight[l] = '0;
      for (int b = 0; b < BUSY_PHASES; b++) begin
        if (phase == PHASE_BITS'(FIRST_PHASE + b)) begin
          for (int y = 0; y < 3; y++) begin
            for (int x = 0; x < 3; x++) begin
              lane_window[l][y][x] = window[y][x][(b*LANES+l)*CHANNEL_BITS+:CHANNEL_BITS];
            end
          end
          lane_edge_weight[l] = edge_weight[b*LANES+l];
          lane_corner_weight[l] = corner_weight[b*LANES+l];
        end
      end
    end
  end

  // NEIGHBOR SUMS
  // The kernel is applied as 1024 p + we (E - 4 p) + wc (C - 4 p), which needs no
  // signed center weight and one multiplier fewer.
  logic [LANES-1:0][OFFSET_BITS-1:0] edge_offset_next;
  logic [LANES-1:0][OFFSET_BITS-1:0] corner_offset_next;
  logic [LANES-1:0][OFFSET_BITS-1:0] edge_offset;
  logic [LANES-1:0][OFFSET_BITS-1:0] corner_offset;
  logic [LANES-1:0][CHANNEL_BITS-1:0] center;
  logic [LANES-1:0][9:0] edge_factor;
  logic [LANES-1:0][9:0] corner_factor;

  function automatic logic [OFFSET_BITS-1:0] extend(input logic [CHANNEL_BITS-1:0] value);
    return {{(OFFSET_BITS - CHANNEL_BITS) {value[CHANNEL_BITS-1]}}, value};
  endfunction

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      edge_offset_next[l] = extend(lane_window[l][0][1]) + extend(lane_window[l][1][0])
                          + extend(lane_window[l][1][2]) + extend(lane_window[l][2][1])
                          - (extend(lane_window[l][1][1]) << 2);
      corner_offset_next[l] = extend(lane_window[l][0][0]) + extend(lane_window[l][0][2])
                            + extend(lane_window[l][2][0]) + extend(lane_window[l][2][2])
                            - (extend(lane_window[l][1][1]) << 2);
    end
  end

  always_ff @(posedge clk_arith) begin
    edge_offset <= edge_offset_next;
    corner_offset <= corner_offset_next;
    for (int l = 0; l < LANES; l++) begin
      center[l] <= lane_window[l][1][1];
    end
    edge_factor <= lane_edge_weight;
    corner_factor <= lane_corner_weight;
  end

  // PRODUCTS
  logic [LANES-1:0][TOTAL_BITS-2:0] edge_product;
  logic [LANES-1:0][TOTAL_BITS-2:0] corner_product;
  logic [LANES-1:0][CHANNEL_BITS-1:0] center_product;

  always_ff @(posedge clk_arith) begin
    for (int l = 0; l < LANES; l++) begin
      edge_product[l] <= $signed({1'b0, edge_factor[l]}) * $signed(edge_offset[l]);
      corner_product[l] <= $signed({1'b0, corner_factor[l]}) * $signed(corner_offset[l]);
    end
    center_product <= center;
  end

  // SUM
  logic [LANES-1:0][TOTAL_BITS-1:0] total;

  always_ff @(posedge clk_arith) begin
    for (int l = 0; l < LANES; l++) begin
      total[l] <= {{5{center_product[l][CHANNEL_BITS-1]}}, center_product[l], 10'd0}
                + {edge_product[l][TOTAL_BITS-2], edge_product[l]}
                + {corner_product[l][TOTAL_BITS-2], corner_product[l]};
    end
  end

  // ROUNDING
  // Half away from zero is floor((v + 512) / 1024) for v >= 0 and
  // floor((v + 511) / 1024) below.
  logic [LANES-1:0][TOTAL_BITS-1:0] biased;
  logic [LANES-1:0][CHANNEL_BITS-1:0] rounded;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      biased[l] = total[l] + (total[l][TOTAL_BITS-1] ? TOTAL_BITS'(511) : TOTAL_BITS'(512));
      if (!biased[l][TOTAL_BITS-1] && |biased[l][TOTAL_BITS-2:CHANNEL_BITS+9]) begin
        rounded[l] = 12'h7FF;
      end else if (biased[l][TOTAL_BITS-1] && !(&biased[l][TOTAL_BITS-2:CHANNEL_BITS+9])) begin
        rounded[l] = 12'h800;
      end else begin
        rounded[l] = biased[l][CHANNEL_BITS+9:10];
      end
    end
  end

  // CHANNEL HOLD
  logic [2:0][CHANNEL_BITS-1:0] channel_hold;

  always_ff @(posedge clk_arith) begin
    for (int c = 0; c < 3; c++) begin
      if (phase == PHASE_BITS'((FIRST_PHASE + c / LANES + 3) % SLOT_CYCLES)) begin
        channel_hold[c] <= rounded[c%LANES];
      end
    end
  end

  // CENTER AND TAG DELAY
  logic slot_end;
  logic [LINE_DEPTH:1][PIXEL_BITS-1:0] center_delay;
  logic [LINE_DEPTH:0][PIXEL_BITS-1:0] center_line;  // the center of j slots ago
  stream_tag_t [LINE_DEPTH:1] tag_delay;
  stream_tag_t [LINE_DEPTH:0] tag_line;

  assign slot_end = phase == PHASE_BITS'(SLOT_CYCLES - 1);
  assign center_line = {center_delay, window[1][1]};
  assign tag_line = {tag_delay, center_tag};

  always_ff @(posedge clk_run) begin
    if (slot_end) begin
      center_delay <= center_line[LINE_DEPTH-1:0];
      tag_delay <= tag_line[LINE_DEPTH-1:0];
      out_tag <= tag_line[LATENCY_SLOTS-1];
      if (enable) begin
        out_pixel <= channel_hold;
      end else begin
        out_pixel <= center_line[LATENCY_SLOTS-1];
      end
    end
  end

endmodule
