// Column clock: the core clock or the column's shift clock, never both
module hsr_clock_or (
  input  logic clk_a,
  input  logic clk_b,
  output logic clk_out
);

  OR2x2_ASAP7_75t_R u_cell (
    .A(clk_a),
    .B(clk_b),
    .Y(clk_out)
  );

endmodule
