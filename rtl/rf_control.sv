// Slot sequencing, output room, drain and apply of the restoration filter core.
module rf_control #(
  parameter int NEIGHBORS_PER_CYCLE = 3,
  localparam int CYCLES = 12 / NEIGHBORS_PER_CYCLE,
  localparam int PHASE_BITS = $clog2(CYCLES)
) (
  input  logic clk,
  input  logic reset_sync_n,
  input  logic test_mode,
  output logic core_reset_n,

  output logic [3:0][PHASE_BITS-1:0] stage_phase,
  output logic [3:0][PHASE_BITS-1:0] line_phase,
  output logic run_gate_enable,
  input  logic [3:0] stage_enable,
  output logic [3:0] arith_gate_enable,

  output logic decision,
  output logic run,
  output logic slot_next_ok,
  input  logic position_ready,
  input  logic idle_for_apply,
  input  logic accept,
  input  logic strip_error,
  output logic flush_needed,

  input  logic [2:0] fifo_count,
  input  logic out_real,
  output logic fifo_write,

  input  logic apply_request,
  output logic apply_take,
  input  logic error_clear,

  output logic busy,
  output logic protocol_error
);

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(CYCLES - 1);
  localparam int COUNT_BITS = 12;
  localparam int RESET_HOLD = 32;

  // CORE RESET
  // The released reset is held for RESET_HOLD more cycles with every clock gate open and the
  // phase at its last value. The stage modules have no reset, and this flushes their tag delay
  // lines with the reset tags of the windows, which are not real.
  logic [$clog2(RESET_HOLD)-1:0] hold_count;
  logic hold_done;

  always_ff @(posedge clk) begin
    if (!reset_sync_n) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 1'b1;
      hold_done <= &hold_count;
    end
  end

  assign core_reset_n = reset_sync_n && (hold_done || test_mode);

  // run and the apply take enable registers that the APB side reads, so they take the end of
  // the hold from flops alone and not through the asynchronously asserted reset. In the first
  // cycle of a reset hold_done is still 1, and the reset terms of those registers win.
  logic core_ready;

  assign core_ready = hold_done || test_mode;

  // SLOT PHASE
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] phase_next;
  logic running;
  logic running_next;
  logic slot_ending;
  logic room_q;
  logic room_next;

  assign decision = phase == LAST_PHASE;
  assign slot_ending = running && decision;
  assign run = decision && core_ready && room_q && position_ready;

  always_comb begin
    if (!core_reset_n)
      phase_next = LAST_PHASE;
    else if (!decision)
      phase_next = phase + 1'b1;
    else if (run)
      phase_next = '0;
    else
      phase_next = LAST_PHASE;
  end

  assign running_next = core_reset_n && (decision ? run : running);

  always_ff @(posedge clk) begin
    phase <= phase_next;
    running <= running_next;
  end

  // Separate phase copies for each stage and each line buffer and window
  for (genvar s = 0; s < 4; s++) begin : g_phase
    (* keep *) always_ff @(posedge clk)
      stage_phase[s] <= phase_next;

    (* keep *) always_ff @(posedge clk)
      line_phase[s] <= phase_next;
  end

  // CLOCK GATES
  // Every gate is open while the core reset is held, so that every synchronous reset takes effect
  assign run_gate_enable = running || !core_reset_n;

  for (genvar s = 0; s < 4; s++) begin : g_arith_gate
    assign arith_gate_enable[s] = (running && stage_enable[s]) || !core_reset_n;
  end

  // OUTPUT ROOM
  // The pixel of a slot is written in the cycle after its last phase. A slot may start only if
  // the FIFO can hold it after every pixel already committed: the FIFO content, a write in this
  // cycle, a slot that ends in this cycle and a slot that ends in the next. Reads are ignored, so
  // the registered answer is safe one cycle later.
  logic write_pending;
  logic [2:0] committed_next;

  assign fifo_write = write_pending && out_real;
  assign committed_next = fifo_count + 3'(fifo_write) + 3'(slot_ending)
                        + 3'(running_next && phase_next == LAST_PHASE);
  assign room_next = committed_next <= 3'd3;
  assign slot_next_ok = phase_next == LAST_PHASE && room_next;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      write_pending <= 1'b0;
      room_q <= 1'b0;
    end else begin
      write_pending <= slot_ending;
      room_q <= room_next;
    end
  end

  // OUTSTANDING PIXELS
  // Counts accepted pixels that have not yet been written to the FIFO
  logic [COUNT_BITS-1:0] pipeline_count;
  logic [COUNT_BITS-1:0] still_inside;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      pipeline_count <= '0;
    else
      pipeline_count <= pipeline_count + COUNT_BITS'(accept) - COUNT_BITS'(fifo_write);
  end

  // A slot that ends now may carry the last pixel out, and its tag is seen only in the next
  // cycle. A flush row is then started one cycle later rather than run for nothing.
  assign still_inside = pipeline_count - COUNT_BITS'(fifo_write);
  assign flush_needed = slot_ending ? still_inside > COUNT_BITS'(1) : still_inside != '0;

  // busy crosses to pclk, so it must come straight from a flop
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      busy <= 1'b0;
    else
      busy <= pipeline_count != '0 || fifo_count != '0;
  end

  // APPLY
  assign apply_take = decision && core_ready && apply_request && idle_for_apply
                   && pipeline_count == '0 && fifo_count == '0;

  // PROTOCOL ERROR
  // Sticky until software clears it through STATUS or rst_n asserts
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      protocol_error <= 1'b0;
    else if (error_clear)
      protocol_error <= 1'b0;
    else if (strip_error)
      protocol_error <= 1'b1;
  end

endmodule
