// Return path of the tile up to the broadcast. A return is registered at the
// port and held one more cycle in a delay register, so that it always reaches
// its sample one edge after the quad path would have. While it sits in the
// delay register its direction is taken from the tile's depth function state,
// and the broadcast registers of every bank take the select, the lane's depth,
// the tag and the direction.
module hsr_ret_stage
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic ret_valid,
  input  logic [3:0] ret_index,
  input  logic [TAG_W-1:0] ret_tag,
  input  logic [4*DEPTH_W-1:0] ret_depth,

  input  logic [2:0] func,
  input  logic [TAG_W-1:0] change_tag,
  input  logic change_held,

  output logic [3:0][QUADS-1:0] bank_select,
  output logic [3:0][DEPTH_W-1:0] bank_depth,
  output logic [3:0][TAG_W-1:0] bank_tag,
  output logic [3:0][DIR_W-1:0] bank_dir,

  output logic settle_valid,
  output logic [3:0] settle_index,
  output logic [TAG_W-1:0] settle_tag
);

  // Input register
  logic in_valid;
  logic [3:0] in_index;
  logic [TAG_W-1:0] in_tag;
  logic [4*DEPTH_W-1:0] in_depth;
  logic in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ret_valid;
    end
  end

  hsr_clock_gate u_in_gate (
    .clk(clk),
    .enable(ret_valid),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_index <= ret_index;
    in_tag <= ret_tag;
    in_depth <= ret_depth;
  end

  // Delay register
  logic delay_valid;
  logic [3:0] delay_index;
  logic [TAG_W-1:0] delay_tag;
  logic [4*DEPTH_W-1:0] delay_depth;
  logic delay_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= in_valid;
    end
  end

  hsr_clock_gate u_delay_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_index <= in_index;
    delay_tag <= in_tag;
    delay_depth <= in_depth;
  end

  // Direction
  logic [TAG_W-1:0] change_lead;
  logic older;
  logic [DIR_W-1:0] direction;

  assign change_lead = change_tag - delay_tag;
  assign older = change_held && change_lead != '0 && !change_lead[TAG_W-1];
  assign direction = older ? '0 : func_direction(func);

  // Select
  logic [QUADS-1:0] index_select;

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      index_select[q] = delay_index == 4'(q);
    end
  end

  // Broadcast registers, one set per bank
  for (genvar lane = 0; lane < 4; lane++) begin : g_bank
    logic [QUADS-1:0] select;
    logic [DEPTH_W-1:0] depth;
    logic [TAG_W-1:0] tag;
    logic [DIR_W-1:0] dir;
    logic bank_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        select <= '0;
      end else begin
        select <= index_select & {QUADS{delay_valid}};
      end
    end

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(delay_valid),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      depth <= delay_depth[lane*DEPTH_W +: DEPTH_W];
      tag <= delay_tag;
      dir <= direction;
    end

    assign bank_select[lane] = select;
    assign bank_depth[lane] = depth;
    assign bank_tag[lane] = tag;
    assign bank_dir[lane] = dir;
  end

  // Index and tag for the result entry
  logic settle_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= delay_valid;
    end
  end

  hsr_clock_gate u_settle_gate (
    .clk(clk),
    .enable(delay_valid),
    .test_enable(scan_en),
    .gated_clk(settle_clk)
  );

  always_ff @(posedge settle_clk) begin
    settle_index <= delay_index;
    settle_tag <= delay_tag;
  end

endmodule
