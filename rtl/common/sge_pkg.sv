// =====================================================================
// sge_pkg.sv
// Shared widths, formats and sizes of Alee-SGE
// =====================================================================

package sge_pkg;

  // ------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------
  localparam int ENGINES       = 8;
  localparam int STAGE_DEPTH   = 3;
  localparam int LANDING_DEPTH = 6;
  localparam int DSP_SLOTS     = 4;
  localparam int WR_CREDITS    = 3;
  localparam int CPL_CREDITS   = 2;
  localparam int QUEUE_ENTRIES = 128;
  localparam int RSP_ENTRIES   = 128;
  localparam int WR_ENTRIES    = 64;
  localparam int READ_CAP      = 120;

  // ------------------------------------------------------------------
  // Widths
  // ------------------------------------------------------------------
  localparam int BEAT_W     = 256;
  localparam int ADDR_W     = 48;
  localparam int BEAT_ADDR_W = 43;
  localparam int DESC_W     = 256;
  localparam int DSP_W      = 144;
  localparam int CTX_W      = 128;
  localparam int CPL_W      = 80;
  localparam int CPL_REC_W  = 88;
  localparam int TAG_W      = 8;
  localparam int SEQ_W      = 8;
  localparam int RING_W     = 32;
  localparam int OFFSET_W   = 30;

  // ------------------------------------------------------------------
  // Completion status
  // ------------------------------------------------------------------
  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_ABORT = 2'd2;

  // ------------------------------------------------------------------
  // Ring operations
  // ------------------------------------------------------------------
  localparam logic [1:0] RING_READ  = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RDATA = 2'd2;
  localparam logic [1:0] RING_WACK  = 2'd3;

  // ------------------------------------------------------------------
  // CRC32C
  // ------------------------------------------------------------------
  localparam logic [31:0] CRC_POLY_REFLECTED = 32'h82F63B78;
  localparam logic [31:0] CRC_INIT           = 32'hFFFFFFFF;

endpackage
