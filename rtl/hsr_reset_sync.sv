// Reset synchronizer: asserts at once, releases after two clock edges
module hsr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
      rst <= 1'b1;
    end else begin
      hold <= 1'b0;
      rst <= hold;
    end
  end

endmodule
