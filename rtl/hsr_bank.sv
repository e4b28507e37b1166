// One bank holds one lane of every quad in the tile, a sample per quad index.
// The quad and the return each read their own sample through a one-hot read
// port, the compare and update logic is built once here, and the results go
// back to the samples on a quad bus and a return bus. When both requests
// select one sample, the return is applied first: we test the quad against
// every interval the return can leave, and the return's outcome picks one.
module hsr_bank
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [QUADS-1:0] quad_select,
  input  logic [DEPTH_W-1:0] quad_low,
  input  logic [DEPTH_W-1:0] quad_high,
  input  logic [TAG_W-1:0] quad_tag,
  input  logic [2:0] quad_func,

  input  logic clear,
  input  logic [DEPTH_W-1:0] clear_depth,

  input  logic [QUADS-1:0] ret_select,
  input  logic [DEPTH_W-1:0] ret_depth,
  input  logic [TAG_W-1:0] ret_tag,
  input  logic [DIR_W-1:0] ret_dir,

  output logic survive
);

  // Quad outcome bits
  localparam int OUT_KILL = 0;
  localparam int OUT_ACCEPT = 1;
  localparam int OUT_TAKE_LOW = 2;
  localparam int OUT_TAKE_HIGH = 3;
  localparam int OUT_CONTEST = 4;
  localparam int OUT_W = 5;

  // Quad update of one interval. A merge into a resolved sample takes the
  // quad's end or keeps the point without a compare, because the quad range
  // then contains that point.
  function automatic logic [OUT_W-1:0] quad_outcome(
    input logic [RULE_W-1:0] rule,
    input logic resolved,
    input logic low_above,
    input logic low_at_high,
    input logic low_at_low,
    input logic low_below_min,
    input logic high_below,
    input logic high_at_low,
    input logic high_below_max
  );
    logic above;
    logic below;
    logic point;
    logic kill;
    logic accept;
    logic merge;
    logic low_merge;
    logic high_merge;
    logic [OUT_W-1:0] outcome;
    above = low_above || (low_at_high && rule[RULE_ABOVE_EQUAL]);
    below = high_below || (high_at_low && rule[RULE_BELOW_EQUAL]);
    point = low_at_high && low_at_low && high_at_low;
    kill = (above && rule[RULE_KILL_ABOVE]) || (below && rule[RULE_KILL_BELOW]) || (point && rule[RULE_KILL_POINT]) || rule[RULE_KILL_ALL];
    accept = !kill && ((above && rule[RULE_ACCEPT_ABOVE]) || (below && rule[RULE_ACCEPT_BELOW]) || rule[RULE_ACCEPT_ALL]);
    merge = !kill && !accept;
    low_merge = (resolved || low_below_min) ? rule[RULE_LOW_MIN] : rule[RULE_LOW_MAX];
    high_merge = (resolved || !high_below_max) ? rule[RULE_HIGH_MAX] : rule[RULE_HIGH_MIN];
    outcome[OUT_KILL] = kill;
    outcome[OUT_ACCEPT] = accept;
    outcome[OUT_TAKE_LOW] = accept || (merge && low_merge);
    outcome[OUT_TAKE_HIGH] = accept || (merge && high_merge);
    outcome[OUT_CONTEST] = resolved && rule[RULE_CONTEST];
    return outcome;
  endfunction

  // Samples
  logic [DEPTH_W-1:0] sample_zmin [QUADS];
  logic [DEPTH_W-1:0] sample_zmax [QUADS];
  logic [TAG_W-1:0] sample_tag [QUADS];
  logic [1:0] sample_state [QUADS];
  logic load;
  logic [DEPTH_W-1:0] quad_zmin_write;
  logic [DEPTH_W-1:0] quad_zmax_write;
  logic [TAG_W-1:0] quad_tag_write;
  logic [1:0] quad_state_write;
  logic [DEPTH_W-1:0] ret_zmin_write;
  logic [DEPTH_W-1:0] ret_zmax_write;
  logic [1:0] ret_state_write;

  for (genvar q = 0; q < QUADS; q++) begin : g_sample
    hsr_sample u_sample (
      .clk(clk),
      .scan_en(scan_en),
      .quad_write(quad_select[q] && !load),
      .ret_write(ret_select[q] || load),
      .tag_write(quad_select[q] || load),
      .quad_zmin(quad_zmin_write),
      .quad_zmax(quad_zmax_write),
      .quad_tag(quad_tag_write),
      .quad_state(quad_state_write),
      .ret_zmin(ret_zmin_write),
      .ret_zmax(ret_zmax_write),
      .ret_state(ret_state_write),
      .zmin(sample_zmin[q]),
      .zmax(sample_zmax[q]),
      .tag(sample_tag[q]),
      .state(sample_state[q])
    );
  end

  // Read ports
  logic [DEPTH_W-1:0] zmin;
  logic [DEPTH_W-1:0] zmax;
  logic [TAG_W-1:0] tag;
  logic [1:0] state;
  logic [DEPTH_W-1:0] ret_zmin;
  logic [DEPTH_W-1:0] ret_zmax;
  logic [TAG_W-1:0] ret_tag_read;
  logic [1:0] ret_state;

  always_comb begin
    zmin = '0;
    zmax = '0;
    tag = '0;
    state = '0;
    ret_zmin = '0;
    ret_zmax = '0;
    ret_tag_read = '0;
    ret_state = '0;
    for (int q = 0; q < QUADS; q++) begin
      zmin = zmin | (sample_zmin[q] & {DEPTH_W{quad_select[q]}});
      zmax = zmax | (sample_zmax[q] & {DEPTH_W{quad_select[q]}});
      tag = tag | (sample_tag[q] & {TAG_W{quad_select[q]}});
      state = state | (sample_state[q] & {2{quad_select[q]}});
      ret_zmin = ret_zmin | (sample_zmin[q] & {DEPTH_W{ret_select[q]}});
      ret_zmax = ret_zmax | (sample_zmax[q] & {DEPTH_W{ret_select[q]}});
      ret_tag_read = ret_tag_read | (sample_tag[q] & {TAG_W{ret_select[q]}});
      ret_state = ret_state | (sample_state[q] & {2{ret_select[q]}});
    end
  end

  // Reset loads every sample like a clear to the far depth
  logic [DEPTH_W-1:0] load_depth;

  assign load = rst || clear;

  always_comb begin
    if (rst) begin
      load_depth = DEPTH_MAX;
    end else if (clear) begin
      load_depth = clear_depth;
    end else begin
      load_depth = ret_depth;
    end
  end

  // Return settle
  logic ret_any;
  logic depth_below_max;
  logic depth_at_max;
  logic depth_above_min;
  logic depth_at_min;
  logic tag_match;
  logic pending;
  logic contested;
  logic ambiguous;
  logic owner;
  logic directed;
  logic less_pass;
  logic greater_pass;
  logic passed;
  logic in_range;
  logic settle_depth;
  logic settle_max;
  logic settle_min;
  logic settle_open;
  logic settled;

  assign ret_any = |ret_select;
  assign depth_below_max = ret_depth < ret_zmax;
  assign depth_at_max = ret_depth == ret_zmax;
  assign depth_above_min = ret_depth > ret_zmin;
  assign depth_at_min = ret_depth == ret_zmin;
  assign tag_match = ret_tag == ret_tag_read;
  assign pending = ret_state == ST_PENDING;
  assign contested = ret_state == ST_CONTESTED;
  assign ambiguous = ret_state == ST_AMBIGUOUS;
  assign owner = ret_any && tag_match;
  assign directed = ret_dir[DIR_LESS] || ret_dir[DIR_GREATER];
  assign less_pass = depth_below_max || (ret_dir[DIR_OR_EQUAL] && depth_at_max);
  assign greater_pass = depth_above_min || (ret_dir[DIR_OR_EQUAL] && depth_at_min);
  assign passed = (ret_dir[DIR_LESS] && less_pass) || (ret_dir[DIR_GREATER] && greater_pass);
  assign in_range = (depth_above_min || depth_at_min) && (depth_below_max || depth_at_max);
  assign settle_depth = owner && (pending || (contested && passed));
  assign settle_max = owner && contested && ret_dir[DIR_LESS] && !less_pass;
  assign settle_min = owner && contested && ret_dir[DIR_GREATER] && !greater_pass;
  assign settle_open = owner && contested && !directed;
  assign settled = settle_depth || settle_max || settle_min;

  assign survive = ret_any && ((tag_match && (pending || (contested && (passed || (!directed && in_range))))) || (ambiguous && in_range));

  // Return bus, which also carries the clear
  assign ret_zmin_write = (load || settle_depth) ? load_depth : (settle_max ? ret_zmax : ret_zmin);
  assign ret_zmax_write = (load || settle_depth) ? load_depth : (settle_min ? ret_zmin : ret_zmax);
  assign ret_state_write = (load || settled) ? ST_RESOLVED : (settle_open ? ST_AMBIGUOUS : ret_state);

  // Quad against its own interval and against the three points a return
  // can leave
  logic [RULE_W-1:0] quad_rule;
  logic low_above_max;
  logic low_at_max;
  logic low_above_min;
  logic low_at_min;
  logic high_below_min;
  logic high_at_min;
  logic high_below_max;
  logic high_at_max;
  logic low_above_depth;
  logic low_at_depth;
  logic high_below_depth;
  logic high_at_depth;

  assign quad_rule = func_rule(quad_func);
  assign low_above_max = quad_low > zmax;
  assign low_at_max = quad_low == zmax;
  assign low_above_min = quad_low > zmin;
  assign low_at_min = quad_low == zmin;
  assign high_below_min = quad_high < zmin;
  assign high_at_min = quad_high == zmin;
  assign high_below_max = quad_high < zmax;
  assign high_at_max = quad_high == zmax;
  assign low_above_depth = quad_low > ret_depth;
  assign low_at_depth = quad_low == ret_depth;
  assign high_below_depth = quad_high < ret_depth;
  assign high_at_depth = quad_high == ret_depth;

  logic [OUT_W-1:0] outcome_own;
  logic [OUT_W-1:0] outcome_depth;
  logic [OUT_W-1:0] outcome_max;
  logic [OUT_W-1:0] outcome_min;

  assign outcome_own = quad_outcome(quad_rule, state == ST_RESOLVED, low_above_max, low_at_max, low_at_min, !low_above_min && !low_at_min, high_below_min, high_at_min, high_below_max);
  assign outcome_depth = quad_outcome(quad_rule, 1'b1, low_above_depth, low_at_depth, low_at_depth, 1'b0, high_below_depth, high_at_depth, 1'b0);
  assign outcome_max = quad_outcome(quad_rule, 1'b1, low_above_max, low_at_max, low_at_max, 1'b0, high_below_max, high_at_max, 1'b0);
  assign outcome_min = quad_outcome(quad_rule, 1'b1, low_above_min, low_at_min, low_at_min, 1'b0, high_below_min, high_at_min, 1'b0);

  // The return's outcome picks the quad's
  logic meet;
  logic [OUT_W-1:0] outcome;

  assign meet = |(quad_select & ret_select);

  always_comb begin
    if (meet && settle_depth) begin
      outcome = outcome_depth;
    end else if (meet && settle_max) begin
      outcome = outcome_max;
    end else if (meet && settle_min) begin
      outcome = outcome_min;
    end else begin
      outcome = outcome_own;
    end
  end

  // Quad bus
  logic [DEPTH_W-1:0] base_min;
  logic [DEPTH_W-1:0] base_max;
  logic [1:0] base_state;

  assign base_min = meet ? ret_zmin_write : zmin;
  assign base_max = meet ? ret_zmax_write : zmax;
  assign base_state = meet ? ret_state_write : state;
  assign quad_zmin_write = outcome[OUT_TAKE_LOW] ? quad_low : base_min;
  assign quad_zmax_write = outcome[OUT_TAKE_HIGH] ? quad_high : base_max;
  assign quad_tag_write = load ? '0 : (outcome[OUT_KILL] ? tag : quad_tag);

  always_comb begin
    if (outcome[OUT_ACCEPT]) begin
      quad_state_write = ST_PENDING;
    end else if (outcome[OUT_KILL]) begin
      quad_state_write = base_state;
    end else if (outcome[OUT_CONTEST]) begin
      quad_state_write = ST_CONTESTED;
    end else begin
      quad_state_write = ST_AMBIGUOUS;
    end
  end

endmodule
