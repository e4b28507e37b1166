// Reconciler top: clocks and reset, the intake and return intake, the
// crossbar registers and spine registers of the four columns, the merge and
// the eight tiles.
//
// Column c runs on its own clock, the core clock or scan_clk<c>, and holds
// tiles c and c + 4 with the spine registers between them. The intake sits at
// the west end in column 0, and the return intake and the merge at the east
// end in column 3. In functional mode every column clock is the core clock.
module hsr_top
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic rast0_valid,
  input  logic [127:0] rast0_data,
  output logic rast0_ready,
  input  logic rast1_valid,
  input  logic [127:0] rast1_data,
  output logic rast1_ready,

  input  logic ret0_valid,
  input  logic [111:0] ret0_data,
  output logic ret0_ready,
  input  logic ret1_valid,
  input  logic [111:0] ret1_data,
  output logic ret1_ready,

  output logic surv0_valid,
  output logic [47:0] surv0_data,
  input  logic surv0_ready,
  output logic surv1_valid,
  output logic [47:0] surv1_data,
  input  logic surv1_ready,

  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic scan_en,
  // The chains are stitched in the layout, which connects scan_in and
  // drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Column clocks
  logic [3:0] column_clk;

  hsr_clock_or u_clock_or0 (
    .clk_a(clk),
    .clk_b(scan_clk0),
    .clk_out(column_clk[0])
  );

  hsr_clock_or u_clock_or1 (
    .clk_a(clk),
    .clk_b(scan_clk1),
    .clk_out(column_clk[1])
  );

  hsr_clock_or u_clock_or2 (
    .clk_a(clk),
    .clk_b(scan_clk2),
    .clk_out(column_clk[2])
  );

  hsr_clock_or u_clock_or3 (
    .clk_a(clk),
    .clk_b(scan_clk3),
    .clk_out(column_clk[3])
  );

  // Reset
  // The tiles leave reset one edge after the top, through a register in
  // their column of the spine.
  logic rst;
  logic [3:0] tile_rst;

  hsr_reset_sync u_reset_sync (
    .clk(column_clk[0]),
    .rst_n(rst_n),
    .rst(rst)
  );

  for (genvar column = 0; column < 4; column++) begin : g_tile_reset
    always_ff @(posedge column_clk[column]) begin
      tile_rst[column] <= rst;
    end
  end

  // Intake
  logic rast_ready;
  logic [1:0] quad_issue_valid;
  logic [1:0] quad_issue_clear;
  logic [1:0][2:0] quad_issue_tile;
  logic [1:0][3:0] quad_issue_index;
  logic [1:0][3:0] quad_issue_mask;
  logic [1:0][TAG_W-1:0] quad_issue_tag;
  logic [1:0][4*DEPTH_W-1:0] quad_issue_depth;
  logic [2:0] quad_issue_func;
  logic [1:0] quad_issue_bound;
  logic [TAG_W-1:0] newest_tag;
  logic bin_started;

  hsr_intake u_intake (
    .clk(column_clk[0]),
    .rst(rst),
    .scan_en(scan_en),
    .rast_valid({rast1_valid, rast0_valid}),
    .rast_data({rast1_data, rast0_data}),
    .rast_ready(rast_ready),
    .issue_valid(quad_issue_valid),
    .issue_clear(quad_issue_clear),
    .issue_tile(quad_issue_tile),
    .issue_index(quad_issue_index),
    .issue_mask(quad_issue_mask),
    .issue_tag(quad_issue_tag),
    .issue_depth(quad_issue_depth),
    .issue_func(quad_issue_func),
    .issue_bound(quad_issue_bound),
    .newest_tag(newest_tag),
    .bin_started(bin_started)
  );

  assign rast0_ready = rast_ready;
  assign rast1_ready = rast_ready;

  // Newest tag and bin start pulse along the spine, through columns 1 and 2
  // The pulse registers clear in reset, so that no bin start from before the
  // reset reaches the bin count after it.
  logic [TAG_W-1:0] newest_tag_column1;
  logic [TAG_W-1:0] newest_tag_column2;
  logic bin_started_column1;
  logic bin_started_column2;

  always_ff @(posedge column_clk[1]) begin
    newest_tag_column1 <= newest_tag;
    bin_started_column1 <= bin_started && !rst;
  end

  always_ff @(posedge column_clk[2]) begin
    newest_tag_column2 <= newest_tag_column1;
    bin_started_column2 <= bin_started_column1 && !rst;
  end

  // Quad crossbar registers
  logic [TILES-1:0] quad_valid;
  logic [TILES-1:0] quad_clear;
  logic [TILES-1:0][3:0] quad_index;
  logic [TILES-1:0][3:0] quad_mask;
  logic [TILES-1:0][TAG_W-1:0] quad_tag;
  logic [TILES-1:0][2:0] quad_func;
  logic [TILES-1:0][1:0] quad_bound;
  logic [TILES-1:0][4*DEPTH_W-1:0] quad_depth;

  hsr_quad_xbar #(
    .COLUMN(0)
  ) u_quad_xbar0 (
    .clk(column_clk[0]),
    .scan_en(scan_en),
    .issue_valid(quad_issue_valid),
    .issue_clear(quad_issue_clear),
    .issue_tile(quad_issue_tile),
    .issue_index(quad_issue_index),
    .issue_mask(quad_issue_mask),
    .issue_tag(quad_issue_tag),
    .issue_depth(quad_issue_depth),
    .issue_func(quad_issue_func),
    .issue_bound(quad_issue_bound),
    .quad_valid({quad_valid[4], quad_valid[0]}),
    .quad_clear({quad_clear[4], quad_clear[0]}),
    .quad_index({quad_index[4], quad_index[0]}),
    .quad_mask({quad_mask[4], quad_mask[0]}),
    .quad_tag({quad_tag[4], quad_tag[0]}),
    .quad_func({quad_func[4], quad_func[0]}),
    .quad_bound({quad_bound[4], quad_bound[0]}),
    .quad_depth({quad_depth[4], quad_depth[0]})
  );

  hsr_quad_xbar #(
    .COLUMN(1)
  ) u_quad_xbar1 (
    .clk(column_clk[1]),
    .scan_en(scan_en),
    .issue_valid(quad_issue_valid),
    .issue_clear(quad_issue_clear),
    .issue_tile(quad_issue_tile),
    .issue_index(quad_issue_index),
    .issue_mask(quad_issue_mask),
    .issue_tag(quad_issue_tag),
    .issue_depth(quad_issue_depth),
    .issue_func(quad_issue_func),
    .issue_bound(quad_issue_bound),
    .quad_valid({quad_valid[5], quad_valid[1]}),
    .quad_clear({quad_clear[5], quad_clear[1]}),
    .quad_index({quad_index[5], quad_index[1]}),
    .quad_mask({quad_mask[5], quad_mask[1]}),
    .quad_tag({quad_tag[5], quad_tag[1]}),
    .quad_func({quad_func[5], quad_func[1]}),
    .quad_bound({quad_bound[5], quad_bound[1]}),
    .quad_depth({quad_depth[5], quad_depth[1]})
  );

  hsr_quad_xbar #(
    .COLUMN(2)
  ) u_quad_xbar2 (
    .clk(column_clk[2]),
    .scan_en(scan_en),
    .issue_valid(quad_issue_valid),
    .issue_clear(quad_issue_clear),
    .issue_tile(quad_issue_tile),
    .issue_index(quad_issue_index),
    .issue_mask(quad_issue_mask),
    .issue_tag(quad_issue_tag),
    .issue_depth(quad_issue_depth),
    .issue_func(quad_issue_func),
    .issue_bound(quad_issue_bound),
    .quad_valid({quad_valid[6], quad_valid[2]}),
    .quad_clear({quad_clear[6], quad_clear[2]}),
    .quad_index({quad_index[6], quad_index[2]}),
    .quad_mask({quad_mask[6], quad_mask[2]}),
    .quad_tag({quad_tag[6], quad_tag[2]}),
    .quad_func({quad_func[6], quad_func[2]}),
    .quad_bound({quad_bound[6], quad_bound[2]}),
    .quad_depth({quad_depth[6], quad_depth[2]})
  );

  hsr_quad_xbar #(
    .COLUMN(3)
  ) u_quad_xbar3 (
    .clk(column_clk[3]),
    .scan_en(scan_en),
    .issue_valid(quad_issue_valid),
    .issue_clear(quad_issue_clear),
    .issue_tile(quad_issue_tile),
    .issue_index(quad_issue_index),
    .issue_mask(quad_issue_mask),
    .issue_tag(quad_issue_tag),
    .issue_depth(quad_issue_depth),
    .issue_func(quad_issue_func),
    .issue_bound(quad_issue_bound),
    .quad_valid({quad_valid[7], quad_valid[3]}),
    .quad_clear({quad_clear[7], quad_clear[3]}),
    .quad_index({quad_index[7], quad_index[3]}),
    .quad_mask({quad_mask[7], quad_mask[3]}),
    .quad_tag({quad_tag[7], quad_tag[3]}),
    .quad_func({quad_func[7], quad_func[3]}),
    .quad_bound({quad_bound[7], quad_bound[3]}),
    .quad_depth({quad_depth[7], quad_depth[3]})
  );

  // Return intake
  logic ret_ready;
  logic [1:0] ret_issue_valid;
  logic [1:0][2:0] ret_issue_tile;
  logic [1:0][3:0] ret_issue_index;
  logic [1:0][TAG_W-1:0] ret_issue_tag;
  logic [1:0][4*DEPTH_W-1:0] ret_issue_depth;
  logic [1:0] order_write;
  logic [1:0][2:0] order_tile;
  logic [7:0] order_bin;
  logic order_first;
  logic [$clog2(ORDER_DEPTH):0] order_count;
  logic [TILES-1:0] freed;

  hsr_ret_intake u_ret_intake (
    .clk(column_clk[3]),
    .rst(rst),
    .scan_en(scan_en),
    .ret_valid({ret1_valid, ret0_valid}),
    .ret_data({ret1_data, ret0_data}),
    .ret_ready(ret_ready),
    .newest_tag(newest_tag_column2),
    .bin_started(bin_started_column2),
    .order_count(order_count),
    .freed(freed),
    .issue_valid(ret_issue_valid),
    .issue_tile(ret_issue_tile),
    .issue_index(ret_issue_index),
    .issue_tag(ret_issue_tag),
    .issue_depth(ret_issue_depth),
    .order_write(order_write),
    .order_tile(order_tile),
    .order_bin(order_bin),
    .order_first(order_first)
  );

  assign ret0_ready = ret_ready;
  assign ret1_ready = ret_ready;

  // Return crossbar registers
  logic [TILES-1:0] ret_valid;
  logic [TILES-1:0][3:0] ret_index;
  logic [TILES-1:0][TAG_W-1:0] ret_tag;
  logic [TILES-1:0][4*DEPTH_W-1:0] ret_depth;

  hsr_ret_xbar #(
    .COLUMN(0)
  ) u_ret_xbar0 (
    .clk(column_clk[0]),
    .scan_en(scan_en),
    .issue_valid(ret_issue_valid),
    .issue_tile(ret_issue_tile),
    .issue_index(ret_issue_index),
    .issue_tag(ret_issue_tag),
    .issue_depth(ret_issue_depth),
    .ret_valid({ret_valid[4], ret_valid[0]}),
    .ret_index({ret_index[4], ret_index[0]}),
    .ret_tag({ret_tag[4], ret_tag[0]}),
    .ret_depth({ret_depth[4], ret_depth[0]})
  );

  hsr_ret_xbar #(
    .COLUMN(1)
  ) u_ret_xbar1 (
    .clk(column_clk[1]),
    .scan_en(scan_en),
    .issue_valid(ret_issue_valid),
    .issue_tile(ret_issue_tile),
    .issue_index(ret_issue_index),
    .issue_tag(ret_issue_tag),
    .issue_depth(ret_issue_depth),
    .ret_valid({ret_valid[5], ret_valid[1]}),
    .ret_index({ret_index[5], ret_index[1]}),
    .ret_tag({ret_tag[5], ret_tag[1]}),
    .ret_depth({ret_depth[5], ret_depth[1]})
  );

  hsr_ret_xbar #(
    .COLUMN(2)
  ) u_ret_xbar2 (
    .clk(column_clk[2]),
    .scan_en(scan_en),
    .issue_valid(ret_issue_valid),
    .issue_tile(ret_issue_tile),
    .issue_index(ret_issue_index),
    .issue_tag(ret_issue_tag),
    .issue_depth(ret_issue_depth),
    .ret_valid({ret_valid[6], ret_valid[2]}),
    .ret_index({ret_index[6], ret_index[2]}),
    .ret_tag({ret_tag[6], ret_tag[2]}),
    .ret_depth({ret_depth[6], ret_depth[2]})
  );

  hsr_ret_xbar #(
    .COLUMN(3)
  ) u_ret_xbar3 (
    .clk(column_clk[3]),
    .scan_en(scan_en),
    .issue_valid(ret_issue_valid),
    .issue_tile(ret_issue_tile),
    .issue_index(ret_issue_index),
    .issue_tag(ret_issue_tag),
    .issue_depth(ret_issue_depth),
    .ret_valid({ret_valid[7], ret_valid[3]}),
    .ret_index({ret_index[7], ret_index[3]}),
    .ret_tag({ret_tag[7], ret_tag[3]}),
    .ret_depth({ret_depth[7], ret_depth[3]})
  );

  // Merge
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0][3:0] res_index;
  logic [TILES-1:0][TAG_W-1:0] res_tag;
  logic [TILES-1:0][3:0] res_mask;
  logic [TILES-1:0] merge_credit;

  hsr_merge u_merge (
    .clk(column_clk[3]),
    .rst(rst),
    .scan_en(scan_en),
    .order_write(order_write),
    .order_tile(order_tile),
    .order_bin(order_bin),
    .order_first(order_first),
    .order_count(order_count),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_tag(res_tag),
    .res_mask(res_mask),
    .freed(freed),
    .res_credit(merge_credit),
    .surv_valid({surv1_valid, surv0_valid}),
    .surv_data({surv1_data, surv0_data}),
    .surv_ready({surv1_ready, surv0_ready})
  );

  // Result credits cross the spine through one register beside the tile
  logic [TILES-1:0] tile_credit;

  for (genvar column = 0; column < 4; column++) begin : g_credit
    always_ff @(posedge column_clk[column]) begin
      tile_credit[column] <= merge_credit[column];
      tile_credit[column+4] <= merge_credit[column+4];
    end
  end

  // Tiles
  // The tiles' chains are stitched in the layout as well.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0][7:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  hsr_tile u_tile0 (
    .clk(column_clk[0]),
    .rst(tile_rst[0]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[0]),
    .quad_valid(quad_valid[0]),
    .quad_clear(quad_clear[0]),
    .quad_index(quad_index[0]),
    .quad_mask(quad_mask[0]),
    .quad_tag(quad_tag[0]),
    .quad_func(quad_func[0]),
    .quad_bound(quad_bound[0]),
    .quad_depth(quad_depth[0]),
    .ret_valid(ret_valid[0]),
    .ret_index(ret_index[0]),
    .ret_tag(ret_tag[0]),
    .ret_depth(ret_depth[0]),
    .res_valid(res_valid[0]),
    .res_index(res_index[0]),
    .res_tag(res_tag[0]),
    .res_mask(res_mask[0]),
    .res_credit(tile_credit[0])
  );

  hsr_tile u_tile1 (
    .clk(column_clk[1]),
    .rst(tile_rst[1]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[1]),
    .quad_valid(quad_valid[1]),
    .quad_clear(quad_clear[1]),
    .quad_index(quad_index[1]),
    .quad_mask(quad_mask[1]),
    .quad_tag(quad_tag[1]),
    .quad_func(quad_func[1]),
    .quad_bound(quad_bound[1]),
    .quad_depth(quad_depth[1]),
    .ret_valid(ret_valid[1]),
    .ret_index(ret_index[1]),
    .ret_tag(ret_tag[1]),
    .ret_depth(ret_depth[1]),
    .res_valid(res_valid[1]),
    .res_index(res_index[1]),
    .res_tag(res_tag[1]),
    .res_mask(res_mask[1]),
    .res_credit(tile_credit[1])
  );

  hsr_tile u_tile2 (
    .clk(column_clk[2]),
    .rst(tile_rst[2]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[2]),
    .quad_valid(quad_valid[2]),
    .quad_clear(quad_clear[2]),
    .quad_index(quad_index[2]),
    .quad_mask(quad_mask[2]),
    .quad_tag(quad_tag[2]),
    .quad_func(quad_func[2]),
    .quad_bound(quad_bound[2]),
    .quad_depth(quad_depth[2]),
    .ret_valid(ret_valid[2]),
    .ret_index(ret_index[2]),
    .ret_tag(ret_tag[2]),
    .ret_depth(ret_depth[2]),
    .res_valid(res_valid[2]),
    .res_index(res_index[2]),
    .res_tag(res_tag[2]),
    .res_mask(res_mask[2]),
    .res_credit(tile_credit[2])
  );

  hsr_tile u_tile3 (
    .clk(column_clk[3]),
    .rst(tile_rst[3]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[3]),
    .quad_valid(quad_valid[3]),
    .quad_clear(quad_clear[3]),
    .quad_index(quad_index[3]),
    .quad_mask(quad_mask[3]),
    .quad_tag(quad_tag[3]),
    .quad_func(quad_func[3]),
    .quad_bound(quad_bound[3]),
    .quad_depth(quad_depth[3]),
    .ret_valid(ret_valid[3]),
    .ret_index(ret_index[3]),
    .ret_tag(ret_tag[3]),
    .ret_depth(ret_depth[3]),
    .res_valid(res_valid[3]),
    .res_index(res_index[3]),
    .res_tag(res_tag[3]),
    .res_mask(res_mask[3]),
    .res_credit(tile_credit[3])
  );

  hsr_tile u_tile4 (
    .clk(column_clk[0]),
    .rst(tile_rst[0]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[4]),
    .quad_valid(quad_valid[4]),
    .quad_clear(quad_clear[4]),
    .quad_index(quad_index[4]),
    .quad_mask(quad_mask[4]),
    .quad_tag(quad_tag[4]),
    .quad_func(quad_func[4]),
    .quad_bound(quad_bound[4]),
    .quad_depth(quad_depth[4]),
    .ret_valid(ret_valid[4]),
    .ret_index(ret_index[4]),
    .ret_tag(ret_tag[4]),
    .ret_depth(ret_depth[4]),
    .res_valid(res_valid[4]),
    .res_index(res_index[4]),
    .res_tag(res_tag[4]),
    .res_mask(res_mask[4]),
    .res_credit(tile_credit[4])
  );

  hsr_tile u_tile5 (
    .clk(column_clk[1]),
    .rst(tile_rst[1]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[5]),
    .quad_valid(quad_valid[5]),
    .quad_clear(quad_clear[5]),
    .quad_index(quad_index[5]),
    .quad_mask(quad_mask[5]),
    .quad_tag(quad_tag[5]),
    .quad_func(quad_func[5]),
    .quad_bound(quad_bound[5]),
    .quad_depth(quad_depth[5]),
    .ret_valid(ret_valid[5]),
    .ret_index(ret_index[5]),
    .ret_tag(ret_tag[5]),
    .ret_depth(ret_depth[5]),
    .res_valid(res_valid[5]),
    .res_index(res_index[5]),
    .res_tag(res_tag[5]),
    .res_mask(res_mask[5]),
    .res_credit(tile_credit[5])
  );

  hsr_tile u_tile6 (
    .clk(column_clk[2]),
    .rst(tile_rst[2]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[6]),
    .quad_valid(quad_valid[6]),
    .quad_clear(quad_clear[6]),
    .quad_index(quad_index[6]),
    .quad_mask(quad_mask[6]),
    .quad_tag(quad_tag[6]),
    .quad_func(quad_func[6]),
    .quad_bound(quad_bound[6]),
    .quad_depth(quad_depth[6]),
    .ret_valid(ret_valid[6]),
    .ret_index(ret_index[6]),
    .ret_tag(ret_tag[6]),
    .ret_depth(ret_depth[6]),
    .res_valid(res_valid[6]),
    .res_index(res_index[6]),
    .res_tag(res_tag[6]),
    .res_mask(res_mask[6]),
    .res_credit(tile_credit[6])
  );

  hsr_tile u_tile7 (
    .clk(column_clk[3]),
    .rst(tile_rst[3]),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(tile_scan_out[7]),
    .quad_valid(quad_valid[7]),
    .quad_clear(quad_clear[7]),
    .quad_index(quad_index[7]),
    .quad_mask(quad_mask[7]),
    .quad_tag(quad_tag[7]),
    .quad_func(quad_func[7]),
    .quad_bound(quad_bound[7]),
    .quad_depth(quad_depth[7]),
    .ret_valid(ret_valid[7]),
    .ret_index(ret_index[7]),
    .ret_tag(ret_tag[7]),
    .ret_depth(ret_depth[7]),
    .res_valid(res_valid[7]),
    .res_index(res_index[7]),
    .res_tag(res_tag[7]),
    .res_mask(res_mask[7]),
    .res_credit(tile_credit[7])
  );

endmodule
