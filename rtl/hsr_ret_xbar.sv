// Return crossbar registers of one column, beside tiles COLUMN and COLUMN + 4
module hsr_ret_xbar
  import hsr_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic clk,
  input  logic scan_en,

  input  logic [1:0] issue_valid,
  input  logic [1:0][2:0] issue_tile,
  input  logic [1:0][3:0] issue_index,
  input  logic [1:0][TAG_W-1:0] issue_tag,
  input  logic [1:0][4*DEPTH_W-1:0] issue_depth,

  // [0] drives the upper tile, [1] the lower one
  output logic [1:0] ret_valid,
  output logic [1:0][3:0] ret_index,
  output logic [1:0][TAG_W-1:0] ret_tag,
  output logic [1:0][4*DEPTH_W-1:0] ret_depth
);

  for (genvar row = 0; row < 2; row++) begin : g_row
    localparam logic [2:0] TILE = 3'(4 * row + COLUMN);

    // When both buses name this tile, the return intake has split the pair
    // and bus 0 goes first
    logic [1:0] hit;
    logic gated_clk;
    logic valid;
    logic [3:0] index;
    logic [TAG_W-1:0] tag;
    logic [4*DEPTH_W-1:0] depth;

    assign hit[0] = issue_valid[0] && issue_tile[0] == TILE;
    assign hit[1] = issue_valid[1] && issue_tile[1] == TILE;

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(|hit),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge clk) begin
      valid <= |hit;
    end

    always_ff @(posedge gated_clk) begin
      if (hit[0]) begin
        index <= issue_index[0];
        tag <= issue_tag[0];
        depth <= issue_depth[0];
      end else begin
        index <= issue_index[1];
        tag <= issue_tag[1];
        depth <= issue_depth[1];
      end
    end

    assign ret_valid[row] = valid;
    assign ret_index[row] = index;
    assign ret_tag[row] = tag;
    assign ret_depth[row] = depth;
  end

endmodule
