// Reconciler tile: the quad and return stages, four banks of samples (bank i
// holds lane i of every quad), and the result gather and queue
module hsr_tile
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic scan_en,
  // Scan is stitched in the layout, which drives scan_out from the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input  logic quad_valid,
  input  logic quad_clear,
  input  logic [3:0] quad_index,
  input  logic [3:0] quad_mask,
  input  logic [TAG_W-1:0] quad_tag,
  input  logic [2:0] quad_func,
  input  logic [1:0] quad_bound,
  input  logic [4*DEPTH_W-1:0] quad_depth,

  input  logic ret_valid,
  input  logic [3:0] ret_index,
  input  logic [TAG_W-1:0] ret_tag,
  input  logic [4*DEPTH_W-1:0] ret_depth,

  output logic res_valid,
  output logic [3:0] res_index,
  output logic [TAG_W-1:0] res_tag,
  output logic [3:0] res_mask,
  input  logic res_credit
);

  assign scan_out = '0;

  // Quad path
  logic [3:0] bank_reset;
  logic [3:0][QUADS-1:0] quad_select;
  logic [3:0][DEPTH_W-1:0] quad_low;
  logic [3:0][DEPTH_W-1:0] quad_high;
  logic [3:0][TAG_W-1:0] quad_tag_bank;
  logic [3:0][2:0] quad_func_bank;
  logic [3:0] clear;
  logic [2:0] func;
  logic [TAG_W-1:0] change_tag;
  logic change_held;

  hsr_quad_stage u_quad_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_clear(quad_clear),
    .quad_index(quad_index),
    .quad_mask(quad_mask),
    .quad_tag(quad_tag),
    .quad_func(quad_func),
    .quad_bound(quad_bound),
    .quad_depth(quad_depth),
    .bank_reset(bank_reset),
    .bank_select(quad_select),
    .bank_low(quad_low),
    .bank_high(quad_high),
    .bank_tag(quad_tag_bank),
    .bank_func(quad_func_bank),
    .bank_clear(clear),
    .func(func),
    .change_tag(change_tag),
    .change_held(change_held)
  );

  // Return path
  logic [3:0][QUADS-1:0] ret_select;
  logic [3:0][DEPTH_W-1:0] ret_depth_bank;
  logic [3:0][TAG_W-1:0] ret_tag_bank;
  logic [3:0][DIR_W-1:0] ret_dir;
  logic settle_valid;
  logic [3:0] settle_index;
  logic [TAG_W-1:0] settle_tag;

  hsr_ret_stage u_ret_stage (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ret_valid(ret_valid),
    .ret_index(ret_index),
    .ret_tag(ret_tag),
    .ret_depth(ret_depth),
    .func(func),
    .change_tag(change_tag),
    .change_held(change_held),
    .bank_select(ret_select),
    .bank_depth(ret_depth_bank),
    .bank_tag(ret_tag_bank),
    .bank_dir(ret_dir),
    .settle_valid(settle_valid),
    .settle_index(settle_index),
    .settle_tag(settle_tag)
  );

  // Banks, the clear depth riding in the low end register
  logic [3:0] survive;

  hsr_bank u_bank0 (
    .clk(clk),
    .rst(bank_reset[0]),
    .scan_en(scan_en),
    .quad_select(quad_select[0]),
    .quad_low(quad_low[0]),
    .quad_high(quad_high[0]),
    .quad_tag(quad_tag_bank[0]),
    .quad_func(quad_func_bank[0]),
    .clear(clear[0]),
    .clear_depth(quad_low[0]),
    .ret_select(ret_select[0]),
    .ret_depth(ret_depth_bank[0]),
    .ret_tag(ret_tag_bank[0]),
    .ret_dir(ret_dir[0]),
    .survive(survive[0])
  );

  hsr_bank u_bank1 (
    .clk(clk),
    .rst(bank_reset[1]),
    .scan_en(scan_en),
    .quad_select(quad_select[1]),
    .quad_low(quad_low[1]),
    .quad_high(quad_high[1]),
    .quad_tag(quad_tag_bank[1]),
    .quad_func(quad_func_bank[1]),
    .clear(clear[1]),
    .clear_depth(quad_low[1]),
    .ret_select(ret_select[1]),
    .ret_depth(ret_depth_bank[1]),
    .ret_tag(ret_tag_bank[1]),
    .ret_dir(ret_dir[1]),
    .survive(survive[1])
  );

  hsr_bank u_bank2 (
    .clk(clk),
    .rst(bank_reset[2]),
    .scan_en(scan_en),
    .quad_select(quad_select[2]),
    .quad_low(quad_low[2]),
    .quad_high(quad_high[2]),
    .quad_tag(quad_tag_bank[2]),
    .quad_func(quad_func_bank[2]),
    .clear(clear[2]),
    .clear_depth(quad_low[2]),
    .ret_select(ret_select[2]),
    .ret_depth(ret_depth_bank[2]),
    .ret_tag(ret_tag_bank[2]),
    .ret_dir(ret_dir[2]),
    .survive(survive[2])
  );

  hsr_bank u_bank3 (
    .clk(clk),
    .rst(bank_reset[3]),
    .scan_en(scan_en),
    .quad_select(quad_select[3]),
    .quad_low(quad_low[3]),
    .quad_high(quad_high[3]),
    .quad_tag(quad_tag_bank[3]),
    .quad_func(quad_func_bank[3]),
    .clear(clear[3]),
    .clear_depth(quad_low[3]),
    .ret_select(ret_select[3]),
    .ret_depth(ret_depth_bank[3]),
    .ret_tag(ret_tag_bank[3]),
    .ret_dir(ret_dir[3]),
    .survive(survive[3])
  );

  // Results
  logic entry_valid;
  logic [3:0] entry_index;
  logic [TAG_W-1:0] entry_tag;
  logic [3:0] entry_mask;

  hsr_gather u_gather (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .settle_valid(settle_valid),
    .settle_index(settle_index),
    .settle_tag(settle_tag),
    .survive(survive),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_tag(entry_tag),
    .entry_mask(entry_mask)
  );

  hsr_surv_queue u_surv_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry_tag(entry_tag),
    .entry_mask(entry_mask),
    .res_credit(res_credit),
    .res_valid(res_valid),
    .res_index(res_index),
    .res_tag(res_tag),
    .res_mask(res_mask)
  );

endmodule
