// Measures each pixel's latency through jxl_rf for the strip width given by +width.
`timescale 1ns/1ps

module latency_tb;

  // RUN
  localparam int ROWS = 8;
  localparam int STRIPS = 2;
  localparam int MAX_PIXELS = STRIPS * ROWS * 256;
  localparam int RESET_CYCLES = 8;
  localparam int POLL_LIMIT = 200;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int IDLE_LIMIT = 20000;
  localparam int BOUND_PER_COLUMN = 28;
  localparam int BOUND_FIXED = 120;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_STRIP = 12'h008;
  localparam int STATUS_APPLY_PENDING = 1;
  localparam int STATUS_SHADOW_VALID = 2;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  // clk is 943 ps as 471 ps high and 472 ps low. apb_pclk starts at an offset that no multiple of 943 ps meets.
  initial begin
    clk = 1'b0;
    forever begin
      #0.472;
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
    end
  end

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

  // STATE
  int width;
  int pixel_total;
  int cycle;
  int accepted;
  int delivered;
  int last_progress;
  int in_cycle [MAX_PIXELS];
  bit in_last [MAX_PIXELS];
  int latency_min;
  int latency_max;
  int gap_first;
  int gap_min;
  int gap_max;
  bit streaming;

  task automatic fail(input string message);
    $display("LATENCY FAIL %s", message);
    $finish;
  endtask

  // MONITOR
  // Handshakes are sampled on rising edges, and every driver changes its inputs on falling edges only.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (streaming) begin
      if (pix_in_valid && pix_in_ready) begin
        int gap;

        // The gap after the first pixel is kept apart, because ready rises as soon as the first slot empties the
        // input register
        if (accepted == 1) begin
          gap_first = cycle - in_cycle[0];
        end else if (accepted > 1) begin
          gap = cycle - in_cycle[accepted - 1];
          gap_min = gap < gap_min ? gap : gap_min;
          gap_max = gap > gap_max ? gap : gap_max;
        end
        in_cycle[accepted] = cycle;
        in_last[accepted] = pix_in_last;
        accepted++;
        last_progress = cycle;
      end

      if (pix_out_valid && pix_out_ready) begin
        int latency;

        if (delivered >= accepted) begin
          fail($sformatf("output pixel %0d at cycle %0d has no accepted input", delivered, cycle));
        end
        if (pix_out_last !== in_last[delivered]) begin
          fail($sformatf("pix_out_last is %b on output pixel %0d, expected %b", pix_out_last, delivered,
                         in_last[delivered]));
        end
        latency = cycle - in_cycle[delivered];
        latency_min = latency < latency_min ? latency : latency_min;
        latency_max = latency > latency_max ? latency : latency_max;
        delivered++;
        last_progress = cycle;
      end

      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("no handshake for %0d cycles, %0d in and %0d out of %0d", IDLE_LIMIT, accepted, delivered,
                       pixel_total));
      end
    end
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waited;

    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;

    @(negedge apb_pclk);
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb_pready low for %0d cycles on address 0x%03h", APB_WAIT_LIMIT, address));
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      fail($sformatf("apb_pslverr on address 0x%03h", address));
    end

    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;

    apb_transfer(1'b1, address, data, unused);
  endtask

  // STIMULUS
  initial begin
    logic [31:0] status;
    int polls;

    if (!$value$plusargs("width=%d", width) || width < 16 || width > 256) begin
      fail("+width must give a strip width from 16 to 256");
    end
    pixel_total = STRIPS * ROWS * width;
    latency_min = 1 << 30;
    latency_max = 0;
    gap_first = 0;
    gap_min = 1 << 30;
    gap_max = 0;
    cycle = 0;
    accepted = 0;
    delivered = 0;
    streaming = 1'b0;

    rst_n = 1'b0;
    apb_presetn = 1'b0;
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

    // Resets
    repeat (RESET_CYCLES) @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4) @(negedge apb_pclk);

    // Configuration
    apb_write(ADDRESS_STRIP, 32'(width));
    apb_write(ADDRESS_CONTROL, 32'h1);
    polls = 0;
    do begin
      apb_transfer(1'b0, ADDRESS_STATUS, '0, status);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("apply not taken after %0d status reads, STATUS 0x%08h", POLL_LIMIT, status));
      end
    end while (status[STATUS_APPLY_PENDING] || !status[STATUS_SHADOW_VALID]);

    // Two strips back to back with pix_in_valid held high
    @(negedge clk);
    last_progress = cycle;
    streaming = 1'b1;
    for (int index = 0; index < pixel_total; index++) begin
      int column;
      int row;

      column = index % width;
      row = (index / width) % ROWS;
      pix_in_valid = 1'b1;
      pix_in_data = 36'({$urandom, $urandom});
      pix_in_sigma = 8'($urandom);
      pix_in_last = column == width - 1 && row == ROWS - 1;
      do begin
        @(negedge clk);
      end while (accepted <= index);
    end
    pix_in_valid = 1'b0;
    pix_in_last = 1'b0;

    while (delivered < pixel_total) begin
      @(negedge clk);
    end
    repeat (16) @(negedge clk);
    if (pix_out_valid !== 1'b0) begin
      fail("pix_out_valid high after every accepted pixel was output");
    end

    $display("LATENCY width=%0d pixels=%0d min=%0d max=%0d bound=%0d slack=%0d gap_first=%0d gap_min=%0d gap_max=%0d",
             width, pixel_total, latency_min, latency_max, BOUND_PER_COLUMN * width + BOUND_FIXED,
             BOUND_PER_COLUMN * width + BOUND_FIXED - latency_max, gap_first, gap_min, gap_max);
    $display("LATENCY PASS");
    $finish;
  end

endmodule
