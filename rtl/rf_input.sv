// West-edge input register, strip sequencing and the stream word of the first stage.
module rf_input (
  input  logic clk,
  input  logic rst_n,

  input  logic pix_in_valid,
  output logic pix_in_ready,
  input  logic [rf_pkg::PIXEL_BITS-1:0] pix_in_data,
  input  logic [rf_pkg::SIGMA_BITS-1:0] pix_in_sigma,
  input  logic pix_in_last,

  input  logic [8:0] width,
  input  logic [2:0] block_phase,

  input  logic decision,
  input  logic run,
  input  logic slot_next_ok,
  input  logic flush_needed,
  input  logic apply_request,
  input  logic apply_take,
  input  logic shadow_valid,
  input  logic fifo_write,
  input  logic [1:0] fifo_write_bank,
  output logic position_ready,
  output logic idle_for_apply,
  output logic accept,
  output logic strip_error,

  output logic sigma_write,
  output logic [1:0] sigma_bank,
  output logic [5:0] sigma_block,
  output logic [rf_pkg::SIGMA_BITS-1:0] sigma_value,

  output logic [rf_pkg::PIXEL_BITS-1:0] stream_pixel,
  output rf_pkg::stream_tag_t stream_tag
);

  localparam logic [1:0] MODE_IDLE = 2'd0;    // between strips, at column 0
  localparam logic [1:0] MODE_STRIP = 2'd1;   // inside a strip, positions come from the input register
  localparam logic [1:0] MODE_PAD = 2'd2;     // padding after a last pixel off column W-1
  localparam logic [1:0] MODE_FLUSH = 2'd3;   // flush row

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  // INPUT REGISTER
  logic in_full;
  logic [rf_pkg::PIXEL_BITS-1:0] in_data;
  logic [rf_pkg::SIGMA_BITS-1:0] in_sigma;
  logic in_last;
  logic ready_q;
  logic strip_open;
  logic take_pixel;
  logic consume;

  // The reset is asserted asynchronously, so no pixel is taken in the cycle in which rst_n falls
  assign pix_in_ready = ready_q && rst_n;
  assign accept = pix_in_valid && pix_in_ready;
  assign consume = run && take_pixel;

  // The input register and the slot request use the ungated handshake, because the input
  // register has no reset and a load enable through the asynchronously asserted reset could
  // tear it. At a reset the pixel it loads is dropped with in_full.
  logic capture;

  assign capture = pix_in_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_full <= 1'b0;
    else
      in_full <= (in_full && !consume) || accept;
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      in_data <= pix_in_data;
      in_sigma <= pix_in_sigma;
      in_last <= pix_in_last;
    end
  end

  // POSITION COUNTERS
  logic [1:0] mode;
  logic [1:0] mode_next;
  logic [rf_pkg::COLUMN_BITS-1:0] x;
  logic [rf_pkg::COLUMN_BITS-1:0] x_next;
  logic [rf_pkg::COLUMN_BITS-1:0] last_column;
  logic row_start;
  logic at_last_column;
  logic starting;
  logic flushing;
  logic row_first;
  logic [2:0] row8;
  logic [1:0] bank;
  logic tall;

  assign last_column = rf_pkg::COLUMN_BITS'(width - 9'd1);
  assign row_start = x == '0;
  assign at_last_column = x == last_column;
  assign starting = mode == MODE_IDLE && take_pixel;
  assign flushing = mode == MODE_FLUSH || (mode == MODE_IDLE && !take_pixel);
  assign x_next = at_last_column ? '0 : x + 1'b1;

  always_comb begin
    if (take_pixel)
      mode_next = in_last ? (at_last_column ? MODE_IDLE : MODE_PAD) : MODE_STRIP;
    else if (mode == MODE_IDLE)
      mode_next = MODE_FLUSH;
    else
      mode_next = at_last_column ? MODE_IDLE : mode;
  end

  // Row tags of the candidate position. The bank advances at every new block row and is never
  // restarted, and tall marks a strip that has reached its row 7.
  logic candidate_first;
  logic [2:0] candidate_row8;
  logic [1:0] candidate_bank;
  logic candidate_tall;

  always_comb begin
    candidate_first = row_first;
    candidate_row8 = row8;
    candidate_bank = bank;
    candidate_tall = tall;
    if (row_start && starting) begin
      candidate_first = 1'b1;
      candidate_row8 = '0;
      candidate_bank = next_bank(bank);
      candidate_tall = 1'b0;
    end else if (row_start && mode == MODE_STRIP) begin
      candidate_first = 1'b0;
      candidate_row8 = row8 + 3'd1;
      candidate_bank = (row8 == 3'd7) ? next_bank(bank) : bank;
      candidate_tall = tall || row8 == 3'd6;
    end else if (row_start) begin
      candidate_first = 1'b0;
      candidate_row8 = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      x <= '0;
      row_first <= 1'b0;
      row8 <= '0;
      bank <= '0;
      tall <= 1'b0;
    end else if (run) begin
      mode <= mode_next;
      x <= x_next;
      if (row_start) begin
        row_first <= candidate_first;
        row8 <= candidate_row8;
        bank <= candidate_bank;
        tall <= candidate_tall;
      end
    end
  end

  assign strip_error = consume && in_last && (!at_last_column || !candidate_tall);

  // BANK USE
  // Real pixels inside the pipeline for each sigma bank, counted until they are written to the
  // FIFO. A new strip takes the next bank, so it waits, with flush rows, while a pixel of that
  // bank is still inside. At N = 3 only a strip shorter than 8 rows makes the next one wait.
  // At N = 6 pass 2 lags more slots, and a strip whose last block row is one row high also
  // makes the next strip wait (one flush row at W = 16).
  localparam int COUNT_BITS = 12;

  logic [2:0][COUNT_BITS-1:0] bank_count;
  logic [2:0][COUNT_BITS-1:0] bank_count_next;
  logic [2:0] bank_used;
  logic start_blocked;

  always_comb begin
    for (int b = 0; b < 3; b++)
      bank_count_next[b] = bank_count[b] + COUNT_BITS'(consume && candidate_bank == 2'(b))
                         - COUNT_BITS'(fifo_write && fifo_write_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= '0;
      bank_used <= '0;
    end else begin
      bank_count <= bank_count_next;
      for (int b = 0; b < 3; b++)
        bank_used[b] <= bank_count_next[b] != '0;
    end
  end

  assign start_blocked = bank_used[next_bank(bank)];
  assign take_pixel = in_full && (mode == MODE_STRIP || (mode == MODE_IDLE && !start_blocked));

  // SLOT REQUEST
  // Between strips a waiting pixel starts the next strip. Otherwise a flush row runs while
  // accepted pixels are inside, unless a pixel is being taken in this very cycle.
  assign position_ready = take_pixel || mode == MODE_PAD || mode == MODE_FLUSH
                       || (mode == MODE_IDLE && !take_pixel && flush_needed && !capture);
  assign idle_for_apply = mode == MODE_IDLE && !in_full && !ready_q;

  // SIGMA SAMPLING
  // A block that begins in padding has no pixel to sample, so it takes an inverse sigma of 0,
  // as its padding pixels are 0.
  logic [8:0] grid_column;

  assign grid_column = 9'(x) + 9'(3'(4'd8 - 4'(block_phase)));
  assign sigma_write = run && (take_pixel || mode == MODE_PAD) && candidate_row8 == '0
                    && (row_start || grid_column[2:0] == '0);
  assign sigma_bank = candidate_bank;
  assign sigma_block = grid_column[8:3];
  assign sigma_value = take_pixel ? in_sigma : '0;

  // STREAM WORD
  // Loaded in every decision cycle, and used by the first stage only when the slot runs
  always_ff @(posedge clk) begin
    if (decision) begin
      stream_pixel <= take_pixel ? in_data : '0;
      stream_tag.x <= x;
      stream_tag.real_pixel <= take_pixel;
      stream_tag.last <= take_pixel && in_last;
      stream_tag.col0 <= row_start;
      stream_tag.first <= candidate_first;
      stream_tag.flush <= flushing;
      stream_tag.row8 <= candidate_row8;
      stream_tag.bank <= candidate_bank;
    end
  end

  // READY
  // Ready is raised only when the register will be empty after the coming cycle, because it is
  // empty now or because its pixel enters a slot that is sure to start then. It stays low in
  // padding and flush rows, before the first apply, and between strips while an apply waits.
  logic full_after;
  logic last_after;
  logic open_after;
  logic [1:0] mode_after;
  logic [rf_pkg::COLUMN_BITS-1:0] x_after;
  logic [1:0] bank_after;
  logic blocked_after;
  logic allowed;
  logic ready_next;

  assign full_after = (in_full && !consume) || accept;
  assign last_after = accept ? pix_in_last : in_last;
  assign open_after = accept ? !pix_in_last : strip_open;
  assign mode_after = run ? mode_next : mode;
  assign x_after = run ? x_next : x;
  assign bank_after = (run && row_start) ? candidate_bank : bank;

  // Seen from the registered flags, a bank freed in this cycle still counts as used. Ready then
  // rises one cycle late, which keeps the counters off the path from pix_in_valid.
  assign blocked_after = !open_after
                      && (bank_used[next_bank(bank_after)]
                          || (consume && candidate_bank == next_bank(bank_after)));

  assign allowed = (mode_after == MODE_IDLE || mode_after == MODE_STRIP)
                && (shadow_valid || apply_take)
                && !(apply_request && !apply_take && !open_after);

  // Once a strip's last pixel is taken, ready stays low while the next strip's bank is in use,
  // so that the next strip's first pixel is not accepted only to wait behind the flush rows. A waiting last pixel off
  // column W-1 is followed by padding, so no pixel may follow it yet.
  assign ready_next = allowed && !blocked_after
                   && (!full_after || (slot_next_ok && !(last_after && x_after != last_column)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      strip_open <= 1'b0;
    end else begin
      ready_q <= ready_next;
      strip_open <= open_after;
    end
  end

endmodule
