// Self-checking testbench of jxl_rf against the fixed-point model's vectors.
`timescale 1ns/1ps

module jxl_rf_tb;

  // LIMITS
  localparam int MAX_STRIPS = 16;
  localparam int MAX_PIXELS = 16384;
  localparam int STRIP_WORDS = 16;
  localparam int CONFIG_REGISTERS = 11;
  localparam int SLOT_CYCLES = 4;
  localparam int ERROR_LIMIT = 4;
  localparam int IDLE_LIMIT = 20000;
  localparam int POLL_LIMIT = 800;
  localparam int APB_WAIT_LIMIT = 16;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_STRIP = 12'h008;
  localparam logic [11:0] ADDRESS_ENABLE = 12'h00C;
  localparam logic [11:0] ADDRESS_GAB_X = 12'h010;
  localparam logic [11:0] ADDRESS_EPF_MULT = 12'h030;
  localparam logic [11:0] ADDRESS_EPF_SKIP = 12'h038;

  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_REGISTERS] = '{
    12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034, 12'h038
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_REGISTERS] = '{
    32'h0000_0100, 32'h0000_000F, 32'h003F_0076, 32'h003F_0076, 32'h003F_0076,
    32'h0002_0420, 32'h0002_0420, 32'h0002_0420, 32'h0020_1810, 32'h0000_0060, 32'h0000_00FF
  };

  localparam logic [31:0] CONFIG_MASK [CONFIG_REGISTERS] = '{
    32'h0007_01FF, 32'h0000_000F, 32'h03FF_03FF, 32'h03FF_03FF, 32'h03FF_03FF,
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_00FF, 32'h0000_00FF
  };

  // Unmapped addresses inside and beyond the register block
  localparam logic [11:0] UNMAPPED_ADDRESS [4] = '{12'h01C, 12'h02C, 12'h03C, 12'hFFC};

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_APPLY_PENDING = 1;
  localparam int STATUS_SHADOW_VALID = 2;
  localparam int STATUS_PROTOCOL_ERROR = 3;

  // INPUT PACING
  typedef enum int {
    PACE_HELD,
    PACE_FOUR,
    PACE_RANDOM
  } pace_t;

  // STATUS READS AROUND AN APB RESET
  typedef enum int {
    READ_WAITING,
    READ_AT_RELEASE,
    READ_AT_READY
  } reset_read_t;

  // PORTS
  logic clk;
  logic rst_n;
  logic pix_in_valid;
  logic pix_in_ready;
  logic [35:0] pix_in_data;
  logic [7:0] pix_in_sigma;
  logic pix_in_last;
  logic pix_out_valid;
  logic pix_out_ready;
  logic [35:0] pix_out_data;
  logic pix_out_last;
  logic apb_pclk;
  logic apb_presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  jxl_rf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(pix_in_data),
    .pix_in_sigma(pix_in_sigma),
    .pix_in_last(pix_in_last),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(pix_out_ready),
    .pix_out_data(pix_out_data),
    .pix_out_last(pix_out_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  // Bit 32 of a configuration word and bits 47:45 of a pixel word mark entries that no file line filled
  logic [32:0] config_words [1 + MAX_STRIPS * STRIP_WORDS + 1];
  logic [47:0] in_words [MAX_PIXELS + 1];
  logic [47:0] out_words [MAX_PIXELS + 1];

  string test_name;
  string case_name;
  string pace_name;
  int strip_total;
  int pixel_total;
  int strip_first [MAX_STRIPS + 1];
  int strip_count [MAX_STRIPS];
  int strip_flags [MAX_STRIPS];
  int strip_width [MAX_STRIPS];
  logic [31:0] strip_config [MAX_STRIPS][CONFIG_REGISTERS];

  // RUN STATE
  real period_ns;
  pace_t pace;
  bit figure_latency;
  bit output_ready_random;
  bit checking;
  bit ready_low_expected;
  bit abort_input;
  bit apb_busy;
  realtime apb_idle_time;
  bit protocol_error_expected;
  int error_count;
  int cycle;
  int cycle_limit;
  int in_next;
  int out_next;
  int resume_index;
  int in_cycle [MAX_PIXELS];
  int last_in_cycle;
  int last_progress_cycle;
  int next_offer_cycle;
  int first_out_cycle;
  int last_out_cycle;
  int out_pixels;
  int min_slack;
  int latency_first;  // first pixel that counts toward the latency figure

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    int period_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The APB clock starts at an offset that no multiple of the core period meets
  initial begin
    apb_pclk = 1'b0;
    #3.217;
    forever begin
      apb_pclk = 1'b1;
      #5.0;
      apb_pclk = 1'b0;
      #5.0;
    end
  end

  // FAILURES
  task automatic fail(input string message);
    error_count++;
    $error("%s", message);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic abandon(input string message);
    error_count++;
    $error("%s", message);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int strip_of(input int index);
    int strip;

    strip = 0;
    while (strip + 1 < strip_total && index >= strip_first[strip + 1]) begin
      strip++;
    end
    return strip;
  endfunction

  function automatic bit strip_is_faulty(input int strip);
    return (strip_count[strip] % strip_width[strip]) != 0 || strip_count[strip] < 8 * strip_width[strip];
  endfunction

  // VECTOR LOADING
  task automatic load_vectors();
    string path;
    int word;
    logic [31:0] in_force [CONFIG_REGISTERS];

    foreach (config_words[i]) begin
      config_words[i] = {1'b1, 32'h0};
    end
    foreach (in_words[i]) begin
      in_words[i] = '1;
    end
    foreach (out_words[i]) begin
      out_words[i] = '1;
    end

    path = {"tests/cases/", case_name};
    $readmemh({path, ".cfg"}, config_words);
    $readmemh({path, ".in"}, in_words);
    $readmemh({path, ".out"}, out_words);

    if (config_words[0][32] || config_words[0][31:0] == 0 || config_words[0][31:0] > MAX_STRIPS) begin
      abandon($sformatf("%s.cfg: strip count missing or out of range", path));
    end
    strip_total = int'(config_words[0][31:0]);
    if (!config_words[1 + strip_total * STRIP_WORDS][32]) begin
      abandon($sformatf("%s.cfg: more words than %0d strips need", path, strip_total));
    end

    pixel_total = 0;
    in_force = CONFIG_RESET;
    for (int strip = 0; strip < strip_total; strip++) begin
      word = 1 + strip * STRIP_WORDS;
      for (int i = 0; i < STRIP_WORDS; i++) begin
        if (config_words[word + i][32]) begin
          abandon($sformatf("%s.cfg: strip %0d is incomplete", path, strip));
        end
      end
      strip_first[strip] = pixel_total;
      strip_count[strip] = int'(config_words[word][31:0]);
      strip_flags[strip] = int'(config_words[word + 1][31:0]);
      for (int i = 0; i < CONFIG_REGISTERS; i++) begin
        strip_config[strip][i] = config_words[word + 2 + i][31:0];
      end
      if (config_words[word + 13] != 0 || config_words[word + 14] != 0 || config_words[word + 15] != 0) begin
        abandon($sformatf("%s.cfg: strip %0d does not end with three zero words", path, strip));
      end

      // A strip without an apply runs with the configuration in force
      if (strip_flags[strip][0]) begin
        in_force = strip_config[strip];
      end else if (strip == 0) begin
        abandon($sformatf("%s.cfg: the first strip has no apply, so the block would never be ready", path));
      end else if (strip_config[strip] != in_force) begin
        abandon($sformatf("%s.cfg: strip %0d has no apply but differs from the configuration in force", path, strip));
      end
      strip_width[strip] = int'(in_force[0][8:0]);
      if (strip_width[strip] < 16 || strip_width[strip] > 256) begin
        abandon($sformatf("%s.cfg: strip %0d has width %0d", path, strip, strip_width[strip]));
      end
      if (strip_count[strip] < 1 || pixel_total + strip_count[strip] > MAX_PIXELS) begin
        abandon($sformatf("%s.cfg: strip %0d has %0d pixels", path, strip, strip_count[strip]));
      end
      pixel_total += strip_count[strip];
    end
    strip_first[strip_total] = pixel_total;

    for (int i = 0; i < pixel_total; i++) begin
      if (in_words[i][47:45] != 0) begin
        abandon($sformatf("%s.in: word %0d missing, %0d expected", path, i, pixel_total));
      end
      if (out_words[i][47:37] != 0) begin
        abandon($sformatf("%s.out: word %0d missing, %0d expected", path, i, pixel_total));
      end
    end
    if (in_words[pixel_total][47:45] == 0 || out_words[pixel_total][47:37] == 0) begin
      abandon($sformatf("%s: more pixel words than the %0d that the strips hold", path, pixel_total));
    end

    cycle_limit = 64 * pixel_total + 40000 * strip_total + 100000;
  endtask

  // MONITOR
  // Every driver changes its inputs on falling edges only. Verilator lets a process woken by the rising edge change an
  // input before the design has sampled it at that edge.
  always @(posedge clk) begin
    if (!checking) begin
      cycle <= 0;
      in_next <= 0;
      out_next <= 0;
      last_in_cycle <= 0;
      last_progress_cycle <= 0;
      first_out_cycle = 0;
      last_out_cycle = 0;
      out_pixels = 0;
      min_slack = 1 << 30;
    end else begin
      cycle <= cycle + 1;

      if (!rst_n) begin
        if (pix_in_ready) begin
          fail("pix_in_ready high while rst_n is low");
        end
        if (pix_out_valid) begin
          fail("pix_out_valid high while rst_n is low");
        end
        in_next <= resume_index;
        out_next <= resume_index;
      end else begin
        if (ready_low_expected && pix_in_ready) begin
          fail($sformatf("pix_in_ready high at cycle %0d before any apply was written since reset", cycle));
        end

        if (pix_in_valid && pix_in_ready) begin
          in_cycle[in_next] <= cycle;
          last_in_cycle <= cycle;
          last_progress_cycle <= cycle;
          in_next <= in_next + 1;
        end

        if (pix_out_valid && out_next >= in_next) begin
          fail($sformatf("pix_out_valid high at cycle %0d with no accepted pixel left to output (%0d in, %0d out)",
                         cycle, in_next, out_next));
        end else if (pix_out_valid && pix_out_ready) begin
          check_output();
          last_progress_cycle <= cycle;
          out_next <= out_next + 1;
        end
      end

      if (cycle - last_progress_cycle > IDLE_LIMIT) begin
        abandon($sformatf("watchdog: no pixel handshake for %0d cycles (%0d of %0d in, %0d out)",
                          IDLE_LIMIT, in_next, pixel_total, out_next));
      end
      if (cycle > cycle_limit) begin
        abandon($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
      end
    end
  end

  task automatic check_output();
    int strip;
    int pixel;
    int slack;
    logic [36:0] expected;

    strip = strip_of(out_next);
    pixel = out_next - strip_first[strip];
    expected = out_words[out_next][36:0];
    if (pix_out_last !== expected[36]) begin
      fail($sformatf("strip %0d pixel %0d: pix_out_last expected %0d got %0d",
                     strip, pixel, expected[36], pix_out_last));
    end
    if (!strip_flags[strip][1] && pix_out_data !== expected[35:0]) begin
      fail($sformatf("strip %0d pixel %0d: expected %09h got %09h",
                     strip, pixel, expected[35:0], pix_out_data));
    end

    slack = 28 * strip_width[strip] + 120 - (cycle - in_cycle[out_next]);
    if (out_next >= latency_first && slack < min_slack) begin
      min_slack = slack;
    end
    if (out_pixels == 0) begin
      first_out_cycle = cycle;
    end
    last_out_cycle = cycle;
    out_pixels++;
  endtask

  // STREAM PROTOCOL
  input_held: assert property (@(posedge clk) disable iff (!rst_n)
    pix_in_valid && !pix_in_ready |=> pix_in_valid && $stable({pix_in_data, pix_in_sigma, pix_in_last}))
    else fail("pix_in_valid dropped or pix_in data changed while stalled");

  output_held: assert property (@(posedge clk) disable iff (!rst_n)
    pix_out_valid && !pix_out_ready |=> pix_out_valid && $stable({pix_out_data, pix_out_last}))
    else fail("pix_out_valid dropped or pix_out data changed while stalled");

  always @(posedge apb_pclk) begin
    if (checking && !apb_presetn && apb_pready) begin
      fail("apb_pready high while apb_presetn is low");
    end
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    int waits;

    while (apb_busy) begin
      @(negedge apb_pclk);
    end
    apb_busy = 1'b1;

    // Back-to-back transfers start in the falling edge at which the previous one went idle
    if ($realtime != apb_idle_time) begin
      @(negedge apb_pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(negedge apb_pclk);
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        abandon($sformatf("APB transfer to %03h: no apb_pready after %0d cycles", address, waits));
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    // The core may answer an apply before this transfer goes idle
    if (write && address == ADDRESS_CONTROL && write_data[0] && !error) begin
      ready_low_expected = 1'b0;
    end

    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error_expected);
    logic [31:0] unused;
    logic error;

    apb_transfer(1'b1, address, data, unused, error);
    if (error !== error_expected) begin
      fail($sformatf("APB write of %08h to %03h: apb_pslverr expected %0d got %0d", data, address, error_expected, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit error_expected);
    logic error;

    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== error_expected) begin
      fail($sformatf("APB read of %03h: apb_pslverr expected %0d got %0d", address, error_expected, error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;

    apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("register %03h: expected %08h got %08h", address, expected, data));
    end
  endtask

  task automatic expect_status(input bit busy, input bit apply_pending, input bit shadow_valid, input bit protocol_error);
    apb_expect(ADDRESS_STATUS, {28'h0, protocol_error, shadow_valid, apply_pending, busy});
  endtask

  task automatic write_config(input logic [31:0] values [CONFIG_REGISTERS], input bit verify);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      apb_write(CONFIG_ADDRESS[i], values[i], 1'b0);
    end
    if (verify) begin
      for (int i = 0; i < CONFIG_REGISTERS; i++) begin
        apb_expect(CONFIG_ADDRESS[i], values[i] & CONFIG_MASK[i]);
      end
    end
  endtask

  task automatic expect_config(input logic [31:0] values [CONFIG_REGISTERS]);
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      apb_expect(CONFIG_ADDRESS[i], values[i] & CONFIG_MASK[i]);
    end
  endtask

  task automatic write_apply();
    apb_write(ADDRESS_CONTROL, 32'h1, 1'b0);
  endtask

  task automatic wait_apply_pending_clear(output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status, 1'b0);
      polls++;
      if (polls > POLL_LIMIT) begin
        abandon("STATUS.apply_pending did not clear");
      end
    end while (status[STATUS_APPLY_PENDING]);
  endtask

  // Polls until the core has taken the apply, then until shadow_valid follows the load.
  // protocol_error keeps its value through an apply.
  task automatic wait_apply_taken();
    logic [31:0] status;
    int polls;

    wait_apply_pending_clear(status);

    polls = 0;
    while (!status[STATUS_SHADOW_VALID]) begin
      apb_read(ADDRESS_STATUS, status, 1'b0);
      polls++;
      if (polls > 8) begin
        fail($sformatf("STATUS %08h after an apply was taken: shadow_valid 1 expected", status));
        break;
      end
    end
    if (status[STATUS_PROTOCOL_ERROR] !== protocol_error_expected) begin
      fail($sformatf("STATUS %08h after an apply was taken: protocol_error %0d expected",
                     status, protocol_error_expected));
    end
  endtask

  task automatic apply_strip_config(input int strip);
    write_config(strip_config[strip], 1'b1);
    write_apply();
    wait_apply_taken();
  endtask

  task automatic wait_status_bit(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      apb_read(ADDRESS_STATUS, status, 1'b0);
      polls++;
      if (polls > 16) begin
        fail($sformatf("STATUS %08h: %s", status, what));
        break;
      end
    end while (status[bit_index] != value);
  endtask

  // PIXEL INPUT
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic offer_pixel(input int index);
    int offer_cycle;

    while (cycle < next_offer_cycle) begin
      @(negedge clk);
    end
    pix_in_valid = 1'b1;
    {pix_in_last, pix_in_sigma, pix_in_data} = in_words[index][44:0];
    offer_cycle = cycle;

    do begin
      @(negedge clk);
    end while (in_next <= index && !abort_input);

    pix_in_valid = 1'b0;
    if (pace == PACE_FOUR) begin
      next_offer_cycle = offer_cycle + SLOT_CYCLES;
    end
  endtask

  function automatic int random_gap(input int strip);
    return $urandom_range(2 * strip_width[strip] + 7, 1);
  endfunction

  task automatic send_strip(input int strip, input int first = 0);
    for (int i = first; i < strip_count[strip]; i++) begin
      if (abort_input) begin
        return;
      end

      // Random gaps, and one right after the fifth pixel while the previous strip may still drain
      if (pace == PACE_RANDOM && (i == 5 || $urandom_range(7, 0) == 0)) begin
        wait_cycles(random_gap(strip) * SLOT_CYCLES);
      end

      offer_pixel(strip_first[strip] + i);
    end

    if (strip_is_faulty(strip)) begin
      protocol_error_expected = 1'b1;
    end

    // Alternate a gap of exactly 5 slots with a random one between strips
    if (pace == PACE_RANDOM) begin
      wait_cycles((strip % 2 == 0 ? 5 : random_gap(strip)) * SLOT_CYCLES);
    end
  endtask

  task automatic run_strips(input int first, input int last);
    for (int strip = first; strip < last; strip++) begin
      if (strip_flags[strip][0]) begin
        apply_strip_config(strip);
      end
      send_strip(strip);
    end
  endtask

  // PIXEL OUTPUT
  task automatic drive_output_ready();
    while (output_ready_random) begin
      pix_out_ready = 1'b1;
      wait_cycles($urandom_range(24, 1));
      if (!output_ready_random) begin
        break;
      end
      pix_out_ready = 1'b0;
      if ($urandom_range(7, 0) == 0) begin
        wait_cycles($urandom_range(400, 40));
      end else begin
        wait_cycles($urandom_range(6, 1));
      end
    end
    pix_out_ready = 1'b1;
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values();
    apb_expect(ADDRESS_CONTROL, 32'h0);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0);
    expect_config(CONFIG_RESET);
  endtask

  task automatic check_register_access();
    logic [31:0] data;
    logic [31:0] strip_value;

    // Field masks, with a legal width in STRIP
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      data = (i == 0) ? 32'hFFFE_0100 : 32'hFFFF_FFFF;
      apb_write(CONFIG_ADDRESS[i], data, 1'b0);
      apb_expect(CONFIG_ADDRESS[i], data & CONFIG_MASK[i]);
    end

    // Width limits
    strip_value = 32'h0003_0010;
    apb_write(ADDRESS_STRIP, strip_value, 1'b0);
    apb_expect(ADDRESS_STRIP, strip_value);
    apb_write(ADDRESS_STRIP, 32'h0005_000F, 1'b1);
    apb_expect(ADDRESS_STRIP, strip_value);
    apb_write(ADDRESS_STRIP, 32'h0006_0101, 1'b1);
    apb_expect(ADDRESS_STRIP, strip_value);
    apb_write(ADDRESS_STRIP, 32'h0000_0100, 1'b0);
    apb_expect(ADDRESS_STRIP, 32'h0000_0100);

    // STATUS and CONTROL
    apb_write(ADDRESS_STATUS, 32'hF, 1'b0);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0);
    apb_expect(ADDRESS_CONTROL, 32'h0);

    // Unmapped addresses, read and write, with the registers around them unchanged
    for (int i = 0; i < 4; i++) begin
      apb_read(UNMAPPED_ADDRESS[i], data, 1'b1);
      apb_write(UNMAPPED_ADDRESS[i], 32'h0000_0010, 1'b1);
    end
    apb_expect(ADDRESS_EPF_SKIP, 32'h0000_00FF);
    apb_expect(ADDRESS_STRIP, 32'h0000_0100);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // APB RESET WITH STATUS READS
  function automatic string cycles_text(input int count);
    if (count == 1) begin
      return "1 cycle";
    end
    return $sformatf("%0d cycles", count);
  endfunction

  task automatic apb_start_status_read();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_STATUS;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
  endtask

  // apb_presetn is low at low_cycles rising edges of pclk and changes away from both edges. The first read either
  // waits in its access phase when the reset falls, is set up setup_delay cycles after the release, or is set up
  // in the first cycle in which apb_pready is high. It and the read after it must return expected.
  task automatic apb_reset_status_read(input reset_read_t kind, input int low_cycles, input int setup_delay,
                                       input logic [31:0] expected);
    string what;
    logic [31:0] data;
    logic error;
    int waits;

    case (kind)
      READ_WAITING: what = "STATUS read waiting across apb_presetn";
      READ_AT_RELEASE: begin
        if (setup_delay == 0) begin
          what = "STATUS read set up as apb_presetn rose";
        end else begin
          what = $sformatf("STATUS read set up %s after apb_presetn rose", cycles_text(setup_delay));
        end
      end
      default: what = "STATUS read set up as apb_pready first rose after apb_presetn";
    endcase
    what = $sformatf("%s (low for %s)", what, cycles_text(low_cycles));

    while (apb_busy) begin
      @(negedge apb_pclk);
    end
    apb_busy = 1'b1;
    @(negedge apb_pclk);
    if (kind == READ_WAITING) begin
      apb_start_status_read();
    end

    // Fall before the rising edge that would complete a waiting read, otherwise just after a rising edge
    #(kind == READ_WAITING ? 3.3 : 6.4);
    apb_presetn = 1'b0;
    #0.001;
    if (apb_pready) begin
      fail($sformatf("%s: apb_pready still high just after apb_presetn fell", what));
    end
    repeat (low_cycles) begin
      @(posedge apb_pclk);
    end
    #7.7;
    apb_presetn = 1'b1;

    // Setup phase after the release
    if (kind == READ_AT_RELEASE) begin
      repeat (setup_delay) begin
        @(negedge apb_pclk);
      end
      apb_start_status_read();
    end else if (kind == READ_AT_READY) begin
      waits = 0;
      while (!apb_pready) begin
        @(negedge apb_pclk);
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          abandon($sformatf("%s: apb_pready still low after %0d cycles", what, waits));
        end
      end
      apb_start_status_read();
    end

    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        abandon($sformatf("%s: no apb_pready after %0d cycles", what, waits));
      end
    end
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
    apb_busy = 1'b0;

    if (data !== expected || error !== 1'b0) begin
      fail($sformatf("%s: expected %08h got %08h, apb_pslverr %0d", what, expected, data, error));
    end

    // The next read, back to back
    apb_read(ADDRESS_STATUS, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("read after the %s: expected %08h got %08h", what, expected, data));
    end
  endtask

  // RUN APPLY
  // B's apply is written while A streams and taken at A's end. C is applied after another apply made in B's drain.
  task automatic run_apply();
    logic [31:0] other [CONFIG_REGISTERS];
    logic [31:0] unused;

    if (strip_total < 4 || !strip_flags[1][0] || !strip_flags[2][0]) begin
      abandon("apply: strips B and C must carry an apply");
    end
    other = '{32'h0002_0028, 32'h0000_0005, 32'h0011_0022, 32'h0033_0044, 32'h0055_0066,
              32'h0001_0203, 32'h0004_0506, 32'h0007_0809, 32'h0005_0607, 32'h0000_0011, 32'h0000_007F};

    check_register_access();
    apply_strip_config(0);

    fork
      begin
        send_strip(0);
        send_strip(1);
      end
      begin
        wait (in_next >= strip_first[0] + 16);
        write_config(strip_config[1], 1'b1);
        write_apply();
        expect_status(1'b1, 1'b1, 1'b1, 1'b0);

        // Rejected while pending, except a STATUS write
        apb_write(ADDRESS_STATUS, 32'h0000_000F, 1'b0);
        apb_write(ADDRESS_EPF_SKIP, 32'h0000_0001, 1'b1);
        apb_expect(ADDRESS_EPF_SKIP, strip_config[1][10] & CONFIG_MASK[10]);
        apb_write(ADDRESS_STRIP, 32'h0000_0020, 1'b1);
        apb_expect(ADDRESS_STRIP, strip_config[1][0] & CONFIG_MASK[0]);
        apb_write(ADDRESS_CONTROL, 32'h1, 1'b1);
        apb_read(UNMAPPED_ADDRESS[0], unused, 1'b1);
        apb_write(UNMAPPED_ADDRESS[0], 32'h1, 1'b1);

        if (in_next >= strip_first[1]) begin
          abandon("apply: strip A ended before B's apply and its checks were done");
        end
        expect_status(1'b1, 1'b1, 1'b1, 1'b0);
      end
    join
    protocol_error_expected = strip_is_faulty(1);

    // A first apply of other values in B's drain, then C's once that is taken
    wait_status_bit(STATUS_APPLY_PENDING, 1'b0, "B's apply still pending after B");
    write_config(other, 1'b0);
    write_apply();
    expect_status(1'b1, 1'b1, 1'b1, protocol_error_expected);
    apb_write(ADDRESS_STRIP, strip_config[2][0], 1'b1);
    apb_write(ADDRESS_CONTROL, 32'h1, 1'b1);
    apb_expect(ADDRESS_STRIP, other[0] & CONFIG_MASK[0]);
    wait_apply_taken();
    expect_config(other);

    apply_strip_config(2);
    send_strip(2);
    run_strips(3, strip_total);
  endtask

  // RUN LAST
  task automatic run_last();
    if (strip_total < 2 || strip_flags[1][0] || !strip_is_faulty(0)) begin
      abandon("last: strip A must end off column W-1 and B must follow without an apply");
    end

    fork
      run_strips(0, strip_total);
      begin
        wait (in_next >= strip_first[1]);
        wait_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "protocol_error not set after strip A");
      end
    join
  endtask

  // RUN PROTOCOL_ERROR
  // A ends off column W-1 while the apply written during A is pending, so the core takes that apply
  // only after A's error is set. The bit must survive the apply, later reads and APB resets, and
  // clear only on a STATUS write or rst_n. B stops after W + 3 pixels for reads around APB resets,
  // goes on, and C, E and D follow back to back as in the case. rst_n follows with an apply written
  // while the core is held in reset.
  task automatic run_protocol_error();
    logic [31:0] status;
    int last;
    int stop;

    last = strip_total - 1;
    if (strip_total < 4 || !strip_is_faulty(0) || strip_is_faulty(1) || strip_flags[1][0] || strip_flags[2][0]) begin
      abandon("protocol_error: A must end off column W-1, and B must be whole and followed by C without an apply");
    end

    apply_strip_config(0);

    // B's configuration applied while A streams
    fork
      send_strip(0);
      begin
        wait (in_next >= strip_first[0] + 16);
        write_config(strip_config[1], 1'b0);
        write_apply();
        if (in_next >= strip_first[1]) begin
          abandon("protocol_error: strip A ended before its apply was written");
        end
        expect_status(1'b1, 1'b1, 1'b1, 1'b0);
      end
    join

    // A's error in A's drain, with the apply still pending
    wait_status_bit(STATUS_PROTOCOL_ERROR, 1'b1, "protocol_error not set after strip A ended off column W-1");
    apb_read(ADDRESS_STATUS, status, 1'b0);
    if (!status[STATUS_APPLY_PENDING]) begin
      abandon("protocol_error: the apply was taken before A's error could be read");
    end

    // Kept through the apply, later reads and an APB reset
    wait_apply_pending_clear(status);
    if (!status[STATUS_PROTOCOL_ERROR]) begin
      fail($sformatf("STATUS %08h once the apply written during A was taken: protocol_error 1 expected", status));
    end
    repeat (3) begin
      wait_cycles(100);
      expect_status(1'b0, 1'b0, 1'b1, 1'b1);
    end

    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (2) begin
      @(negedge apb_pclk);
    end
    apb_presetn = 1'b1;

    // The first read after the release already returns the core's bits
    apb_read(ADDRESS_STATUS, status, 1'b0);
    if (status !== 32'hC) begin
      fail($sformatf("first STATUS read after an apb_presetn pulse with the core idle: expected 0000000c got %08h", status));
    end
    expect_status(1'b0, 1'b0, 1'b1, 1'b1);
    apb_write(ADDRESS_STATUS, 32'h0000_0007, 1'b0);
    expect_status(1'b0, 1'b0, 1'b1, 1'b1);

    // B stopped with pixels inside, so the core holds busy as well
    stop = strip_width[1] + 3;
    for (int i = 0; i < stop; i++) begin
      offer_pixel(strip_first[1] + i);
    end
    wait_status_bit(STATUS_BUSY, 1'b1, "busy not set with B stopped after W + 3 pixels");
    expect_status(1'b1, 1'b0, 1'b1, 1'b1);

    // Every read that completes after an APB reset returns the core's status
    for (int cycles = 1; cycles <= 3; cycles++) begin
      apb_reset_status_read(READ_WAITING, cycles, 0, 32'hD);
      apb_reset_status_read(READ_AT_RELEASE, cycles, 0, 32'hD);
      apb_reset_status_read(READ_AT_READY, cycles, 0, 32'hD);
    end
    for (int delay = 1; delay <= 4; delay++) begin
      apb_reset_status_read(READ_AT_RELEASE, 2, delay, 32'hD);
    end

    // Cleared by software. Of three clears back to back, the last arrives while the first one's
    // handshake returns.
    repeat (3) begin
      apb_write(ADDRESS_STATUS, 32'h0000_0008, 1'b0);
    end
    expect_status(1'b1, 1'b0, 1'b1, 1'b0);
    protocol_error_expected = 1'b0;

    // The stop lengthens the latency of the pixels accepted before it ends, so they leave the figure
    latency_first = in_next;

    // B goes on, is whole and leaves the bit at 0, read before C ends
    fork
      begin
        send_strip(1, stop);
        run_strips(2, strip_total);
      end
      begin
        wait (in_next >= strip_first[2]);
        wait_cycles(80);
        expect_status(1'b1, 1'b0, 1'b1, 1'b0);
        if (in_next >= strip_first[3]) begin
          abandon("protocol_error: strip C ended before STATUS was read after B");
        end
      end
    join

    // rst_n clears the bit that the later strips set
    if (!protocol_error_expected) begin
      abandon("protocol_error: no strip after B is faulty");
    end
    wait (out_next >= in_next);
    wait_status_bit(STATUS_BUSY, 1'b0, "busy still set after the last strip");
    expect_status(1'b0, 1'b0, 1'b1, 1'b1);
    @(negedge clk);
    resume_index = in_next;
    rst_n = 1'b0;
    protocol_error_expected = 1'b0;
    wait_status_bit(STATUS_PROTOCOL_ERROR, 1'b0, "protocol_error kept through rst_n");

    // The apply waits for the end of the core reset, and STATUS takes a write meanwhile
    write_config(strip_config[last], 1'b0);
    write_apply();
    apb_write(ADDRESS_STATUS, 32'h0000_000F, 1'b0);
    expect_status(1'b0, 1'b1, 1'b0, 1'b0);
    @(negedge clk);
    rst_n = 1'b1;
    wait_apply_taken();
  endtask

  // RUN RESET_CORE
  // The output backs up in the middle of A. One output is then let go, so that pix_in_ready rises with pixels inside and
  // pix_out_valid high, and rst_n falls half a cycle later, off both clock edges. B's first pixel waits at the port from
  // the first cycle after the reset.
  task automatic reset_core_in_strip();
    int stalled;
    int waited;

    wait (out_next >= strip_first[0] + 2);
    @(negedge clk);
    pix_out_ready = 1'b0;

    stalled = 0;
    while (stalled < 32 && in_next < strip_first[1] - 1) begin
      @(negedge clk);
      stalled = (pix_in_valid && !pix_in_ready) ? stalled + 1 : 0;
    end
    if (stalled < 32) begin
      abandon("reset_core: strip A is too short for its output to back up before its end");
    end

    pix_out_ready = 1'b1;
    @(negedge clk);
    pix_out_ready = 1'b0;
    waited = 0;
    while (!pix_in_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        abandon("reset_core: pix_in_ready stays low after an output left the full output stage");
      end
    end
    if (!pix_out_valid || !pix_in_valid) begin
      fail("reset_core: pix_out_valid low with the output stalled and pixels inside");
    end

    #(0.37 * period_ns);
    resume_index = strip_first[1];
    rst_n = 1'b0;
    abort_input = 1'b1;
    #0.001;
    if (pix_in_ready || pix_out_valid) begin
      fail("pix_in_ready or pix_out_valid still high just after rst_n fell");
    end

    wait_cycles(4);
    #(0.21 * period_ns);
    pix_out_ready = 1'b1;
    pix_in_valid = 1'b1;
    {pix_in_last, pix_in_sigma, pix_in_data} = in_words[strip_first[1]][44:0];
    ready_low_expected = 1'b1;
    rst_n = 1'b1;
    protocol_error_expected = 1'b0;
  endtask

  task automatic run_reset_core();
    if (strip_total < 3 || !strip_flags[1][0]) begin
      abandon("reset_core: strip B must carry an apply");
    end

    apply_strip_config(0);
    fork
      send_strip(0);
      reset_core_in_strip();
    join
    if (out_next < strip_first[0] + 2) begin
      fail("reset_core: fewer than two outputs of A arrived before the reset");
    end
    abort_input = 1'b0;

    fork
      send_strip(1);
      begin
        wait_cycles(48);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0);
        write_config(strip_config[1], 1'b1);
        write_apply();
        wait_apply_taken();
      end
    join
    run_strips(2, strip_total);
  endtask

  // RUN RESET_APB
  // apb_presetn is pulsed while an apply of other values is pending and A still streams.
  task automatic reset_apb_in_strip();
    logic [31:0] expected [CONFIG_REGISTERS];
    logic [31:0] status;
    int waits;

    wait (in_next >= strip_first[0] + 8);
    apb_write(ADDRESS_STRIP, 32'h0004_0040, 1'b0);
    apb_write(ADDRESS_ENABLE, 32'h0000_0006, 1'b0);
    apb_write(ADDRESS_GAB_X, 32'h0100_0080, 1'b0);
    apb_write(ADDRESS_EPF_MULT, 32'h00FF_FFFF, 1'b0);
    write_apply();
    expect_status(1'b1, 1'b1, 1'b1, 1'b0);

    // A read held in its access phase across the reset
    apb_busy = 1'b1;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_STATUS;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    #3.3;
    if (in_next >= strip_first[1]) begin
      abandon("reset_apb: strip A ended before apb_presetn fell");
    end
    apb_presetn = 1'b0;
    #0.001;
    if (apb_pready) begin
      fail("apb_pready still high just after apb_presetn fell");
    end
    repeat (3) begin
      @(negedge apb_pclk);
    end

    // A write set up in the cycle in which apb_presetn rises
    #2.7;
    apb_presetn = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDRESS_EPF_SKIP;
    apb_pwdata = 32'h0000_0042;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        abandon("reset_apb: no apb_pready after the APB reset");
      end
    end
    if (waits == 0) begin
      fail("reset_apb: the first access after apb_presetn rose completed before the reset synchronizer released");
    end
    if (apb_pslverr) begin
      fail("reset_apb: apb_pslverr on the first write after the APB reset");
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_time = $realtime;
    apb_busy = 1'b0;

    // Reset values, the pending apply withdrawn, and the core's shadow kept
    expected = CONFIG_RESET;
    expected[10] = 32'h0000_0042;
    expect_config(expected);
    apb_expect(ADDRESS_CONTROL, 32'h0);
    wait_status_bit(STATUS_SHADOW_VALID, 1'b1, "shadow_valid lost after the APB reset");
    apb_read(ADDRESS_STATUS, status, 1'b0);
    if (status[STATUS_APPLY_PENDING]) begin
      fail("reset_apb: apply_pending still set after the APB reset");
    end
  endtask

  task automatic run_reset_apb();
    if (strip_total < 3 || strip_flags[1][0]) begin
      abandon("reset_apb: strip B must follow A without an apply");
    end

    apply_strip_config(0);
    fork
      begin
        send_strip(0);
        send_strip(1);
      end
      reset_apb_in_strip();
    join
    run_strips(2, strip_total);
  endtask

  // END OF RUN
  // The pipeline drains with flush rows while pixels are inside, at most 8 rows of slots after the last input.
  task automatic finish_run();
    int width;
    int drain_cycles;
    logic [31:0] status;
    real mpixel_per_s;

    width = strip_width[strip_total - 1];
    drain_cycles = 8 * width * SLOT_CYCLES + 200;
    output_ready_random = 1'b0;
    @(negedge clk);
    pix_out_ready = 1'b1;

    while (out_next < in_next) begin
      @(negedge clk);
      if (cycle > last_in_cycle + 2 * drain_cycles + 28 * width + 120) begin
        abandon($sformatf("%0d of %0d outputs arrived after the last strip", out_next, in_next));
      end
    end
    while (cycle < last_in_cycle + drain_cycles || cycle < last_out_cycle + 64) begin
      @(negedge clk);
    end

    if (in_next != pixel_total || out_next != pixel_total) begin
      fail($sformatf("%0d pixels accepted and %0d output, %0d expected", in_next, out_next, pixel_total));
    end

    // Status bits follow the core a few cycles late
    wait_status_bit(STATUS_BUSY, 1'b0, "busy still set with the pipeline drained");
    apb_read(ADDRESS_STATUS, status, 1'b0);
    if (status != {28'h0, protocol_error_expected, 3'b100}) begin
      fail($sformatf("STATUS at the end: expected %08h got %08h", {28'h0, protocol_error_expected, 3'b100}, status));
    end

    if (figure_latency) begin
      $display("FIGURE latency_slack_cycles %0d", min_slack);
    end
    if (test_name == "workload") begin
      mpixel_per_s = out_pixels * 1000.0 / ((last_out_cycle - first_out_cycle) * period_ns);
      $display("FIGURE mpixel_per_s %.2f", mpixel_per_s);
    end

    if (error_count != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sigma = '0;
    pix_in_last = 1'b0;
    pix_out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checking = 1'b0;
    ready_low_expected = 1'b1;
    abort_input = 1'b0;
    apb_busy = 1'b0;
    apb_idle_time = -1.0;
    protocol_error_expected = 1'b0;
    error_count = 0;
    cycle_limit = 200000;
    resume_index = 0;
    latency_first = 0;
    next_offer_cycle = 0;
    output_ready_random = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      abandon("no +test=NAME given");
    end
    // A run may read another run's vectors (+case=NAME)
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
    end
    load_vectors();

    case (test_name)
      "workload": pace = PACE_HELD;
      "stalls": pace = PACE_RANDOM;
      default: pace = PACE_FOUR;
    endcase
    // Any case may also run with random gaps and output stalls (+pace=random).
    if ($value$plusargs("pace=%s", pace_name) && pace_name == "random") begin
      pace = PACE_RANDOM;
    end
    figure_latency = pace != PACE_RANDOM && test_name != "reset_core";

    // Both resets fall before the first edge of either clock, so the asynchronous path acts
    #0.25;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #3.0;
    checking = 1'b1;
    #37.8;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    check_reset_values();

    if (pace == PACE_RANDOM) begin
      output_ready_random = 1'b1;
      fork
        drive_output_ready();
      join_none
    end

    case (test_name)
      "apply": run_apply();
      "last": run_last();
      "protocol_error": run_protocol_error();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      default: run_strips(0, strip_total);
    endcase

    finish_run();
  end

endmodule
