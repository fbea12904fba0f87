// Shared sizes, register addresses and reset values of the restoration filter.
package rf_pkg;

  // PIXEL FORMAT
  localparam int CHANNEL_BITS = 12;
  localparam int PIXEL_BITS = 3 * CHANNEL_BITS;
  localparam int SIGMA_BITS = 8;
  localparam int WEIGHT_ONE = 128;

  // STRIP GEOMETRY
  localparam int MAX_WIDTH = 256;
  localparam int MIN_WIDTH = 16;
  localparam int COLUMN_BITS = 8;
  localparam int MAX_BLOCKS = 33;
  localparam int SIGMA_BANKS = 3;

  // SRAM
  localparam int SRAM_WORDS = 256;
  localparam int SRAM_BITS = 128;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_STRIP = 12'h008;
  localparam logic [11:0] ADDR_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_GAB_X = 12'h010;
  localparam logic [11:0] ADDR_GAB_Y = 12'h014;
  localparam logic [11:0] ADDR_GAB_B = 12'h018;
  localparam logic [11:0] ADDR_EPF0_SCALE = 12'h020;
  localparam logic [11:0] ADDR_EPF1_SCALE = 12'h024;
  localparam logic [11:0] ADDR_EPF2_SCALE = 12'h028;
  localparam logic [11:0] ADDR_EPF_MULT = 12'h030;
  localparam logic [11:0] ADDR_EPF_BORDER = 12'h034;
  localparam logic [11:0] ADDR_EPF_SKIP = 12'h038;

  // RESET VALUES
  localparam logic [8:0] RESET_WIDTH = 9'd256;
  localparam logic [2:0] RESET_PHASE = 3'd0;
  localparam logic [3:0] RESET_ENABLE = 4'hF;
  localparam logic [9:0] RESET_GAB_EDGE = 10'd118;
  localparam logic [9:0] RESET_GAB_CORNER = 10'd63;
  localparam logic [23:0] RESET_EPF_SCALE = 24'h02_04_20;
  localparam logic [23:0] RESET_EPF_MULT = 24'h20_18_10;
  localparam logic [7:0] RESET_BORDER = 8'd96;
  localparam logic [7:0] RESET_SKIP = 8'd255;

  // SHADOW CONFIGURATION
  typedef struct packed {
    logic [8:0] width;
    logic [2:0] block_phase;
    logic [3:0] enable;
    logic [2:0][9:0] gab_edge;
    logic [2:0][9:0] gab_corner;
    logic [2:0][23:0] epf_scale;
    logic [2:0][7:0] epf_mult;
    logic [7:0] border;
    logic [7:0] skip;
  } config_t;

  // STAGE STREAM
  typedef struct packed {
    logic [COLUMN_BITS-1:0] x;
    logic real_pixel;
    logic last;
    logic col0;
    logic first;
    logic flush;
    logic [2:0] row8;
    logic [1:0] bank;
  } stream_tag_t;

  // ROW TAGS KEPT BY EACH WINDOW
  typedef struct packed {
    logic boundary;
    logic first;
    logic flush;
    logic [2:0] row8;
    logic [1:0] bank;
    logic has_last;
    logic [COLUMN_BITS-1:0] last_column;
  } row_info_t;

endpackage
