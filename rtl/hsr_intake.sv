// Quad intake at the west end: rasterizer queue, decode, screen mapping and
// issue onto the two quad buses of the spine.
//
// Accepted pairs wait in two entries, and entry 0 is the head. At each edge we
// issue what the head allows, both slots together unless the pair splits, and
// a bin start only once it has been the oldest unissued item for CLEAR_WAIT
// edges. A packet takes effect at its issue edge. Items issue in acceptance
// order, so the origin that a quad meets at issue is the one of the latest bin
// start accepted before it, and we map each quad as it is accepted and keep
// its tile and index in the queue.
module hsr_intake
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic [1:0] rast_valid,
  input  logic [1:0][127:0] rast_data,
  output logic rast_ready,

  output logic [1:0] issue_valid,
  output logic [1:0] issue_clear,
  output logic [1:0][2:0] issue_tile,
  output logic [1:0][3:0] issue_index,
  output logic [1:0][3:0] issue_mask,
  output logic [1:0][TAG_W-1:0] issue_tag,
  output logic [1:0][4*DEPTH_W-1:0] issue_depth,
  output logic [2:0] issue_func,
  output logic [1:0] issue_bound,

  output logic [TAG_W-1:0] newest_tag,
  output logic bin_started
);

  localparam int WAIT_W = $clog2(CLEAR_WAIT + 1);

  // One queued item. The place {in_bin, tile, index} of a quad stands where
  // the packet has its screen position, and a state packet keeps its
  // function and bound mode in the low bits of the tag, which it does not use.
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] place;
    logic [TAG_W-1:0] tag;
    logic [3:0] mask;
    logic [4*DEPTH_W-1:0] depth;
  } item_t;

  // Screen mapping of one quad, {in_bin, tile, index}
  // The offsets are taken modulo 256. Only their low bits place the quad in
  // its tile, so we subtract those and compare the high bits with the
  // origin's, or with one more where the low bits borrow. This keeps a carry
  // chain out of the path from the port.
  function automatic logic [7:0] place(input logic [7:0] x, input logic [7:0] y,
                                       input logic [7:0] origin_x, input logic [7:0] origin_y);
    logic [3:0] column_offset;
    logic [2:0] row_offset;
    logic column_high_match;
    logic row_high_match;
    logic in_bin;
    logic [1:0] tile_column;
    logic tile_row;
    logic [3:0] quad_column;
    logic [2:0] quad_row;
    logic [3:0] index;

    column_offset = x[3:0] - origin_x[3:0];
    if (x[3:0] < origin_x[3:0]) begin
      column_high_match = x[7:4] == origin_x[7:4] + 1'b1;
    end else begin
      column_high_match = x[7:4] == origin_x[7:4];
    end

    row_offset = y[2:0] - origin_y[2:0];
    if (y[2:0] < origin_y[2:0]) begin
      row_high_match = y[7:3] == origin_y[7:3] + 1'b1;
    end else begin
      row_high_match = y[7:3] == origin_y[7:3];
    end

    in_bin = column_high_match && 5'(column_offset) < 5'(BIN_QUAD_COLS)
          && row_high_match && 4'(row_offset) < 4'(BIN_QUAD_ROWS);
    tile_column = 2'(column_offset / 4'(QUAD_COLS));
    tile_row = 1'(row_offset / 3'(QUAD_ROWS));
    quad_column = column_offset % 4'(QUAD_COLS);
    quad_row = row_offset % 3'(QUAD_ROWS);
    index = 4'(quad_row) * 4'(QUAD_COLS) + quad_column;
    return {in_bin, tile_row, tile_column, index};
  endfunction

  // Mapping against the origin of the latest bin start accepted. Slot 1 is
  // mapped both ways, since a bin start in slot 0 sets its origin.
  logic [7:0] origin_x;
  logic [7:0] origin_y;
  logic slot0_bin;
  logic [1:0][7:0] place_with_origin;
  logic [7:0] place_after_bin;
  item_t [1:0] arriving;

  assign slot0_bin = rast_valid[0] && rast_data[0][127:126] == KIND_BIN;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      place_with_origin[s] = place(rast_data[s][125:118], rast_data[s][117:110], origin_x, origin_y);
    end
    place_after_bin = place(rast_data[1][125:118], rast_data[1][117:110], rast_data[0][117:110], rast_data[0][101:94]);
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      arriving[s].kind = rast_data[s][127:126];
      arriving[s].place = (s == 1 && slot0_bin) ? place_after_bin : place_with_origin[s];
      if (arriving[s].kind == KIND_STATE) begin
        arriving[s].tag = {5'b00000, rast_data[s][125:121]};
      end else begin
        arriving[s].tag = rast_data[s][109:100];
      end
      arriving[s].mask = rast_data[s][99:96];
      arriving[s].depth = rast_data[s][95:0];
    end
  end

  // Queue of two pairs, [entry][slot], with the head in entry 0
  logic [1:0][1:0] held;
  item_t [1:0] head;
  logic [1:0] occupied;
  logic [1:0] in_bin;
  logic [1:0][2:0] tile;
  logic [1:0][3:0] index;

  assign occupied[0] = |held[0];
  assign occupied[1] = |held[1];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      {in_bin[s], tile[s], index[s]} = head[s].place;
    end
  end

  // Issue of the head
  logic [2:0] func;
  logic [1:0] bound;
  logic [WAIT_W-1:0] clear_wait;
  logic wait_done;
  logic same_tile;
  logic [1:0] offer;
  logic [1:0] go;
  logic finish;
  logic oldest_bin;
  logic bin_issue;

  assign wait_done = clear_wait == WAIT_W'(CLEAR_WAIT);
  assign same_tile = head[0].kind == KIND_QUAD
                  && head[1].kind == KIND_QUAD
                  && in_bin[0]
                  && in_bin[1]
                  && tile[0] == tile[1];

  // Slot 1 follows a state packet or a bin start one edge later, so that it
  // is stamped with what slot 0 sets, and two quads for one tile split too.
  // Bus 1 offers slot 1 without that last test, since the crossbar register
  // takes bus 0 first.
  always_comb begin
    offer[0] = held[0][0] && (head[0].kind != KIND_BIN || wait_done);
    if (held[0][0]) begin
      offer[1] = held[0][1]
              && offer[0]
              && head[0].kind != KIND_STATE
              && head[0].kind != KIND_BIN
              && head[1].kind != KIND_BIN;
    end else begin
      offer[1] = held[0][1] && (head[1].kind != KIND_BIN || wait_done);
    end
    go[0] = offer[0];
    go[1] = offer[1] && !(held[0][0] && same_tile);
  end

  assign finish = occupied[0] && (go[0] || !held[0][0]) && (go[1] || !held[0][1]);
  assign oldest_bin = held[0][0] ? head[0].kind == KIND_BIN : held[0][1] && head[1].kind == KIND_BIN;
  assign bin_issue = (go[0] && head[0].kind == KIND_BIN) || (go[1] && head[1].kind == KIND_BIN);

  // Issue buses
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      issue_valid[s] = offer[s] && ((head[s].kind == KIND_QUAD && in_bin[s]) || head[s].kind == KIND_BIN);
      issue_clear[s] = head[s].kind == KIND_BIN;
      issue_tile[s] = tile[s];
      issue_index[s] = index[s];
      issue_mask[s] = head[s].mask;
      issue_tag[s] = head[s].tag;
      issue_depth[s] = head[s].depth;
    end
  end

  assign issue_func = func;
  assign issue_bound = bound;

  // Intake state
  always_ff @(posedge clk) begin
    if (rst) begin
      func <= FUNC_LESS;
      bound <= BOUND_NONE;
      newest_tag <= '0;
      bin_started <= 1'b0;
      clear_wait <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (go[s] && head[s].kind == KIND_STATE) begin
          func <= head[s].tag[4:2];
          bound <= head[s].tag[1:0];
        end
        if (go[s] && head[s].kind == KIND_QUAD) begin
          newest_tag <= head[s].tag;
        end
      end
      bin_started <= bin_issue;
      if (oldest_bin && !bin_issue) begin
        clear_wait <= clear_wait + 1'b1;
      end else begin
        clear_wait <= '0;
      end
    end
  end

  // Queue movement
  logic ready;
  logic accept;
  logic shift;
  logic load_head;
  logic load_tail;

  assign accept = ready && |rast_valid;
  assign shift = finish && occupied[1];
  assign load_head = accept && (!occupied[0] || (finish && !occupied[1]));
  assign load_tail = accept && !load_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      origin_x <= '0;
      origin_y <= '0;
    end else begin
      if (shift) begin
        held[0] <= held[1];
      end else if (load_head) begin
        held[0] <= rast_valid;
      end else begin
        held[0] <= held[0] & ~go;
      end
      if (load_tail) begin
        held[1] <= rast_valid;
      end else if (shift) begin
        held[1] <= 2'b00;
      end

      for (int s = 0; s < 2; s++) begin
        if (accept && rast_valid[s] && rast_data[s][127:126] == KIND_BIN) begin
          origin_x <= rast_data[s][117:110];
          origin_y <= rast_data[s][101:94];
        end
      end
    end
  end

  // Ready for the next cycle, from the pairs held, the pair that may arrive
  // at this edge and the head finishing at it
  logic [1:0] pairs_next;

  assign pairs_next = 2'(occupied[0]) + 2'(occupied[1]) + 2'(ready) - 2'(finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (pairs_next <= 2'd1);
    end
  end

  // The reset masks the ready at once, from rst_n falling to the first edge
  // that resets the register
  assign rast_ready = ready && !rst;

  // Item storage, one clock gate per entry and slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic head_enable;
    logic tail_enable;
    logic head_clk;
    logic tail_clk;
    item_t head_item;
    item_t tail_item;

    assign head_enable = (shift && held[1][s]) || (load_head && rast_valid[s]);
    assign tail_enable = load_tail && rast_valid[s];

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
      head_item <= shift ? tail_item : arriving[s];
    end

    always_ff @(posedge tail_clk) begin
      tail_item <= arriving[s];
    end

    assign head[s] = head_item;
  end

endmodule
