// Shifts a schedule of scan_in bits and clock pulses through the jxl_rf netlist and records scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic clk;
  logic apb_pclk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic pix_in_ready;
  logic pix_out_valid;
  logic [35:0] pix_out_data;
  logic pix_out_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Functional inputs are held idle and both resets released, so only the chains move
  jxl_rf dut (
    .clk(clk),
    .rst_n(1'b1),
    .pix_in_valid(1'b0),
    .pix_in_ready(pix_in_ready),
    .pix_in_data(36'h0),
    .pix_in_sigma(8'h00),
    .pix_in_last(1'b0),
    .pix_out_valid(pix_out_valid),
    .pix_out_ready(1'b1),
    .pix_out_data(pix_out_data),
    .pix_out_last(pix_out_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SCHEDULE
  // Each word is {apb_pclk pulse, clk pulse, scan_in} for one 10 ns shift cycle.
  logic [9:0] schedule [MAX_CYCLES];
  string schedule_file;
  string record_file;
  int cycles;
  int record;

  initial begin
    if (!$value$plusargs("schedule=%s", schedule_file) || !$value$plusargs("record=%s", record_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT ERROR +schedule, +record and +cycles (1 to %0d) are required", MAX_CYCLES);
      $finish;
    end
    $readmemb(schedule_file, schedule, 0, cycles - 1);
    record = $fopen(record_file, "w");
    if (record == 0) begin
      $display("SCAN SHIFT ERROR cannot write %s", record_file);
      $finish;
    end

    clk = 1'b0;
    apb_pclk = 1'b0;
    scan_in = 8'h00;
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = schedule[cycle][7:0];
      #5;
      clk = schedule[cycle][8];
      apb_pclk = schedule[cycle][9];
      #5;
      clk = 1'b0;
      apb_pclk = 1'b0;
      $fdisplay(record, "%b", scan_out);
    end

    $fclose(record);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
