// ============================================================================
// sre_pkg.sv
// Shared sizes, codes and command kinds
// ============================================================================

package sre_pkg;

  // ---------------------------------------------------------------------------
  // Frame and image sizes
  // ---------------------------------------------------------------------------
  localparam int BEAT_BITS      = 128;
  localparam int DATA_BITS      = 120;
  localparam int CHECK_BITS     = 8;
  localparam int FRAME_BEATS    = 24;
  localparam int REGIONS        = 64;
  localparam int FRAME_ADDR_W   = 16;
  localparam int CLASS_W        = 4;
  localparam int REGION_W       = 6;
  localparam int RUN_W          = 6;
  localparam int TABLE_ADDR_W   = 8;
  localparam int TABLE_LEN_W    = 9;
  localparam int MASK_ADDR_W    = 9;
  localparam int IMAGE_BITS_W   = 26;
  localparam int IMAGE_BEATS_W  = 19;
  localparam int NOC_ADDR_W     = 40;
  localparam int BASE_W         = 28;
  localparam int TIMEOUT_W      = 16;
  localparam int COUNT_W        = 16;
  localparam int STAGE_FREE_W   = 12;

  // ---------------------------------------------------------------------------
  // Job status codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] CODE_CORE_RESET   = 4'd0;
  localparam logic [3:0] CODE_DONE         = 4'd1;
  localparam logic [3:0] CODE_CFG_RESET    = 4'd2;
  localparam logic [3:0] CODE_NOC_RESET    = 4'd3;
  localparam logic [3:0] CODE_ACK_TIMEOUT  = 4'd4;
  localparam logic [3:0] CODE_TABLE_ERROR  = 4'd5;
  localparam logic [3:0] CODE_NOC_ERROR    = 4'd6;
  localparam logic [3:0] CODE_DOUBLE_ERROR = 4'd7;
  localparam logic [3:0] CODE_LENGTH_ERROR = 4'd8;

  // ---------------------------------------------------------------------------
  // Control-to-core command kinds
  // ---------------------------------------------------------------------------
  localparam logic [2:0] CMD_START_SNAPSHOT = 3'd0;
  localparam logic [2:0] CMD_START_RESTORE  = 3'd1;
  localparam logic [2:0] CMD_TABLE_WRITE    = 3'd2;
  localparam logic [2:0] CMD_MASK_WRITE     = 3'd3;
  localparam logic [2:0] CMD_CLEAR_DONE     = 3'd4;

endpackage
