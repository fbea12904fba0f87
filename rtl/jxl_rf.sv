// JPEG XL restoration filter of one decode pipe, with Gaborish and three edge-preserving passes.
module jxl_rf #(
  parameter int NEIGHBORS_PER_CYCLE = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pix_in_valid,
  output logic pix_in_ready,
  input  logic [35:0] pix_in_data,
  input  logic [7:0] pix_in_sigma,
  input  logic pix_in_last,
  output logic pix_out_valid,
  input  logic pix_out_ready,
  output logic [35:0] pix_out_data,
  output logic pix_out_last,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int N = NEIGHBORS_PER_CYCLE;
  localparam int PHASE_BITS = $clog2(12 / N);
  localparam int BITS = rf_pkg::PIXEL_BITS;

  // Scan chains are stitched in the layout, where their outputs are gated by test_mode
  assign scan_out = '0;

  // RESETS
  logic core_reset_sync_n;
  logic core_reset_n;
  logic apb_reset_n;

  rf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_sync_n)
  );

  rf_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .rst_async_n (apb_presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_reset_n)
  );

  // REGISTERS AND CONFIGURATION CROSSING
  rf_pkg::config_t apb_config;
  rf_pkg::config_t shadow;
  logic apply;
  logic apply_pending;
  logic apply_request;
  logic apply_take;
  logic shadow_valid;
  logic busy;
  logic protocol_error;
  logic error_clear;
  logic error_clear_pending;
  logic error_clear_core;

  rf_apb_regs u_apb_regs (
    .pclk                (apb_pclk),
    .rst_n               (apb_reset_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .config_value        (apb_config),
    .apply               (apply),
    .apply_pending       (apply_pending),
    .error_clear         (error_clear),
    .error_clear_pending (error_clear_pending),
    .busy_core           (busy),
    .shadow_valid_core   (shadow_valid),
    .protocol_error_core (protocol_error)
  );

  rf_cfg_cdc u_cfg_cdc (
    .pclk                (apb_pclk),
    .apb_rst_n           (apb_reset_n),
    .apply               (apply),
    .config_value        (apb_config),
    .apply_pending       (apply_pending),
    .error_clear         (error_clear),
    .error_clear_pending (error_clear_pending),
    .clk                 (clk),
    .core_rst_n          (core_reset_n),
    .apply_request       (apply_request),
    .apply_take          (apply_take),
    .shadow              (shadow),
    .shadow_valid        (shadow_valid),
    .error_clear_core    (error_clear_core)
  );

  // CONTROL
  logic [3:0][PHASE_BITS-1:0] stage_phase;
  logic [3:0][PHASE_BITS-1:0] line_phase;
  logic run_gate_enable;
  logic [3:0] arith_gate_enable;
  logic decision;
  logic run;
  logic slot_next_ok;
  logic position_ready;
  logic idle_for_apply;
  logic accept;
  logic strip_error;
  logic flush_needed;
  logic [2:0] fifo_count;
  logic fifo_write;
  rf_pkg::stream_tag_t pass2_tag;
  logic [BITS-1:0] pass2_pixel;

  rf_control #(.NEIGHBORS_PER_CYCLE(N)) u_control (
    .clk               (clk),
    .reset_sync_n      (core_reset_sync_n),
    .test_mode         (test_mode),
    .core_reset_n      (core_reset_n),
    .stage_phase       (stage_phase),
    .line_phase        (line_phase),
    .run_gate_enable   (run_gate_enable),
    .stage_enable      (shadow.enable),
    .arith_gate_enable (arith_gate_enable),
    .decision          (decision),
    .run               (run),
    .slot_next_ok      (slot_next_ok),
    .position_ready    (position_ready),
    .idle_for_apply    (idle_for_apply),
    .accept            (accept),
    .strip_error       (strip_error),
    .flush_needed      (flush_needed),
    .fifo_count        (fifo_count),
    .out_real          (pass2_tag.real_pixel),
    .fifo_write        (fifo_write),
    .apply_request     (apply_request),
    .apply_take        (apply_take),
    .error_clear       (error_clear_core),
    .busy              (busy),
    .protocol_error    (protocol_error)
  );

  // CLOCK GATES
  logic [3:0] run_clk;
  logic [3:0] arith_clk;

  rf_clock_gate u_gaborish_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (run_clk[0])
  );

  rf_clock_gate u_gaborish_arith_gate (
    .clk         (clk),
    .enable      (arith_gate_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (arith_clk[0])
  );

  rf_clock_gate u_pass0_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (run_clk[1])
  );

  rf_clock_gate u_pass0_arith_gate (
    .clk         (clk),
    .enable      (arith_gate_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (arith_clk[1])
  );

  rf_clock_gate u_pass1_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (run_clk[2])
  );

  rf_clock_gate u_pass1_arith_gate (
    .clk         (clk),
    .enable      (arith_gate_enable[2]),
    .test_enable (test_mode),
    .gated_clk   (arith_clk[2])
  );

  rf_clock_gate u_pass2_run_gate (
    .clk         (clk),
    .enable      (run_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (run_clk[3])
  );

  rf_clock_gate u_pass2_arith_gate (
    .clk         (clk),
    .enable      (arith_gate_enable[3]),
    .test_enable (test_mode),
    .gated_clk   (arith_clk[3])
  );

  // INPUT
  logic [BITS-1:0] input_pixel;
  rf_pkg::stream_tag_t input_tag;
  logic sigma_write;
  logic [1:0] sigma_write_bank;
  logic [5:0] sigma_write_block;
  logic [7:0] sigma_write_value;

  rf_input u_input (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sigma   (pix_in_sigma),
    .pix_in_last    (pix_in_last),
    .width          (shadow.width),
    .block_phase    (shadow.block_phase),
    .decision       (decision),
    .run            (run),
    .slot_next_ok   (slot_next_ok),
    .flush_needed   (flush_needed),
    .apply_request  (apply_request),
    .apply_take     (apply_take),
    .shadow_valid   (shadow_valid),
    .fifo_write     (fifo_write),
    .fifo_write_bank (pass2_tag.bank),
    .position_ready (position_ready),
    .idle_for_apply (idle_for_apply),
    .accept         (accept),
    .strip_error    (strip_error),
    .sigma_write    (sigma_write),
    .sigma_bank     (sigma_write_bank),
    .sigma_block    (sigma_write_block),
    .sigma_value    (sigma_write_value),
    .stream_pixel   (input_pixel),
    .stream_tag     (input_tag)
  );

  // SIGMA STORE
  logic [2:0][1:0] sigma_read_bank;
  logic [2:0][5:0] sigma_read_block;
  logic [2:0][7:0] sigma_read_value;

  rf_sigma_store u_sigma_store (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .write_enable (sigma_write),
    .write_bank   (sigma_write_bank),
    .write_block  (sigma_write_block),
    .write_value  (sigma_write_value),
    .read_bank    (sigma_read_bank),
    .read_block   (sigma_read_block),
    .read_value   (sigma_read_value)
  );

  // GABORISH
  logic [1:0][BITS-1:0] gaborish_column;
  logic [2:0][2:0][BITS-1:0] gaborish_window;
  rf_pkg::stream_tag_t gaborish_center;
  logic [BITS-1:0] gaborish_pixel;
  rf_pkg::stream_tag_t gaborish_tag;

  rf_line_buffer #(.NEIGHBORS_PER_CYCLE(N), .LINES(2), .SRAMS(1)) u_gaborish_lines (
    .clk      (run_clk[0]),
    .rst_n    (core_reset_n),
    .phase    (line_phase[0]),
    .in_pixel (input_pixel),
    .in_x     (input_tag.x),
    .column   (gaborish_column)
  );

  rf_window #(.NEIGHBORS_PER_CYCLE(N), .RADIUS(1), .REACH(2)) u_gaborish_window (
    .clk        (run_clk[0]),
    .rst_n      (core_reset_n),
    .phase      (line_phase[0]),
    .in_pixel   (input_pixel),
    .in_tag     (input_tag),
    .column     (gaborish_column),
    .window     (gaborish_window),
    .center_tag (gaborish_center)
  );

  rf_gaborish #(.NEIGHBORS_PER_CYCLE(N)) u_gaborish (
    .clk_run       (run_clk[0]),
    .clk_arith     (arith_clk[0]),
    .phase         (stage_phase[0]),
    .window        (gaborish_window),
    .center_tag    (gaborish_center),
    .enable        (shadow.enable[0]),
    .edge_weight   (shadow.gab_edge),
    .corner_weight (shadow.gab_corner),
    .out_pixel     (gaborish_pixel),
    .out_tag       (gaborish_tag)
  );

  // PASS 0
  logic [5:0][BITS-1:0] pass0_column;
  logic [6:0][6:0][BITS-1:0] pass0_window;
  rf_pkg::stream_tag_t pass0_center;
  logic [BITS-1:0] pass0_pixel;
  rf_pkg::stream_tag_t pass0_tag;

  rf_line_buffer #(.NEIGHBORS_PER_CYCLE(N), .LINES(6), .SRAMS(2)) u_pass0_lines (
    .clk      (run_clk[1]),
    .rst_n    (core_reset_n),
    .phase    (line_phase[1]),
    .in_pixel (gaborish_pixel),
    .in_x     (gaborish_tag.x),
    .column   (pass0_column)
  );

  rf_window #(.NEIGHBORS_PER_CYCLE(N), .RADIUS(3), .REACH(3)) u_pass0_window (
    .clk        (run_clk[1]),
    .rst_n      (core_reset_n),
    .phase      (line_phase[1]),
    .in_pixel   (gaborish_pixel),
    .in_tag     (gaborish_tag),
    .column     (pass0_column),
    .window     (pass0_window),
    .center_tag (pass0_center)
  );

  rf_epf_pass0 #(.NEIGHBORS_PER_CYCLE(N)) u_pass0 (
    .clk_run     (run_clk[1]),
    .clk_arith   (arith_clk[1]),
    .phase       (stage_phase[1]),
    .window      (pass0_window),
    .center_tag  (pass0_center),
    .sigma_bank  (sigma_read_bank[0]),
    .sigma_block (sigma_read_block[0]),
    .sigma       (sigma_read_value[0]),
    .enable      (shadow.enable[1]),
    .block_phase (shadow.block_phase),
    .scale       (shadow.epf_scale[0]),
    .mult        (shadow.epf_mult[0]),
    .border      (shadow.border),
    .skip        (shadow.skip),
    .out_pixel   (pass0_pixel),
    .out_tag     (pass0_tag)
  );

  // PASS 1
  logic [3:0][BITS-1:0] pass1_column;
  logic [4:0][4:0][BITS-1:0] pass1_window;
  rf_pkg::stream_tag_t pass1_center;
  logic [BITS-1:0] pass1_pixel;
  rf_pkg::stream_tag_t pass1_tag;

  rf_line_buffer #(.NEIGHBORS_PER_CYCLE(N), .LINES(4), .SRAMS(2)) u_pass1_lines (
    .clk      (run_clk[2]),
    .rst_n    (core_reset_n),
    .phase    (line_phase[2]),
    .in_pixel (pass0_pixel),
    .in_x     (pass0_tag.x),
    .column   (pass1_column)
  );

  rf_window #(.NEIGHBORS_PER_CYCLE(N), .RADIUS(2), .REACH(2)) u_pass1_window (
    .clk        (run_clk[2]),
    .rst_n      (core_reset_n),
    .phase      (line_phase[2]),
    .in_pixel   (pass0_pixel),
    .in_tag     (pass0_tag),
    .column     (pass1_column),
    .window     (pass1_window),
    .center_tag (pass1_center)
  );

  rf_epf_pass1 #(.NEIGHBORS_PER_CYCLE(N)) u_pass1 (
    .clk_run     (run_clk[2]),
    .clk_arith   (arith_clk[2]),
    .phase       (stage_phase[2]),
    .window      (pass1_window),
    .center_tag  (pass1_center),
    .sigma_bank  (sigma_read_bank[1]),
    .sigma_block (sigma_read_block[1]),
    .sigma       (sigma_read_value[1]),
    .enable      (shadow.enable[2]),
    .block_phase (shadow.block_phase),
    .scale       (shadow.epf_scale[1]),
    .mult        (shadow.epf_mult[1]),
    .border      (shadow.border),
    .skip        (shadow.skip),
    .out_pixel   (pass1_pixel),
    .out_tag     (pass1_tag)
  );

  // PASS 2
  logic [1:0][BITS-1:0] pass2_column;
  logic [2:0][2:0][BITS-1:0] pass2_window;
  rf_pkg::stream_tag_t pass2_center;

  rf_line_buffer #(.NEIGHBORS_PER_CYCLE(N), .LINES(2), .SRAMS(1)) u_pass2_lines (
    .clk      (run_clk[3]),
    .rst_n    (core_reset_n),
    .phase    (line_phase[3]),
    .in_pixel (pass1_pixel),
    .in_x     (pass1_tag.x),
    .column   (pass2_column)
  );

  rf_window #(.NEIGHBORS_PER_CYCLE(N), .RADIUS(1), .REACH(1)) u_pass2_window (
    .clk        (run_clk[3]),
    .rst_n      (core_reset_n),
    .phase      (line_phase[3]),
    .in_pixel   (pass1_pixel),
    .in_tag     (pass1_tag),
    .column     (pass2_column),
    .window     (pass2_window),
    .center_tag (pass2_center)
  );

  rf_epf_pass2 #(.NEIGHBORS_PER_CYCLE(N)) u_pass2 (
    .clk_run     (run_clk[3]),
    .clk_arith   (arith_clk[3]),
    .phase       (stage_phase[3]),
    .window      (pass2_window),
    .center_tag  (pass2_center),
    .sigma_bank  (sigma_read_bank[2]),
    .sigma_block (sigma_read_block[2]),
    .sigma       (sigma_read_value[2]),
    .enable      (shadow.enable[3]),
    .block_phase (shadow.block_phase),
    .scale       (shadow.epf_scale[2]),
    .mult        (shadow.epf_mult[2]),
    .border      (shadow.border),
    .skip        (shadow.skip),
    .out_pixel   (pass2_pixel),
    .out_tag     (pass2_tag)
  );

  // OUTPUT
  rf_output u_output (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .write         (fifo_write),
    .write_pixel   (pass2_pixel),
    .write_last    (pass2_tag.last),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_last  (pix_out_last),
    .count         (fifo_count)
  );

endmodule
