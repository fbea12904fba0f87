// APB configuration and status registers of the restoration filter.
module rf_apb_regs
  import rf_pkg::*;
(
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output config_t     config_value,
  output logic        apply,
  input  logic        apply_pending,
  output logic        error_clear,
  input  logic        error_clear_pending,
  input  logic        busy_core,
  input  logic        shadow_valid_core,
  input  logic        protocol_error_core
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

  // STATUS SYNCHRONIZERS
  logic busy;
  logic shadow_valid;
  logic protocol_error;

  rf_sync u_sync_busy (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (busy_core),
    .q    (busy)
  );

  rf_sync u_sync_shadow_valid (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (shadow_valid_core),
    .q    (shadow_valid)
  );

  rf_sync u_sync_protocol_error (
    .clk  (pclk),
    .rst_n(rst_n),
    .d    (protocol_error_core),
    .q    (protocol_error)
  );

  // PORT READY
  logic [2:0] release_delay;
  logic reset_done;
  logic port_ready;
  logic access_done;

  // The synchronizers of this port and of the crossing are cleared with the port, so the port
  // waits in wait states until they have sampled the core, two cycles after the internal reset,
  // and one cycle more, so that the response registers below are loaded from their outputs.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      release_delay <= '0;
    end else begin
      release_delay <= {release_delay[1:0], 1'b1};
    end
  end

  assign reset_done = release_delay[2];

  assign port_ready = rst_n & reset_done;

  // The internal reset asserts asynchronously, so pready falls in the cycle apb_presetn falls
  assign pready = port_ready;

  assign access_done = psel & penable & port_ready;

  // ADDRESS DECODE
  logic [11:0] word_addr;
  logic mapped;
  logic writable;
  logic [31:0] read_value;

  assign word_addr = {paddr[11:2], 2'b00};

  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    read_value = '0;
    case (word_addr)
      ADDR_CONTROL: begin
        // apply reads 0
      end
      ADDR_STATUS: begin
        read_value[0] = busy;
        read_value[1] = apply_pending;
        read_value[2] = shadow_valid;
        read_value[3] = protocol_error & ~error_clear_pending;
      end
      ADDR_STRIP: begin
        read_value[8:0] = config_value.width;
        read_value[18:16] = config_value.block_phase;
      end
      ADDR_ENABLE: read_value[3:0] = config_value.enable;
      ADDR_GAB_X: begin
        read_value[9:0] = config_value.gab_edge[0];
        read_value[25:16] = config_value.gab_corner[0];
      end
      ADDR_GAB_Y: begin
        read_value[9:0] = config_value.gab_edge[1];
        read_value[25:16] = config_value.gab_corner[1];
      end
      ADDR_GAB_B: begin
        read_value[9:0] = config_value.gab_edge[2];
        read_value[25:16] = config_value.gab_corner[2];
      end
      ADDR_EPF0_SCALE: read_value[23:0] = config_value.epf_scale[0];
      ADDR_EPF1_SCALE: read_value[23:0] = config_value.epf_scale[1];
      ADDR_EPF2_SCALE: read_value[23:0] = config_value.epf_scale[2];
      ADDR_EPF_MULT: read_value[23:0] = config_value.epf_mult;
      ADDR_EPF_BORDER: read_value[7:0] = config_value.border;
      ADDR_EPF_SKIP: read_value[7:0] = config_value.skip;
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // ERROR RESPONSE
  logic width_invalid;
  logic write_error;
  logic error;

  assign width_invalid = (word_addr == ADDR_STRIP) & ((pwdata[8:0] < 9'(MIN_WIDTH)) | (pwdata[8:0] > 9'(MAX_WIDTH)));

  // STATUS takes its write-1-to-clear at any time, the other registers not while an apply is pending
  assign write_error = ~writable | (apply_pending & (word_addr != ADDR_STATUS)) | width_invalid;

  assign error = ~mapped | (pwrite & write_error);

  // RESPONSE REGISTERS
  logic write_enable;

  // The response is decided in the setup phase and in every wait state, so prdata and pslverr
  // leave the block from flops. apply_pending cannot rise between that decision and the
  // access phase, because only an accepted apply raises it. A write rejected as pending stays
  // rejected if the handshake completes in that cycle.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
      write_enable <= 1'b0;
    end else if (psel & ~access_done) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= error;
      write_enable <= pwrite & ~error;
    end else begin
      prdata <= '0;
      pslverr <= 1'b0;
      write_enable <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic write;

  assign write = access_done & write_enable;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      config_value <= CONFIG_RESET;
    end else if (write) begin
      case (word_addr)
        ADDR_STRIP: begin
          config_value.width <= pwdata[8:0];
          config_value.block_phase <= pwdata[18:16];
        end
        ADDR_ENABLE: config_value.enable <= pwdata[3:0];
        ADDR_GAB_X: begin
          config_value.gab_edge[0] <= pwdata[9:0];
          config_value.gab_corner[0] <= pwdata[25:16];
        end
        ADDR_GAB_Y: begin
          config_value.gab_edge[1] <= pwdata[9:0];
          config_value.gab_corner[1] <= pwdata[25:16];
        end
        ADDR_GAB_B: begin
          config_value.gab_edge[2] <= pwdata[9:0];
          config_value.gab_corner[2] <= pwdata[25:16];
        end
        ADDR_EPF0_SCALE: config_value.epf_scale[0] <= pwdata[23:0];
        ADDR_EPF1_SCALE: config_value.epf_scale[1] <= pwdata[23:0];
        ADDR_EPF2_SCALE: config_value.epf_scale[2] <= pwdata[23:0];
        ADDR_EPF_MULT: config_value.epf_mult <= pwdata[23:0];
        ADDR_EPF_BORDER: config_value.border <= pwdata[7:0];
        ADDR_EPF_SKIP: config_value.skip <= pwdata[7:0];
        default: begin
        end
      endcase
    end
  end

  // APPLY AND ERROR CLEAR STROBES
  // The strobes are registered because write passes through the asynchronously asserted
  // reset. The crossing's transfer copy and request flops then see one enable value at an edge.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apply <= 1'b0;
      error_clear <= 1'b0;
    end else begin
      apply <= write & (word_addr == ADDR_CONTROL) & pwdata[0];
      error_clear <= write & (word_addr == ADDR_STATUS) & pwdata[3];
    end
  end

endmodule
