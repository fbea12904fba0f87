// Line buffer of one stage, holding its last LINES input rows in SRAM words addressed by column.
module rf_line_buffer #(
  parameter int NEIGHBORS_PER_CYCLE = 3,
  parameter int LINES = 2,
  parameter int SRAMS = 1,
  localparam int CYCLES = 12 / NEIGHBORS_PER_CYCLE,
  localparam int PHASE_BITS = $clog2(CYCLES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [rf_pkg::PIXEL_BITS-1:0] in_pixel,
  input  logic [rf_pkg::COLUMN_BITS-1:0] in_x,
  output logic [LINES-1:0][rf_pkg::PIXEL_BITS-1:0] column
);

  localparam int BITS = rf_pkg::PIXEL_BITS;
  localparam int HALF = BITS / 2;
  localparam int LINES_PER_SRAM = LINES / SRAMS;

  // With two cycles a slot the capture register is still being loaded when the write would need
  // it, so the word of each slot is written in phase 1 of the next running slot instead.
  localparam bit DEFERRED_WRITE = (CYCLES == 2);
  localparam int WRITE_PHASE = DEFERRED_WRITE ? 1 : 2;

  // SRAM CONTROL
  logic access_q;
  logic write_q;
  logic [LINES-1:0][1:0] capture_strobe;
  logic [1:0] pixel_strobe;
  logic capture_next;

  assign capture_next = rst_n && phase == '0;

  always_ff @(posedge clk) begin
    access_q <= !rst_n || phase == PHASE_BITS'(CYCLES - 1) || phase == PHASE_BITS'(WRITE_PHASE - 1);
    write_q <= rst_n && phase == PHASE_BITS'(WRITE_PHASE - 1);
  end

  // CAPTURE AND WRITE WORD
  logic [SRAMS-1:0][rf_pkg::SRAM_BITS-1:0] read_word;
  wire [SRAMS-1:0][rf_pkg::SRAM_BITS-1:0] write_word;
  logic [LINES-1:0][BITS-1:0] read_line;
  logic [LINES-1:0][BITS-1:0] capture_q;
  logic [1:0][HALF-1:0] write_pixel_q;

  for (genvar i = 0; i < LINES; i++) begin : g_line
    assign read_line[i] = read_word[i / LINES_PER_SRAM][(i % LINES_PER_SRAM) * BITS +: BITS];

    for (genvar h = 0; h < 2; h++) begin : g_half
      (* keep *) always_ff @(posedge clk)
        capture_strobe[i][h] <= capture_next;

      always_ff @(posedge clk)
        if (capture_strobe[i][h])
          capture_q[i][h*HALF +: HALF] <= read_line[i][h*HALF +: HALF];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_pixel
    (* keep *) always_ff @(posedge clk)
      pixel_strobe[h] <= capture_next;

    always_ff @(posedge clk)
      if (pixel_strobe[h])
        write_pixel_q[h] <= in_pixel[h*HALF +: HALF];
  end

  // The oldest row drops out, every other row moves one line down and the incoming row enters line 0
  for (genvar s = 0; s < SRAMS; s++) begin : g_word
    for (genvar k = 0; k < 3; k++) begin : g_slot
      localparam int LINE = s * LINES_PER_SRAM + k;
      if (k >= LINES_PER_SRAM) begin : g_unused
        assign write_word[s][k * BITS +: BITS] = '0;
      end else if (LINE == 0) begin : g_incoming
        assign write_word[s][k * BITS +: BITS] = write_pixel_q;
      end else begin : g_shifted
        assign write_word[s][k * BITS +: BITS] = capture_q[LINE - 1];
      end
    end
    assign write_word[s][rf_pkg::SRAM_BITS-1:3 * BITS] = '0;
  end

  assign column = DEFERRED_WRITE ? read_line : capture_q;

  // ADDRESS
  logic [rf_pkg::COLUMN_BITS-1:0] address;

  if (DEFERRED_WRITE) begin : g_deferred
    logic [rf_pkg::COLUMN_BITS-1:0] write_x_q;

    always_ff @(posedge clk)
      if (pixel_strobe[0])
        write_x_q <= in_x;

    assign address = write_q ? write_x_q : in_x;
  end else begin : g_direct
    assign address = in_x;
  end

  // SRAMS
  rf_sram_256x128 u_sram0 (
    .clk   (clk),
    .ce    (access_q),
    .we    (write_q),
    .addr  (address),
    .wdata (write_word[0]),
    .rdata (read_word[0])
  );

  if (SRAMS == 2) begin : g_pair
    rf_sram_256x128 u_sram1 (
      .clk   (clk),
      .ce    (access_q),
      .we    (write_q),
      .addr  (address),
      .wdata (write_word[1]),
      .rdata (read_word[1])
    );
  end

endmodule
