// Quad path of the tile up to the broadcast. A quad or clear is registered at
// the port, then each lane gets its range [a, b] from the bound mode and its
// own copy of the one-hot select, masked by coverage, in one set of broadcast
// registers per bank. The tile's depth function state is updated from each
// quad as it leaves the input register, and the return stage reads it.
module hsr_quad_stage
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic quad_valid,
  input  logic quad_clear,
  input  logic [3:0] quad_index,
  input  logic [3:0] quad_mask,
  input  logic [TAG_W-1:0] quad_tag,
  input  logic [2:0] quad_func,
  input  logic [1:0] quad_bound,
  input  logic [4*DEPTH_W-1:0] quad_depth,

  output logic [3:0] bank_reset,
  output logic [3:0][QUADS-1:0] bank_select,
  output logic [3:0][DEPTH_W-1:0] bank_low,
  output logic [3:0][DEPTH_W-1:0] bank_high,
  output logic [3:0][TAG_W-1:0] bank_tag,
  output logic [3:0][2:0] bank_func,
  output logic [3:0] bank_clear,

  output logic [2:0] func,
  output logic [TAG_W-1:0] change_tag,
  output logic change_held
);

  // Input register
  logic in_valid;
  logic in_clear;
  logic [3:0] in_index;
  logic [3:0] in_mask;
  logic [TAG_W-1:0] in_tag;
  logic [2:0] in_func;
  logic [1:0] in_bound;
  logic [4*DEPTH_W-1:0] in_depth;
  logic in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= quad_valid;
    end
  end

  hsr_clock_gate u_in_gate (
    .clk(clk),
    .enable(quad_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_clear <= quad_clear;
    in_index <= quad_index;
    in_mask <= quad_mask;
    in_tag <= quad_tag;
    in_func <= quad_func;
    in_bound <= quad_bound;
    in_depth <= quad_depth;
  end

  // Depth function state
  logic update;
  logic change;
  logic [TAG_W-1:0] change_age;

  assign update = in_valid && !in_clear;
  assign change = update && in_func != func;
  assign change_age = in_tag - change_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      func <= FUNC_LESS;
      change_held <= 1'b0;
    end else if (change) begin
      func <= in_func;
      change_held <= 1'b1;
    end else if (update && change_held && change_age[TAG_W-1]) begin
      change_held <= 1'b0;
    end
  end

  // The change tag is read only while change_held is set, so it has no reset
  always_ff @(posedge clk) begin
    if (change) begin
      change_tag <= in_tag;
    end
  end

  // Range ends opened by the bound mode
  logic low_open;
  logic high_open;

  assign low_open = in_bound == BOUND_LESS_ONLY || in_bound == BOUND_ANY;
  assign high_open = in_bound == BOUND_GREATER_ONLY || in_bound == BOUND_ANY;

  // Select
  logic [QUADS-1:0] index_select;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      index_select[q] = in_index == 4'(q);
    end
  end

  // Broadcast registers, one set per bank
  for (genvar lane = 0; lane < 4; lane++) begin : g_bank
    logic [DEPTH_W-1:0] depth;
    logic reset;
    logic [QUADS-1:0] select;
    logic clear;
    logic [DEPTH_W-1:0] low;
    logic [DEPTH_W-1:0] high;
    logic [TAG_W-1:0] tag;
    logic [2:0] function_code;
    logic bank_clk;

    assign depth = in_depth[lane*DEPTH_W +: DEPTH_W];

    always_ff @(posedge clk) begin
      if (rst) begin
        select <= '0;
        clear <= 1'b0;
      end else begin
        select <= index_select & {QUADS{update && in_mask[lane]}};
        clear <= in_valid && in_clear;
      end
    end

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    // A clear carries its depth in lane 0 and the low end register takes it
    // to the bank, which has no other use for that register during a clear.
    always_ff @(posedge bank_clk) begin
      if (in_clear) begin
        low <= in_depth[DEPTH_W-1:0];
      end else if (low_open) begin
        low <= '0;
      end else begin
        low <= depth;
      end
      high <= high_open ? DEPTH_MAX : depth;
      tag <= in_tag;
      function_code <= in_func;
    end

    // The bank takes the reset one edge after the port, from a copy of its
    // own. This keeps the reset port off the bank's update paths, and no
    // quad or return can reach a sample before that edge.
    always_ff @(posedge clk) begin
      reset <= rst;
    end

    assign bank_reset[lane] = reset;
    assign bank_select[lane] = select;
    assign bank_clear[lane] = clear;
    assign bank_low[lane] = low;
    assign bank_high[lane] = high;
    assign bank_tag[lane] = tag;
    assign bank_func[lane] = function_code;
  end

endmodule
