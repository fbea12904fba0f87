// Configuration crossing from the APB registers to the core shadow registers.
module rf_cfg_cdc
  import rf_pkg::*;
(
  input  logic    pclk,
  input  logic    apb_rst_n,
  input  logic    apply,
  input  config_t config_value,
  output logic    apply_pending,
  input  logic    error_clear,
  output logic    error_clear_pending,
  input  logic    clk,
  input  logic    core_rst_n,
  output logic    apply_request,
  input  logic    apply_take,
  output config_t shadow,
  output logic    shadow_valid,
  output logic    error_clear_core
);

  // Reset values in the field order of config_t
  localparam config_t CONFIG_RESET = {
    RESET_WIDTH,
    RESET_PHASE,
    RESET_ENABLE,
    {3{RESET_GAB_EDGE}},
    {3{RESET_GAB_CORNER}},
    {3{RESET_EPF_SCALE}},
    RESET_EPF_MULT,
    RESET_BORDER,
    RESET_SKIP
  };

  // APB SIDE
  config_t transfer;
  logic request;
  logic acknowledge;
  logic acknowledge_pclk;

  // The transfer copy has no reset, so an APB reset withdraws the request but never
  // changes a copy that the core may be taking. apply comes from a flop, so every bit of the
  // copy loads at the same edge even when the APB reset asserts close to it.
  always_ff @(posedge pclk) begin
    if (apply) begin
      transfer <= config_value;
    end
  end

  // An apply is accepted only with apply_pending low, so request and the synchronized
  // acknowledge are both 0 whenever apply rises.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (apply) begin
      request <= 1'b1;
    end else if (acknowledge_pclk) begin
      request <= 1'b0;
    end
  end

  rf_sync u_sync_acknowledge (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_pclk)
  );

  assign apply_pending = apply | request | acknowledge_pclk;

  // CORE SIDE
  logic request_core;
  logic take;

  rf_sync u_sync_request (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_core)
  );

  assign apply_request = request_core & ~acknowledge;

  // Qualified crossing. The transfer copy is read here without synchronizers, because it is
  // written only by an apply and then held until the handshake has completed, so it is stable
  // from two clk edges before request_core rises until the core has taken it.
  assign take = apply_take & apply_request;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shadow <= CONFIG_RESET;
    end else if (take) begin
      shadow <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      shadow_valid <= 1'b0;
    end else if (take) begin
      shadow_valid <= 1'b1;
    end
  end

  // A core reset clears the acknowledge, so a request that is still up is taken again.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // ERROR CLEAR
  // The core holds protocol_error at 0 while it sees the request, and the synchronized request
  // is the acknowledge. A clear written during the return phase waits in clear_again.
  logic clear_request;
  logic clear_again;
  logic clear_acknowledge_pclk;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      clear_request <= 1'b0;
      clear_again <= 1'b0;
    end else if (clear_request) begin
      clear_request <= ~clear_acknowledge_pclk;
    end else if (clear_acknowledge_pclk) begin
      clear_again <= clear_again | error_clear;
    end else begin
      clear_request <= error_clear | clear_again;
      clear_again <= 1'b0;
    end
  end

  rf_sync u_sync_clear_request (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (clear_request),
    .q    (error_clear_core)
  );

  rf_sync u_sync_clear_acknowledge (
    .clk  (pclk),
    .rst_n(apb_rst_n),
    .d    (error_clear_core),
    .q    (clear_acknowledge_pclk)
  );

  assign error_clear_pending = error_clear | clear_request | clear_again | clear_acknowledge_pclk;

endmodule
