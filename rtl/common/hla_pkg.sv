// -----------------------------------------------------------------------------
// hla_pkg.sv: engine-wide sizes, codes and formats
// -----------------------------------------------------------------------------

package hla_pkg;

  // sizing
  localparam int HOPS          = 4;
  localparam int SLICES        = 4;
  localparam int SETS          = 128;
  localparam int SET_W         = 7;
  localparam int SLOT_W        = 8;
  localparam int TAG_W         = 16;
  localparam int KEY_W         = 104;
  localparam int SEQ_W         = 32;
  localparam int LOSS_W        = 12;
  localparam int AGE_W         = 2;
  localparam int BIN_W         = 3;
  localparam int BINS          = 8;
  localparam int COUNT_W       = 13;
  localparam int DEPTH_W       = 24;
  localparam int ENTRY_W       = 64;
  localparam int ROW_W         = 128;
  localparam int RETURN_W      = ENTRY_W + 4 * ROW_W;
  localparam int RET_BEAT_W    = 192;
  localparam int REQ_W         = 88;
  localparam int RETURN_SLOTS  = 6;

  // flow-table entry fields
  localparam int E_SEQ_LO      = 0;
  localparam int E_TAG_LO      = 32;
  localparam int E_LOSS_LO     = 48;
  localparam int E_AGE_LO      = 60;
  localparam int E_RECENT      = 62;
  localparam int E_VALID       = 63;

  // request operations
  localparam logic [1:0] OP_RECORD = 2'd0;
  localparam logic [1:0] OP_SWEEP  = 2'd1;
  localparam logic [1:0] OP_FLUSH  = 2'd2;

  // decision kinds
  localparam logic [2:0] DEC_HIT    = 3'd0;
  localparam logic [2:0] DEC_INSERT = 3'd1;
  localparam logic [2:0] DEC_EVICT  = 3'd2;
  localparam logic [2:0] DEC_AGEOUT = 3'd3;
  localparam logic [2:0] DEC_FLUSH  = 3'd4;

  // export reasons
  localparam logic [1:0] REASON_EVICT  = 2'd1;
  localparam logic [1:0] REASON_AGEOUT = 2'd2;
  localparam logic [1:0] REASON_FLUSH  = 2'd3;

endpackage
