// ============================================================================
// sdi_pkg.sv  Shared widths and hub link field positions
// ============================================================================

package sdi_pkg;

  // ---- Sizes ---------------------------------------------------------------
  localparam int XB_WIDTH       = 168;
  localparam int FT_EAST_WIDTH  = 66;
  localparam int FT_WEST_WIDTH  = 34;
  localparam int EXT_CREDITS    = 16;
  localparam int INS_CREDITS    = 256;

  // ---- Up bundle, toward the hub -------------------------------------------
  localparam int UP_WIDTH       = 72;
  localparam int UP_EXT_VALID   = 0;
  localparam int UP_EXT_DATA    = 1;     // 32 bits
  localparam int UP_EXT_LAST    = 33;
  localparam int UP_EXT_PORT    = 34;    // 2 bits
  localparam int UP_RSP_VALID   = 36;
  localparam int UP_RSP_DATA    = 37;    // 32 bits
  localparam int UP_ICR_VALID   = 69;
  localparam int UP_ICR_PORT    = 70;    // 2 bits

  // ---- Down bundle, away from the hub --------------------------------------
  localparam int DN_WIDTH       = 90;
  localparam int DN_INS_VALID   = 0;
  localparam int DN_INS_DATA    = 1;     // 32 bits
  localparam int DN_INS_LAST    = 33;
  localparam int DN_INS_PORT    = 34;    // 2 bits
  localparam int DN_REQ_VALID   = 36;
  localparam int DN_REQ_WRITE   = 37;
  localparam int DN_REQ_PORT    = 38;    // 2 bits
  localparam int DN_REQ_ADDR    = 40;    // 10 bits
  localparam int DN_REQ_DATA    = 50;    // 32 bits
  localparam int DN_ECR_VALID   = 82;
  localparam int DN_ECR_PORT    = 83;    // 2 bits
  localparam int DN_ECR_COUNT   = 85;    // 2 bits
  localparam int DN_SB_LINE     = 87;
  localparam int DN_SB_FRAME    = 88;
  localparam int DN_SB_RESET    = 89;

endpackage
