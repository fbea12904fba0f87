// Column-slice window of one stage, mirrored at the strip edges, with the tag of its center.
module rf_window #(
  parameter int NEIGHBORS_PER_CYCLE = 3,
  parameter int RADIUS = 1,
  parameter int REACH = 2 * RADIUS,   // window positions with |dx| + |dy| above REACH read 0
  localparam int CYCLES = 12 / NEIGHBORS_PER_CYCLE,
  localparam int PHASE_BITS = $clog2(CYCLES),
  localparam int SIZE = 2 * RADIUS + 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [rf_pkg::PIXEL_BITS-1:0] in_pixel,
  input  rf_pkg::stream_tag_t in_tag,
  input  logic [2*RADIUS-1:0][rf_pkg::PIXEL_BITS-1:0] column,
  output wire [SIZE-1:0][SIZE-1:0][rf_pkg::PIXEL_BITS-1:0] window,
  output rf_pkg::stream_tag_t center_tag
);

  localparam int HALF = rf_pkg::PIXEL_BITS / 2;
  localparam int HISTORY = 2 * RADIUS - 1;

  // Offsets dy and dx run from -RADIUS to RADIUS around the center. A mirror choice c of an
  // offset d is 0 for d itself, or the c-th boundary counted outward from the center.
  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int mirror_source(input int offset, input int choice);
    if (choice == 0)
      return offset;
    if (offset > 0)
      return 2 * choice - 1 - offset;
    return 1 - 2 * choice - offset;
  endfunction

  function automatic bit output_used(input int dy, input int dx);
    return magnitude(dy) + magnitude(dx) <= REACH;
  endfunction

  function automatic bit source_used(input int dy, input int offset);
    bit used;
    used = 1'b0;
    for (int dx = -RADIUS; dx <= RADIUS; dx++)
      for (int choice = 0; choice <= RADIUS; choice++)
        if (output_used(dy, dx) && choice <= magnitude(dx) && mirror_source(dx, choice) == offset)
          used = 1'b1;
    return used;
  endfunction

  // A slice row is stored while any window offset it still moves through reads it.
  function automatic bit stored(input int dy, input int offset);
    bit used;
    used = 1'b0;
    for (int older = -RADIUS; older <= RADIUS; older++)
      if (older <= offset && source_used(dy, older))
        used = 1'b1;
    return used;
  endfunction

  // flags[m + RADIUS - 1] is set when offset m begins a row (columns) or a strip section (rows)
  function automatic logic [RADIUS:0] mirror_choice(input int offset, input logic [2*RADIUS-1:0] flags);
    logic [RADIUS:0] choice;
    logic found;
    int boundary;
    choice = '0;
    found = 1'b0;
    for (int c = 1; c <= RADIUS; c++) begin
      boundary = (offset > 0) ? c : 1 - c;
      if (c <= magnitude(offset) && !found && flags[boundary + RADIUS - 1]) begin
        choice[c] = 1'b1;
        found = 1'b1;
      end
    end
    choice[0] = !found;
    return choice;
  endfunction

  // STROBES
  // Strobes and mirror selects are held in separate copies for each small group of registers
  // or half pixel, so that none drives more than 18 loads.
  logic row_next;
  logic shift_next;

  assign row_next = !rst_n || phase == PHASE_BITS'(CYCLES - 1);
  assign shift_next = rst_n && phase == PHASE_BITS'(CYCLES - 2);

  // ROW HISTORY
  // Row tags are taken in phase 0 of the slot that brings column 0 of a row. The history then
  // still holds the rows above the incoming one, with [0] the nearest. Elements of the history
  // and tag arrays are read and written whole, because Icarus returns X for a member select on
  // an element of a packed array of structures.
  function automatic rf_pkg::row_info_t reset_row();
    rf_pkg::row_info_t row;
    row = '0;
    row.boundary = 1'b1;
    row.flush = 1'b1;
    return row;
  endfunction

  rf_pkg::row_info_t [HISTORY-1:0] history;
  rf_pkg::row_info_t nearest_row;
  rf_pkg::row_info_t nearest_with_last;
  rf_pkg::row_info_t incoming_row;
  rf_pkg::row_info_t center_row;
  logic [HISTORY-1:0] history_boundary;
  logic [HISTORY:0] row_strobe;
  logic [2*RADIUS-1:0] row_flags;

  assign nearest_row = history[0];

  always_comb begin
    incoming_row.boundary = in_tag.first | (in_tag.flush & !nearest_row.flush);
    incoming_row.first = in_tag.first;
    incoming_row.flush = in_tag.flush;
    incoming_row.row8 = in_tag.row8;
    incoming_row.bank = in_tag.bank;
    incoming_row.has_last = in_tag.last;
    incoming_row.last_column = in_tag.x;
  end

  // The nearest row also takes the column of a last pixel that arrives after its column 0
  always_comb begin
    nearest_with_last = nearest_row;
    nearest_with_last.has_last = 1'b1;
    nearest_with_last.last_column = in_tag.x;
  end

  for (genvar i = 0; i < HISTORY; i++) begin : g_history_boundary
    rf_pkg::row_info_t entry;

    assign entry = history[i];
    assign history_boundary[i] = entry.boundary;
  end

  for (genvar m = -RADIUS + 1; m <= RADIUS; m++) begin : g_row_flag
    if (m == RADIUS) begin : g_incoming
      assign row_flags[m + RADIUS - 1] = incoming_row.boundary;
    end else begin : g_stored
      assign row_flags[m + RADIUS - 1] = history_boundary[RADIUS - m - 1];
    end
  end

  for (genvar i = 0; i <= HISTORY; i++) begin : g_row_strobe
    (* keep *) always_ff @(posedge clk)
      row_strobe[i] <= row_next;
  end

  for (genvar i = 0; i < HISTORY; i++) begin : g_history
    if (i == 0) begin : g_nearest
      always_ff @(posedge clk) begin
        if (!rst_n)
          history[i] <= reset_row();
        else if (row_strobe[i] && in_tag.col0)
          history[i] <= incoming_row;
        else if (row_strobe[i] && in_tag.last)
          history[i] <= nearest_with_last;
      end
    end else begin : g_older
      always_ff @(posedge clk) begin
        if (!rst_n)
          history[i] <= reset_row();
        else if (row_strobe[i] && in_tag.col0)
          history[i] <= history[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      center_row <= reset_row();
    else if (row_strobe[HISTORY] && in_tag.col0)
      center_row <= history[RADIUS - 1];
  end

  // NEW SLICE
  // Each row of the incoming column is mirrored for the slice's own center row as it enters.
  logic [rf_pkg::PIXEL_BITS-1:0] slice_source [SIZE];
  wire [SIZE-1:0][rf_pkg::PIXEL_BITS-1:0] slice_new;

  assign slice_source[SIZE-1] = in_pixel;
  for (genvar j = 0; j < SIZE - 1; j++) begin : g_source
    assign slice_source[j] = column[2 * RADIUS - 1 - j];
  end

  for (genvar j = 0; j < SIZE; j++) begin : g_vertical
    localparam int DY = j - RADIUS;
    if (!stored(DY, RADIUS)) begin : g_unused
      assign slice_new[j] = '0;
    end else if (DY == 0) begin : g_center
      assign slice_new[j] = slice_source[j];
    end else begin : g_mirror
      logic strobe;
      logic [1:0][RADIUS:0] select;

      (* keep *) always_ff @(posedge clk)
        strobe <= row_next;

      for (genvar h = 0; h < 2; h++) begin : g_half
        (* keep *) always_ff @(posedge clk) begin
          if (!rst_n)
            select[h] <= (RADIUS + 1)'(1);
          else if (strobe && in_tag.col0)
            select[h] <= mirror_choice(DY, row_flags);
        end

        wire [RADIUS+1:0][HALF-1:0] merged;

        assign merged[0] = '0;
        for (genvar c = 0; c <= RADIUS; c++) begin : g_choice
          if (c <= magnitude(DY)) begin : g_used
            assign merged[c + 1] = merged[c]
                                 | ({HALF{select[h][c]}} & slice_source[mirror_source(DY, c) + RADIUS][h*HALF +: HALF]);
          end else begin : g_unused
            assign merged[c + 1] = merged[c];
          end
        end

        assign slice_new[j][h*HALF +: HALF] = merged[RADIUS + 1];
      end
    end
  end

  // SLICE TAGS
  // The tag of a slice describes its center row at its own column. Real and last come from the
  // row summary, because the position itself entered RADIUS rows earlier.
  rf_pkg::stream_tag_t tag_new;
  rf_pkg::stream_tag_t [SIZE-1:0] tag_q;
  logic [SIZE-1:0] tag_strobe;

  always_comb begin
    tag_new.x = in_tag.x;
    tag_new.col0 = in_tag.col0;
    tag_new.real_pixel = !center_row.flush
                      && !(center_row.has_last && in_tag.x > center_row.last_column);
    tag_new.last = center_row.has_last && in_tag.x == center_row.last_column;
    tag_new.first = center_row.first;
    tag_new.flush = center_row.flush;
    tag_new.row8 = center_row.row8;
    tag_new.bank = center_row.bank;
  end

  function automatic rf_pkg::stream_tag_t reset_tag();
    rf_pkg::stream_tag_t tag;
    tag = '0;
    tag.col0 = 1'b1;
    tag.flush = 1'b1;
    return tag;
  endfunction

  logic [SIZE-1:0] slice_col0;

  for (genvar p = 0; p < SIZE; p++) begin : g_tag
    rf_pkg::stream_tag_t entry;

    (* keep *) always_ff @(posedge clk)
      tag_strobe[p] <= shift_next;

    if (p == SIZE - 1) begin : g_newest
      always_ff @(posedge clk) begin
        if (!rst_n)
          tag_q[p] <= reset_tag();
        else if (tag_strobe[p])
          tag_q[p] <= tag_new;
      end
    end else begin : g_older
      always_ff @(posedge clk) begin
        if (!rst_n)
          tag_q[p] <= reset_tag();
        else if (tag_strobe[p])
          tag_q[p] <= tag_q[p + 1];
      end
    end

    assign entry = tag_q[p];
    assign slice_col0[p] = entry.col0;
  end

  assign center_tag = tag_q[RADIUS];

  // Column flags of the window after the coming shift
  logic [2*RADIUS-1:0] column_flags;

  for (genvar m = -RADIUS + 1; m <= RADIUS; m++) begin : g_column_flag
    if (m == RADIUS) begin : g_incoming
      assign column_flags[m + RADIUS - 1] = in_tag.col0;
    end else begin : g_stored
      assign column_flags[m + RADIUS - 1] = slice_col0[m + RADIUS + 1];
    end
  end

  // SLICE REGISTERS
  wire [SIZE-1:0][SIZE-1:0][rf_pkg::PIXEL_BITS-1:0] slice;

  for (genvar p = 0; p < SIZE; p++) begin : g_slice
    for (genvar j = 0; j < SIZE; j++) begin : g_row
      if (stored(j - RADIUS, p - RADIUS)) begin : g_stored
        logic [1:0] strobe;
        logic [1:0][HALF-1:0] pixel_q;

        for (genvar h = 0; h < 2; h++) begin : g_half
          (* keep *) always_ff @(posedge clk)
            strobe[h] <= shift_next;

          if (p == SIZE - 1) begin : g_newest
            always_ff @(posedge clk)
              if (strobe[h])
                pixel_q[h] <= slice_new[j][h*HALF +: HALF];
          end else begin : g_older
            always_ff @(posedge clk)
              if (strobe[h])
                pixel_q[h] <= slice[p + 1][j][h*HALF +: HALF];
          end
        end

        assign slice[p][j] = pixel_q;
      end else begin : g_empty
        assign slice[p][j] = '0;
      end
    end
  end

  // HORIZONTAL MIRROR
  for (genvar r = 0; r < SIZE; r++) begin : g_window_row
    for (genvar q = 0; q < SIZE; q++) begin : g_window_column
      localparam int DY = r - RADIUS;
      localparam int DX = q - RADIUS;
      if (!output_used(DY, DX)) begin : g_unused
        assign window[r][q] = '0;
      end else if (DX == 0) begin : g_center
        assign window[r][q] = slice[RADIUS][r];
      end else begin : g_mirror
        logic strobe;
        logic [1:0][RADIUS:0] select;

        (* keep *) always_ff @(posedge clk)
          strobe <= shift_next;

        for (genvar h = 0; h < 2; h++) begin : g_half
          (* keep *) always_ff @(posedge clk) begin
            if (!rst_n)
              select[h] <= (RADIUS + 1)'(1);
            else if (strobe)
              select[h] <= mirror_choice(DX, column_flags);
          end

          wire [RADIUS+1:0][HALF-1:0] merged;

          assign merged[0] = '0;
          for (genvar c = 0; c <= RADIUS; c++) begin : g_choice
            if (c <= magnitude(DX)) begin : g_used
              assign merged[c + 1] = merged[c]
                                   | ({HALF{select[h][c]}} & slice[mirror_source(DX, c) + RADIUS][r][h*HALF +: HALF]);
            end else begin : g_unused
              assign merged[c + 1] = merged[c];
            end
          end

          assign window[r][q][h*HALF +: HALF] = merged[RADIUS + 1];
        end
      end
    end
  end

endmodule
