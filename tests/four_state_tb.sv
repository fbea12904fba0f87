// Powers up the jxl_rf netlist from unknown flops and checks its control outputs after each reset.
`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_CYCLES = 200;
  localparam int CORE_RESET_CYCLES = 6;
  localparam int APB_RESET_CYCLES = 3;
  localparam int REPORT_LIMIT = 10;

  // PORTS
  logic clk;
  logic rst_n;
  logic pix_in_ready;
  logic pix_out_valid;
  logic [35:0] pix_out_data;
  logic pix_out_last;
  logic apb_pclk;
  logic apb_presetn;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  // Every input other than the clocks and resets is held at its idle value
  jxl_rf dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'h000),
    .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks start low with the resets asserted. apb_pclk starts at an offset that no multiple of 943 ps meets.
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

  // RESETS
  bit core_released;
  bit apb_released;

  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    apb_presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_released = 1'b1;
  end

  // CHECKS
  int errors;
  int core_samples;
  int apb_samples;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FOUR STATE ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Icarus 13 finds every concatenation unknown in $isunknown, so unknown bits are found by reduction XOR.
  function automatic bit unknown(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  // No apply is written, so the shadow never becomes valid and pix_in_ready must stay low throughout.
  always @(negedge clk) begin
    core_samples++;
    if (!core_released) begin
      if (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0) begin
        report($sformatf("pix_in_ready %b and pix_out_valid %b during rst_n", pix_in_ready, pix_out_valid));
      end
    end else begin
      if (unknown({pix_in_ready, pix_out_valid, pix_out_last})) begin
        report($sformatf("pix_in_ready %b, pix_out_valid %b, pix_out_last %b after rst_n", pix_in_ready,
                         pix_out_valid, pix_out_last));
      end else if (pix_in_ready || pix_out_valid) begin
        report($sformatf("pix_in_ready %b and pix_out_valid %b with no apply and no input", pix_in_ready,
                         pix_out_valid));
      end
    end
    if (core_released && apb_released && unknown(scan_out)) begin
      report($sformatf("scan_out %b after both resets", scan_out));
    end
  end

  always @(negedge apb_pclk) begin
    apb_samples++;
    if (!apb_released) begin
      if (apb_pready !== 1'b0) begin
        report($sformatf("apb_pready %b during apb_presetn", apb_pready));
      end
    end else if (unknown({apb_pready, apb_pslverr})) begin
      report($sformatf("apb_pready %b, apb_pslverr %b after apb_presetn", apb_pready, apb_pslverr));
    end
  end

  initial begin
    repeat (CORE_CYCLES) @(negedge clk);
    if (errors == 0) begin
      $display("FOUR STATE PASS %0d clk samples, %0d apb_pclk samples", core_samples, apb_samples);
    end else begin
      $display("FOUR STATE FAIL %0d errors in %0d clk samples, %0d apb_pclk samples", errors, core_samples,
               apb_samples);
    end
    $finish;
  end

endmodule
