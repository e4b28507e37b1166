package hsr_pkg;

  // Region of one tile, in quads
  localparam int QUAD_COLS = 4;
  localparam int QUAD_ROWS = 4;
  localparam int QUADS = QUAD_COLS * QUAD_ROWS;
  localparam int TILES = 8;
  localparam int BIN_QUAD_COLS = 4 * QUAD_COLS;
  localparam int BIN_QUAD_ROWS = 2 * QUAD_ROWS;

  localparam int DEPTH_W = 24;
  localparam int TAG_W = 10;
  localparam logic [DEPTH_W-1:0] DEPTH_MAX = {DEPTH_W{1'b1}};

  // Packet kinds on the rasterizer slots
  localparam logic [1:0] KIND_QUAD = 2'd0;
  localparam logic [1:0] KIND_STATE = 2'd1;
  localparam logic [1:0] KIND_BIN = 2'd2;

  // Depth functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // Bound modes
  localparam logic [1:0] BOUND_NONE = 2'd0;
  localparam logic [1:0] BOUND_GREATER_ONLY = 2'd1;
  localparam logic [1:0] BOUND_LESS_ONLY = 2'd2;
  localparam logic [1:0] BOUND_ANY = 2'd3;

  // Sample states
  localparam logic [1:0] ST_RESOLVED = 2'd0;
  localparam logic [1:0] ST_PENDING = 2'd1;
  localparam logic [1:0] ST_CONTESTED = 2'd2;
  localparam logic [1:0] ST_AMBIGUOUS = 2'd3;

  // Ordering figures of the top
  localparam int CLEAR_WAIT = 4;
  localparam int RESULT_PLACES = 16;
  localparam int RESULT_CREDITS = 6;
  localparam int ORDER_DEPTH = 32;
  localparam int SURV_FIFO_DEPTH = 4;

endpackage
