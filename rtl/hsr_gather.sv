// Survive bits of the four banks, taken at the settle edge, and the result entry
module hsr_gather
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic settle_valid,
  input  logic [3:0] settle_index,
  input  logic [TAG_W-1:0] settle_tag,
  input  logic [3:0] survive,

  output logic entry_valid,
  output logic [3:0] entry_index,
  output logic [TAG_W-1:0] entry_tag,
  output logic [3:0] entry_mask
);

  // Survive register
  // The banks' survive outputs hold only until the settle edge changes the
  // samples, so they are caught there and the entry is formed one edge later.
  logic survive_valid;
  logic [3:0] survive_index;
  logic [TAG_W-1:0] survive_tag;
  logic [3:0] survive_mask;
  logic survive_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      survive_valid <= 1'b0;
    end else begin
      survive_valid <= settle_valid;
    end
  end

  hsr_clock_gate u_survive_gate (
    .clk(clk),
    .enable(settle_valid),
    .test_enable(scan_en),
    .gated_clk(survive_clk)
  );

  always_ff @(posedge survive_clk) begin
    survive_index <= settle_index;
    survive_tag <= settle_tag;
    survive_mask <= survive;
  end

  // Result entry
  logic entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= survive_valid;
    end
  end

  hsr_clock_gate u_entry_gate (
    .clk(clk),
    .enable(survive_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= survive_index;
    entry_tag <= survive_tag;
    entry_mask <= survive_mask;
  end

endmodule
