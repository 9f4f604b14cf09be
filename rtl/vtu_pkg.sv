// ============================================================================
// vtu_pkg.sv: widths and constants shared by the VTU units
// ============================================================================

package vtu_pkg;

  // ------------------------------------------------------------------ sizing
  localparam int PIPES           = 2;
  localparam int LANES           = 8;
  localparam int RAYS            = 8;
  localparam int SLOTS           = 16;
  localparam int REQUEST_CREDITS = 4;
  localparam int RESULT_CREDITS  = 3;
  localparam int FILL_CREDITS    = 8;
  localparam int EXIT_BOUND      = 3;

  // ------------------------------------------------------------------ ports
  localparam int RAY_W    = 288;
  localparam int REQ_W    = 64;
  localparam int FILL_W   = 256;
  localparam int RESULT_W = 128;
  localparam int DISP_W   = 320;
  localparam int RES_W    = 145;
  localparam int ADDR_W   = 48;
  localparam int TOP_SCAN = 36;
  localparam int LANE_SCAN = 4;

  // ------------------------------------------------------------------ fixed point
  localparam int TIME_W   = 32;
  localparam int DELTA_W  = 25;
  localparam int TAU_W    = 40;
  localparam int CELL_W   = 9;
  localparam int BRICK_W  = 6;
  localparam int DEPTH_W  = 24;
  localparam int STEP_W   = 16;

  localparam logic [TIME_W-1:0] TIME_NEVER = '1;

  // ------------------------------------------------------------------ fills
  localparam int FILL_BEATS = 18;
  localparam int BRICK_BYTES = 576;

  // ------------------------------------------------------------------ lane internals
  localparam int RAY_INDEX_W = 3;
  localparam int SLOT_W      = 4;
  localparam int TAG_W       = ADDR_W;
  localparam int SUMMARY_W   = 64;
  localparam int REQ_QUEUE   = 8;
  localparam int RES_QUEUE   = 8;

  typedef enum logic [1:0] {
    OUTCOME_PARK  = 2'd0,
    OUTCOME_READY = 2'd1,
    OUTCOME_NEXT  = 2'd2,
    OUTCOME_DONE  = 2'd3
  } entry_outcome_t;

  // ------------------------------------------------------------------ numerics
  localparam logic [23:0] LOG2E            = 24'hB8AA3B;
  localparam logic [7:0]  ORIGIN_EXP_LIMIT = 8'd140;
  localparam int          CONFIG_W         = 106;

  localparam logic [31:0] F32_ONE          = 32'h3F80_0000;
  localparam logic [31:0] F32_INF          = 32'h7F80_0000;
  localparam logic [31:0] F32_QNAN         = 32'h7FC0_0000;

  // ------------------------------------------------------------------ top reset
  localparam int          RESET_DRAIN      = 7;

endpackage
