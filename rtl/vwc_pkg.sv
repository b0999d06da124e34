// ------------------------------------------------------------------
// vwc_pkg.sv   Common sizes and types of the vwc block
// ------------------------------------------------------------------

package vwc_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int TILES         = 6;
  localparam int SOURCES       = 3;
  localparam int BUFFERS       = 3;
  localparam int WINDOWS       = 128;
  localparam int TILE_WIDTH    = 1280;
  localparam int TILE_HEIGHT   = 720;
  localparam int GROUP_PIXELS  = 8;
  localparam int LINE_GROUPS   = TILE_WIDTH / GROUP_PIXELS;
  localparam int REGION_SPANS  = 42;
  localparam int MAX_READS     = 64;
  localparam int SCAN_CHAINS   = 17;

  // ----------------------------------------------------------------
  // Output timing after reset
  // ----------------------------------------------------------------

  localparam logic [11:0] OUT_H_TOTAL_RESET  = 12'd1650;
  localparam logic [10:0] OUT_V_TOTAL_RESET  = 11'd750;
  localparam logic [10:0] OUT_V_ACTIVE_RESET = 11'd720;

  // ----------------------------------------------------------------
  // Configuration held in the register file
  // ----------------------------------------------------------------

  typedef struct packed {
    logic [23:0]                 bg_color;      // Y, Cb, Cr
    logic [11:0]                 out_h_total;
    logic [10:0]                 out_v_total;
    logic [10:0]                 out_v_active;
    logic [TILES-1:0][12:0]      bezel_x;
    logic [TILES-1:0][11:0]      bezel_y;
    logic [SOURCES-1:0][BUFFERS-1:0][27:0] src_base;
    logic [SOURCES-1:0][11:0]    src_width;
    logic [SOURCES-1:0][11:0]    src_height;
    logic [SOURCES-1:0][15:0]    src_stride;
  } cfg_t;

  // ----------------------------------------------------------------
  // Line-request queue entry
  // ----------------------------------------------------------------

  typedef struct packed {
    logic        bg;
    logic [1:0]  source;
    logic [10:0] tile_x;
    logic [10:0] length;
    logic [11:0] src_x;
    logic [11:0] src_line;
  } span_t;

endpackage
