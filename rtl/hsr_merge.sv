// Merge at the east end: order queue, result buffers of the tiles, retirement
// in acceptance order and the two survivor queues.
//
// The order queue holds the tile, bin number and first-of-bin bit of every
// issued return. Each tile's results land in its own buffer, and we retire the
// head of the order queue once its tile's oldest result is there, and the next
// entry with it when that one is for another tile and ready too. A retired
// return with a mask that is not zero becomes a survivor on the slot after the
// previous survivor's, and every freed buffer entry sends its tile a credit.
module hsr_merge
  import hsr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Writes are packed from [0], in acceptance order
  input  logic [1:0] order_write,
  input  logic [1:0][2:0] order_tile,
  input  logic [7:0] order_bin,
  input  logic order_first,
  output logic [$clog2(ORDER_DEPTH):0] order_count,

  input  logic [TILES-1:0] res_valid,
  input  logic [TILES-1:0][3:0] res_index,
  input  logic [TILES-1:0][TAG_W-1:0] res_tag,
  input  logic [TILES-1:0][3:0] res_mask,
  output logic [TILES-1:0] freed,
  output logic [TILES-1:0] res_credit,

  output logic [1:0] surv_valid,
  output logic [1:0][47:0] surv_data,
  input  logic [1:0] surv_ready
);

  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_W = ORDER_PTR_W + 1;
  localparam int BUFFER_PTR_W = $clog2(RESULT_CREDITS);
  localparam int BUFFER_W = $clog2(RESULT_CREDITS + 1);
  localparam int RESULT_W = 4 + TAG_W + 4;
  localparam int SEQ_W = 19;

  // Order queue
  // ORDER_DEPTH is a power of two, so the pointers wrap by themselves.
  logic [ORDER_PTR_W-1:0] order_write_pointer;
  logic [ORDER_PTR_W-1:0] order_read_pointer;
  logic [ORDER_DEPTH-1:0][2:0] order_entry_tile;
  logic [ORDER_DEPTH-1:0][7:0] order_entry_bin;
  logic [ORDER_DEPTH-1:0] order_entry_first;

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    logic first_here;
    logic enable;
    logic gated_clk;
    logic [2:0] tile;
    logic [7:0] bin;
    logic first;

    assign first_here = order_write_pointer == ORDER_PTR_W'(i);
    assign enable = (order_write[0] && first_here)
                 || (order_write[1] && order_write_pointer + 1'b1 == ORDER_PTR_W'(i));

    hsr_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tile <= first_here ? order_tile[0] : order_tile[1];
      bin <= order_bin;
      first <= first_here && order_first;
    end

    assign order_entry_tile[i] = tile;
    assign order_entry_bin[i] = bin;
    assign order_entry_first[i] = first;
  end

  // Result buffers, one per tile
  logic [TILES-1:0][BUFFER_PTR_W-1:0] buffer_write_pointer;
  logic [TILES-1:0][BUFFER_PTR_W-1:0] buffer_read_pointer;
  logic [TILES-1:0][BUFFER_W-1:0] buffer_fill;
  logic [TILES-1:0][RESULT_W-1:0] buffer_head;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [RESULT_CREDITS-1:0][RESULT_W-1:0] result;

    for (genvar k = 0; k < RESULT_CREDITS; k++) begin : g_entry
      logic gated_clk;
      logic [RESULT_W-1:0] stored;

      hsr_clock_gate u_gate (
        .clk(clk),
        .enable(res_valid[t] && buffer_write_pointer[t] == BUFFER_PTR_W'(k)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= {res_index[t], res_tag[t], res_mask[t]};
      end

      assign result[k] = stored;
    end

    assign buffer_head[t] = result[buffer_read_pointer[t]];
  end

  // Retirement of the order queue head and the entry after it
  // Whether a tile's oldest result could retire is decided for every tile,
  // for either survivor slot, while the order queue is read, and the head's
  // tile only selects.
  logic [1:0] slot_room;
  logic next_slot;
  logic [TILES-1:0] tile_survives;
  logic [TILES-1:0] fits_next_slot;
  logic [TILES-1:0] fits_other_slot;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      logic tile_ready;

      tile_ready = buffer_fill[t] != '0;
      tile_survives[t] = buffer_head[t][3:0] != 4'b0000;
      fits_next_slot[t] = tile_ready && (!tile_survives[t] || slot_room[next_slot]);
      fits_other_slot[t] = tile_ready && (!tile_survives[t] || slot_room[!next_slot]);
    end
  end

  logic [ORDER_DEPTH-1:0][2:0] order_after_tile;
  logic [ORDER_DEPTH-1:0][7:0] order_after_bin;
  logic [ORDER_DEPTH-1:0] order_after_first;

  // The entry after the head, read with the head's pointer
  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      order_after_tile[i] = order_entry_tile[(i + 1) % ORDER_DEPTH];
      order_after_bin[i] = order_entry_bin[(i + 1) % ORDER_DEPTH];
      order_after_first[i] = order_entry_first[(i + 1) % ORDER_DEPTH];
    end
  end

  logic [1:0][2:0] head_tile;
  logic [1:0][7:0] head_bin;
  logic [1:0] head_first;
  logic [1:0][RESULT_W-1:0] head_result;
  logic [1:0] survives;
  logic [1:0] retire;
  logic [1:0][SEQ_W-1:0] head_sequence;
  logic [1:0][47:0] survivor;
  logic [SEQ_W-1:0] sequence_number;

  always_comb begin
    head_tile[0] = order_entry_tile[order_read_pointer];
    head_bin[0] = order_entry_bin[order_read_pointer];
    head_first[0] = order_entry_first[order_read_pointer];
    head_tile[1] = order_after_tile[order_read_pointer];
    head_bin[1] = order_after_bin[order_read_pointer];
    head_first[1] = order_after_first[order_read_pointer];

    for (int j = 0; j < 2; j++) begin
      head_result[j] = buffer_head[head_tile[j]];
      survives[j] = tile_survives[head_tile[j]];
    end

    // A second return of the same tile waits for the next edge. Then at most
    // one entry of a tile is freed at an edge, which is all that a tile can
    // fill, so a credit never waits.
    retire[0] = order_count != '0 && fits_next_slot[head_tile[0]];
    if (survives[0]) begin
      retire[1] = fits_other_slot[head_tile[1]];
    end else begin
      retire[1] = fits_next_slot[head_tile[1]];
    end
    retire[1] = retire[1] && retire[0] && order_count > ORDER_W'(1) && head_tile[1] != head_tile[0];

    // The sequence number restarts at the first return of a bin
    head_sequence[0] = head_first[0] ? '0 : sequence_number;
    head_sequence[1] = head_first[1] ? '0 : head_sequence[0] + 1'b1;

    for (int j = 0; j < 2; j++) begin
      survivor[j] = {head_tile[j], head_result[j], head_bin[j], head_sequence[j]};
    end

    for (int t = 0; t < TILES; t++) begin
      freed[t] = (retire[0] && head_tile[0] == 3'(t)) || (retire[1] && head_tile[1] == 3'(t));
    end
  end

  // Survivor slot of each retirement
  logic [1:0] push;
  logic [1:0][47:0] push_data;

  always_comb begin
    logic second_slot;

    second_slot = next_slot ^ survives[0];
    for (int q = 0; q < 2; q++) begin
      logic from_head;

      from_head = retire[0] && survives[0] && next_slot == 1'(q);
      push[q] = from_head || (retire[1] && survives[1] && second_slot == 1'(q));
      push_data[q] = from_head ? survivor[0] : survivor[1];
    end
  end

  // Pointers, counts and credits
  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
      next_slot <= 1'b0;
      sequence_number <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      buffer_fill <= '0;
      res_credit <= '0;
    end else begin
      order_write_pointer <= order_write_pointer + ORDER_PTR_W'(order_write[0]) + ORDER_PTR_W'(order_write[1]);
      order_read_pointer <= order_read_pointer + ORDER_PTR_W'(retire[0]) + ORDER_PTR_W'(retire[1]);
      order_count <= order_count + ORDER_W'(order_write[0]) + ORDER_W'(order_write[1])
                     - ORDER_W'(retire[0]) - ORDER_W'(retire[1]);
      next_slot <= next_slot ^ (retire[0] && survives[0]) ^ (retire[1] && survives[1]);
      if (retire[1]) begin
        sequence_number <= head_sequence[1] + 1'b1;
      end else if (retire[0]) begin
        sequence_number <= head_sequence[0] + 1'b1;
      end

      for (int t = 0; t < TILES; t++) begin
        if (res_valid[t]) begin
          if (buffer_write_pointer[t] == BUFFER_PTR_W'(RESULT_CREDITS - 1)) begin
            buffer_write_pointer[t] <= '0;
          end else begin
            buffer_write_pointer[t] <= buffer_write_pointer[t] + 1'b1;
          end
        end
        if (freed[t]) begin
          if (buffer_read_pointer[t] == BUFFER_PTR_W'(RESULT_CREDITS - 1)) begin
            buffer_read_pointer[t] <= '0;
          end else begin
            buffer_read_pointer[t] <= buffer_read_pointer[t] + 1'b1;
          end
        end
        buffer_fill[t] <= buffer_fill[t] + BUFFER_W'(res_valid[t]) - BUFFER_W'(freed[t]);
      end
      res_credit <= freed;
    end
  end

  // Survivor queues
  // Each queue shifts towards entry 0, which drives the port. An entry with a
  // valid one above it can only take that one, and otherwise only a new
  // survivor, so surv*_ready reaches the clock gates and never a data select.
  logic [1:0][SURV_FIFO_DEPTH-1:0] surv_held;
  logic [1:0][SURV_FIFO_DEPTH-1:0][47:0] surv_entry;

  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic pop;

    assign pop = surv_ready[q] && surv_held[q][0];
    assign slot_room[q] = !surv_held[q][SURV_FIFO_DEPTH-1];

    for (genvar i = 0; i < SURV_FIFO_DEPTH; i++) begin : g_entry
      logic above;
      logic below;
      logic take_next;
      logic take_new;
      logic held;
      logic gated_clk;
      logic [47:0] stored;

      if (i == SURV_FIFO_DEPTH - 1) begin : g_last
        assign above = 1'b0;
      end else begin : g_inner
        assign above = surv_held[q][i+1];
      end
      if (i == 0) begin : g_first
        assign below = 1'b1;
      end else begin : g_later
        assign below = surv_held[q][i-1];
      end

      assign take_next = pop && above;
      assign take_new = push[q] && (pop ? held && !above : below && !held);

      hsr_clock_gate u_gate (
        .clk(clk),
        .enable(take_next || take_new),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge clk) begin
        if (rst) begin
          held <= 1'b0;
        end else if (pop) begin
          held <= above || take_new;
        end else begin
          held <= held || take_new;
        end
      end

      if (i == SURV_FIFO_DEPTH - 1) begin : g_load_last
        always_ff @(posedge gated_clk) begin
          stored <= push_data[q];
        end
      end else begin : g_load_inner
        always_ff @(posedge gated_clk) begin
          stored <= above ? surv_entry[q][i+1] : push_data[q];
        end
      end

      assign surv_held[q][i] = held;
      assign surv_entry[q][i] = stored;
    end

    // The reset masks the valid at once, as it does the readies
    assign surv_valid[q] = surv_held[q][0] && !rst;
    assign surv_data[q] = surv_entry[q][0];
  end

endmodule
