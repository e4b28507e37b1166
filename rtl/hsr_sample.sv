// Flops of one sample, written from the bank's quad bus or return bus. The
// return never writes the tag, so the tag has a clock gate of its own.
module hsr_sample
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic quad_write,
  input  logic ret_write,
  input  logic tag_write,
  input  logic [DEPTH_W-1:0] quad_zmin,
  input  logic [DEPTH_W-1:0] quad_zmax,
  input  logic [TAG_W-1:0] quad_tag,
  input  logic [1:0] quad_state,
  input  logic [DEPTH_W-1:0] ret_zmin,
  input  logic [DEPTH_W-1:0] ret_zmax,
  input  logic [1:0] ret_state,

  output logic [DEPTH_W-1:0] zmin,
  output logic [DEPTH_W-1:0] zmax,
  output logic [TAG_W-1:0] tag,
  output logic [1:0] state
);

  logic interval_clk;
  logic tag_clk;

  hsr_clock_gate u_interval_gate (
    .clk(clk),
    .enable(quad_write || ret_write),
    .test_enable(scan_en),
    .gated_clk(interval_clk)
  );

  hsr_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_write),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge interval_clk) begin
    zmin <= quad_write ? quad_zmin : ret_zmin;
    zmax <= quad_write ? quad_zmax : ret_zmax;
    state <= quad_write ? quad_state : ret_state;
  end

  always_ff @(posedge tag_clk) begin
    tag <= quad_tag;
  end

endmodule
