// Return intake at the east end: return queue, tag extension and issue onto
// the two return buses and into the merge's order queue.
//
// Accepted pairs wait in two entries with entry 0 as the head, as on the quad
// side, and a pair for one tile issues slot 1 one edge after slot 0. The ready
// also holds back while any tile could run short of result places or the
// order queue of entries, counting every return that has been accepted and
// not yet retired. The newest quad tag and the bin start pulses come from the
// intake through the spine.
module hsr_ret_intake
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] ret_valid,
  input  logic [1:0][111:0] ret_data,
  output logic ret_ready,

  input  logic [TAG_W-1:0] newest_tag,
  input  logic bin_started,

  input  logic [$clog2(ORDER_DEPTH):0] order_count,
  input  logic [TILES-1:0] freed,

  output logic [1:0] issue_valid,
  output logic [1:0][2:0] issue_tile,
  output logic [1:0][3:0] issue_index,
  output logic [1:0][TAG_W-1:0] issue_tag,
  output logic [1:0][4*DEPTH_W-1:0] issue_depth,

  // Writes are packed from [0], in acceptance order
  output logic [1:0] order_write,
  output logic [1:0][2:0] order_tile,
  output logic [7:0] order_bin,
  output logic order_first
);

  localparam int PLACE_W = $clog2(RESULT_PLACES + 1);
  localparam int ORDER_W = $clog2(ORDER_DEPTH + 1);

  // Queue of two pairs, [entry][slot]
  logic [1:0][1:0] held;
  logic [1:0][1:0][111:0] packet;
  logic [1:0] occupied;

  assign occupied[0] = |held[0];
  assign occupied[1] = |held[1];

  // Issue of the head
  logic [1:0][2:0] head_tile;
  logic [1:0] go;
  logic finish;

  assign head_tile[0] = packet[0][0][111:109];
  assign head_tile[1] = packet[0][1][111:109];
  assign go[0] = held[0][0];
  assign go[1] = held[0][1] && !(held[0][0] && head_tile[0] == head_tile[1]);
  assign finish = occupied[0] && (go[1] || !held[0][1]);

  // Bus 1 offers slot 1 as soon as its pair is at the head, and the crossbar
  // register takes bus 0 first when both name its tile. The tag is extended
  // against the newest quad tag N as T = N - ((N[8:0] - tag) mod 512), which
  // keeps the low nine bits and flips bit 9 of N when the short tag lies above
  // N[8:0].
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [8:0] short_tag;

      short_tag = packet[0][s][104:96];
      issue_valid[s] = held[0][s];
      issue_tile[s] = head_tile[s];
      issue_index[s] = packet[0][s][108:105];
      issue_tag[s] = {newest_tag[9] ^ (short_tag > newest_tag[8:0]), short_tag};
      issue_depth[s] = packet[0][s][95:0];
    end
  end

  // Bin number and the first return of a bin
  logic [7:0] bin_count;
  logic new_bin;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_count <= '0;
      new_bin <= 1'b0;
    end else begin
      bin_count <= bin_count + 8'(bin_started);
      new_bin <= bin_started || (new_bin && !(|go));
    end
  end

  assign order_write[0] = |go;
  assign order_write[1] = &go;
  assign order_tile[0] = go[0] ? head_tile[0] : head_tile[1];
  assign order_tile[1] = head_tile[1];
  assign order_bin = bin_count;
  assign order_first = new_bin;

  // Result places of each tile taken by issued returns until they retire
  logic [TILES-1:0][PLACE_W-1:0] places_used;
  logic [TILES-1:0] issued;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      issued[t] = (go[0] && head_tile[0] == 3'(t)) || (go[1] && head_tile[1] == 3'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      places_used <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        places_used[t] <= places_used[t] + PLACE_W'(issued[t]) - PLACE_W'(freed[t]);
      end
    end
  end

  // Room for four more returns, counting those still in the queue
  logic [TILES-1:0] tile_room;
  logic order_room;

  always_comb begin
    logic [2:0] queued_total;

    queued_total = '0;
    for (int e = 0; e < 2; e++) begin
      for (int s = 0; s < 2; s++) begin
        queued_total = queued_total + 3'(held[e][s]);
      end
    end
    order_room = ORDER_W'(order_count) + ORDER_W'(queued_total) <= ORDER_W'(ORDER_DEPTH - 4);

    for (int t = 0; t < TILES; t++) begin
      logic [2:0] queued;

      queued = '0;
      for (int e = 0; e < 2; e++) begin
        for (int s = 0; s < 2; s++) begin
          queued = queued + 3'(held[e][s] && packet[e][s][111:109] == 3'(t));
        end
      end
      tile_room[t] = places_used[t] + PLACE_W'(queued) <= PLACE_W'(RESULT_PLACES - 4);
    end
  end

  // Queue movement
  logic ready;
  logic accept;
  logic shift;
  logic load_head;
  logic load_tail;

  assign accept = ready && |ret_valid;
  assign shift = finish && occupied[1];
  assign load_head = accept && (!occupied[0] || (finish && !occupied[1]));
  assign load_tail = accept && !load_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      if (shift) begin
        held[0] <= held[1];
      end else if (load_head) begin
        held[0] <= ret_valid;
      end else begin
        held[0] <= held[0] & ~go;
      end
      if (load_tail) begin
        held[1] <= ret_valid;
      end else if (shift) begin
        held[1] <= 2'b00;
      end
    end
  end

  // Ready for the next cycle
  logic [1:0] pairs_next;

  assign pairs_next = 2'(occupied[0]) + 2'(occupied[1]) + 2'(ready) - 2'(finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (pairs_next <= 2'd1) && (&tile_room) && order_room;
    end
  end

  // The reset masks the ready at once, from rst_n falling to the first edge
  // that resets the register
  assign ret_ready = ready && !rst;

  // Return storage, one clock gate per entry and slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic head_enable;
    logic tail_enable;
    logic head_clk;
    logic tail_clk;
    logic [111:0] head_packet;
    logic [111:0] tail_packet;

    assign head_enable = (shift && held[1][s]) || (load_head && ret_valid[s]);
    assign tail_enable = load_tail && ret_valid[s];

    hsr_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_enable),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    hsr_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_enable),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_packet <= shift ? tail_packet : ret_data[s];
    end

    always_ff @(posedge tail_clk) begin
      tail_packet <= ret_data[s];
    end

    assign packet[0][s] = head_packet;
    assign packet[1][s] = tail_packet;
  end

endmodule
