// ============================================================================
// focus_pkg.sv : shared constants of the focus estimator
// ============================================================================

package focus_pkg;

  // Line and patch geometry
  localparam int BEATS_PER_LINE   = 256;
  localparam int LINES_PER_PATCH  = 16;
  localparam int SEGMENTS         = 32;
  localparam int BEATS_PER_SEGMENT = 8;

  // Arithmetic widths
  localparam int TENENGRAD_W   = 21;
  localparam int LAPLACIAN_W   = 10;
  localparam int SUM_W         = 32;
  localparam int METRIC_W      = 20;
  localparam int ERROR_W       = 16;
  localparam int ERROR_MAX     = 16383;
  localparam int CONFIDENCE_W  = 8;
  localparam int WEIGHT_SUM_W  = 13;
  localparam int TAP_W         = 12;
  localparam int GAIN_W        = 10;
  localparam int Z_W           = 18;
  localparam int TILE_W        = 9;
  localparam int TILE_WRITTEN  = 47;

  // Configuration packets
  localparam logic [15:0] PACKET_KEY   = 16'hF0C5;
  localparam logic [15:0] CHECK_SEED   = 16'h5A5A;
  localparam logic [7:0]  OP_WRITE     = 8'h01;
  localparam logic [7:0]  OP_READ      = 8'h02;
  localparam logic [7:0]  OP_SWATH     = 8'h03;

  // Register map
  localparam logic [7:0] ADDR_ID               = 8'h00;
  localparam logic [7:0] ADDR_BAD_PACKETS      = 8'h01;
  localparam logic [7:0] ADDR_FRAMING_ERRORS   = 8'h02;
  localparam logic [7:0] ADDR_LOW_CONFIDENCE   = 8'h03;
  localparam logic [7:0] ADDR_DROPPED_TAGS     = 8'h04;
  localparam logic [7:0] ADDR_IGNORED_READS    = 8'h05;
  localparam logic [7:0] ADDR_DROPPED_COMMANDS = 8'h06;
  localparam logic [7:0] ADDR_NOISE            = 8'h10;
  localparam logic [7:0] ADDR_WEIGHTS          = 8'h11;
  localparam logic [7:0] ADDR_CURVATURE_MIN    = 8'h12;
  localparam logic [7:0] ADDR_CONFIDENCE       = 8'h13;
  localparam logic [7:0] ADDR_GAINS            = 8'h14;
  localparam logic [7:0] ADDR_Z_BASE           = 8'h15;
  localparam logic [7:0] ADDR_TILE_INDEX       = 8'h20;
  localparam logic [7:0] ADDR_TILE_LOW         = 8'h21;
  localparam logic [7:0] ADDR_TILE_HIGH        = 8'h22;
  localparam logic [7:0] ADDR_TAP_BASE         = 8'h40;

  // Register reset values
  localparam logic [31:0] RESET_NOISE         = 32'h0000_0000;
  localparam logic [31:0] RESET_WEIGHTS       = 32'h0000_4040;
  localparam logic [31:0] RESET_CURVATURE_MIN = 32'h0000_0001;
  localparam logic [31:0] RESET_CONFIDENCE    = 32'h0001_0004;
  localparam logic [31:0] RESET_GAINS         = 32'h0000_0100;
  localparam logic [31:0] RESET_Z_BASE        = 32'h0002_0000;

  // Tag records
  localparam logic [2:0] TAG_SEGMENT  = 3'b010;
  localparam logic [2:0] TAG_RESPONSE = 3'b111;
  localparam int         RECORD_BYTES = 6;

  // Reset clear of the predictor memories
  localparam int CLEAR_WORDS = 256;

endpackage
