// Result queue of the tile and its output register. Entries are written in
// settle order and leave from the head into the res register, one per edge,
// while the tile holds a credit for a result buffer entry in the merge. The
// queue has one entry per result place, and the top never lets more returns
// than that into the tile, so it cannot overflow.
module hsr_surv_queue
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic entry_valid,
  input  logic [3:0] entry_index,
  input  logic [TAG_W-1:0] entry_tag,
  input  logic [3:0] entry_mask,

  input  logic res_credit,
  output logic res_valid,
  output logic [3:0] res_index,
  output logic [TAG_W-1:0] res_tag,
  output logic [3:0] res_mask
);

  localparam int ENTRY_W = 4 + TAG_W + 4;
  localparam int POINTER_W = $clog2(RESULT_PLACES);
  localparam int CREDIT_W = $clog2(RESULT_CREDITS + 1);

  // Pointers carry a wrap bit, so equal pointers mean an empty queue
  logic [POINTER_W:0] write_pointer;
  logic [POINTER_W:0] read_pointer;
  logic [CREDIT_W-1:0] credits;
  logic send;

  assign send = write_pointer != read_pointer && credits != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credits <= CREDIT_W'(RESULT_CREDITS);
      res_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER_W + 1)'(entry_valid);
      read_pointer <= read_pointer + (POINTER_W + 1)'(send);
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(res_credit);
      res_valid <= send;
    end
  end

  // Entries
  logic [ENTRY_W-1:0] slot [RESULT_PLACES];

  for (genvar place = 0; place < RESULT_PLACES; place++) begin : g_place
    logic [ENTRY_W-1:0] stored;
    logic place_clk;

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(entry_valid && write_pointer[POINTER_W-1:0] == POINTER_W'(place)),
      .test_enable(scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      stored <= {entry_index, entry_tag, entry_mask};
    end

    assign slot[place] = stored;
  end

  // Output register
  logic res_clk;

  hsr_clock_gate u_res_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    {res_index, res_tag, res_mask} <= slot[read_pointer[POINTER_W-1:0]];
  end

endmodule
