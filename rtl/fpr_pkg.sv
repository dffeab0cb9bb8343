// ======================================================================
//  fpr_pkg.sv
//  Resolver sizes and packet codes
// ======================================================================

package fpr_pkg;

  // ====================================================================
  //  Sizes
  // ====================================================================

  localparam int SLOTS       = 10;
  localparam int QUEUE_DEPTH = 16;
  localparam int INSTANCES   = 64;
  localparam int LOOP_NETS   = 128;
  localparam int TILES       = 8;
  localparam int TILE_LANES  = 16;
  localparam int MACROS      = 11;

  // ====================================================================
  //  Host input packet types
  // ====================================================================

  localparam logic [3:0] TYPE_VALUE_WRITE    = 4'h1;
  localparam logic [3:0] TYPE_RESOLVE        = 4'h2;
  localparam logic [3:0] TYPE_PROGRAM_WRITE  = 4'h3;
  localparam logic [3:0] TYPE_REGISTER_WRITE = 4'h4;
  localparam logic [3:0] TYPE_STATUS_REQUEST = 4'h5;

  // ====================================================================
  //  Host output packet types
  // ====================================================================

  localparam logic [3:0] TYPE_RESULT = 4'h1;
  localparam logic [3:0] TYPE_STATUS = 4'h2;

  // ====================================================================
  //  Reset values
  // ====================================================================

  localparam logic [7:0] DEFAULT_ROUND_LIMIT = 8'd255;

endpackage
