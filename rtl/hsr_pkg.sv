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

  // Return direction bits, set by the tile from its depth function state.
  // A return with neither LESS nor GREATER set is undirected.
  localparam int DIR_W = 3;
  localparam int DIR_LESS = 0;
  localparam int DIR_GREATER = 1;
  localparam int DIR_OR_EQUAL = 2;

  // Quad test bits of a depth function, decoded once per bank. "Above" is
  // the low end a against the sample's zmax, "below" the high end b against
  // its zmin, and the point is a = b = zmin = zmax.
  localparam int RULE_W = 14;
  localparam int RULE_ABOVE_EQUAL = 0;
  localparam int RULE_BELOW_EQUAL = 1;
  localparam int RULE_KILL_ABOVE = 2;
  localparam int RULE_KILL_BELOW = 3;
  localparam int RULE_KILL_POINT = 4;
  localparam int RULE_KILL_ALL = 5;
  localparam int RULE_ACCEPT_ABOVE = 6;
  localparam int RULE_ACCEPT_BELOW = 7;
  localparam int RULE_ACCEPT_ALL = 8;
  localparam int RULE_CONTEST = 9;
  localparam int RULE_LOW_MIN = 10;
  localparam int RULE_LOW_MAX = 11;
  localparam int RULE_HIGH_MIN = 12;
  localparam int RULE_HIGH_MAX = 13;

  // Direction of a depth function's class
  function automatic logic [DIR_W-1:0] func_direction(input logic [2:0] func);
    logic [DIR_W-1:0] direction;
    direction = '0;
    direction[DIR_LESS] = (func == FUNC_LESS) || (func == FUNC_LEQUAL);
    direction[DIR_GREATER] = (func == FUNC_GREATER) || (func == FUNC_GEQUAL);
    direction[DIR_OR_EQUAL] = (func == FUNC_LEQUAL) || (func == FUNC_GEQUAL);
    return direction;
  endfunction

  // Quad test bits of a depth function
  function automatic logic [RULE_W-1:0] func_rule(input logic [2:0] func);
    logic [RULE_W-1:0] rule;
    rule = '0;
    case (func)
      FUNC_NEVER: begin
        rule[RULE_KILL_ALL] = 1'b1;
      end
      FUNC_LESS: begin
        rule[RULE_ABOVE_EQUAL] = 1'b1;
        rule[RULE_KILL_ABOVE] = 1'b1;
        rule[RULE_ACCEPT_BELOW] = 1'b1;
        rule[RULE_CONTEST] = 1'b1;
        rule[RULE_LOW_MIN] = 1'b1;
        rule[RULE_HIGH_MIN] = 1'b1;
      end
      FUNC_EQUAL: begin
        rule[RULE_KILL_ABOVE] = 1'b1;
        rule[RULE_KILL_BELOW] = 1'b1;
      end
      FUNC_LEQUAL: begin
        rule[RULE_BELOW_EQUAL] = 1'b1;
        rule[RULE_KILL_ABOVE] = 1'b1;
        rule[RULE_ACCEPT_BELOW] = 1'b1;
        rule[RULE_CONTEST] = 1'b1;
        rule[RULE_LOW_MIN] = 1'b1;
        rule[RULE_HIGH_MIN] = 1'b1;
      end
      FUNC_GREATER: begin
        rule[RULE_BELOW_EQUAL] = 1'b1;
        rule[RULE_KILL_BELOW] = 1'b1;
        rule[RULE_ACCEPT_ABOVE] = 1'b1;
        rule[RULE_CONTEST] = 1'b1;
        rule[RULE_LOW_MAX] = 1'b1;
        rule[RULE_HIGH_MAX] = 1'b1;
      end
      FUNC_NOTEQUAL: begin
        rule[RULE_KILL_POINT] = 1'b1;
        rule[RULE_ACCEPT_ABOVE] = 1'b1;
        rule[RULE_ACCEPT_BELOW] = 1'b1;
        rule[RULE_LOW_MIN] = 1'b1;
        rule[RULE_HIGH_MAX] = 1'b1;
      end
      FUNC_GEQUAL: begin
        rule[RULE_ABOVE_EQUAL] = 1'b1;
        rule[RULE_KILL_BELOW] = 1'b1;
        rule[RULE_ACCEPT_ABOVE] = 1'b1;
        rule[RULE_CONTEST] = 1'b1;
        rule[RULE_LOW_MAX] = 1'b1;
        rule[RULE_HIGH_MAX] = 1'b1;
      end
      FUNC_ALWAYS: begin
        rule[RULE_ACCEPT_ALL] = 1'b1;
      end
    endcase
    return rule;
  endfunction

endpackage
