`timescale 1ns/1ps

// Self-checking testbench of hsr_top
module hsr_tb;
  import hsr_pkg::*;
  import hsr_ref_pkg::*;

  localparam int RET_INORDER = 0;
  localparam int RET_SPREAD = 1;
  localparam int RET_CONFLICT = 2;
  localparam int RET_RANDOM = 3;

  localparam int SURV_ALWAYS = 0;
  localparam int SURV_RANDOM = 1;
  localparam int SURV_HOLD = 2;

  localparam int WATCHDOG_EDGES = 24000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rast0_valid = 1'b0;
  logic rast1_valid = 1'b0;
  logic [127:0] rast0_data = '0;
  logic [127:0] rast1_data = '0;
  logic rast0_ready;
  logic rast1_ready;
  logic ret0_valid = 1'b0;
  logic ret1_valid = 1'b0;
  logic [111:0] ret0_data = '0;
  logic [111:0] ret1_data = '0;
  logic ret0_ready;
  logic ret1_ready;
  logic surv0_valid;
  logic surv1_valid;
  logic [47:0] surv0_data;
  logic [47:0] surv1_data;
  logic surv0_ready = 1'b1;
  logic surv1_ready = 1'b1;
  logic scan_clk0 = 1'b0;
  logic scan_clk1 = 1'b0;
  logic scan_clk2 = 1'b0;
  logic scan_clk3 = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  hsr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rast0_valid(rast0_valid),
    .rast0_data(rast0_data),
    .rast0_ready(rast0_ready),
    .rast1_valid(rast1_valid),
    .rast1_data(rast1_data),
    .rast1_ready(rast1_ready),
    .ret0_valid(ret0_valid),
    .ret0_data(ret0_data),
    .ret0_ready(ret0_ready),
    .ret1_valid(ret1_valid),
    .ret1_data(ret1_data),
    .ret1_ready(ret1_ready),
    .surv0_valid(surv0_valid),
    .surv0_data(surv0_data),
    .surv0_ready(surv0_ready),
    .surv1_valid(surv1_valid),
    .surv1_data(surv1_data),
    .surv1_ready(surv1_ready),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // One rasterizer pair as the sender offers it
  class rast_item;
    bit present [2];
    logic [127:0] data [2];
    logic [95:0] ret_depth [2];
    int prim [2];
    int ret_extra [2];
    int ret_slot [2];
    int ret_hold_prim [2];
    int ret_group [2];
    string ret_mark [2];
    string mark;
    int not_before;
    int after_ret_prim;
    int after_gap;
    int after_prev;
    bit quiet;

    function new();
      for (int i = 0; i < 2; i++) begin
        present[i] = 1'b0;
        data[i] = '0;
        ret_depth[i] = '0;
        prim[i] = -1;
        ret_extra[i] = 0;
        ret_slot[i] = -1;
        ret_hold_prim[i] = -1;
        ret_group[i] = -1;
        ret_mark[i] = "";
      end
      mark = "";
      not_before = 0;
      after_ret_prim = -1;
      after_gap = 0;
      after_prev = 0;
      quiet = 1'b0;
    endfunction
  endclass

  // One depth return waiting to be sent
  class ret_item;
    logic [111:0] data;
    int prim;
    int tile;
    int index;
    int earliest;
    int quad_edge;
    int bin;
    int slot;
    int hold_prim;
    int group;
    string mark;
  endclass

  typedef struct {
    int prim;
    int tile;
    int index;
    logic [3:0] mask;
  } expectation_t;

  hsr_ref model;
  port_sample_t sample;
  event edge_done;
  string test_name;
  int seed = 0;
  real period_ns = 0.0;
  real half_ns = 0.0;
  bit clock_on = 1'b1;
  int edge_count = 0;

  // Sender state
  rast_item rast_plan [$];
  // Flags say what is shown, since null tests in compound conditions were lost by the simulator
  rast_item rast_shown;
  bit rast_showing = 1'b0;
  ret_item pending [$];
  ret_item ret_shown [2];
  bit ret_used [2] = '{1'b0, 1'b0};
  bit ret_showing = 1'b0;
  int ret_policy = RET_SPREAD;
  int ret_percent = 100;
  int surv_mode = SURV_ALWAYS;
  int surv_percent = 100;
  bit ret_when_ready = 1'b0;

  // Generator state, in plan order
  logic [2:0] gen_func = FUNC_LESS;
  logic [1:0] gen_bound = BOUND_NONE;
  logic [15:0] gen_x = '0;
  logic [15:0] gen_y = '0;
  int next_prim = 0;
  bit noise_near = 1'b0;
  logic [23:0] noise_center = '0;

  // Sender's view of what was accepted
  bit in_reset = 1'b1;
  int release_edge = -1;
  int first_accept = -1;
  int bench_bin = 0;
  bit bench_origin_known = 1'b0;
  logic [15:0] bench_x = '0;
  logic [15:0] bench_y = '0;
  int newest_prim = 0;
  bit newest_known = 1'b0;
  int ret_edge_of_prim [int];
  int ret_id_of_quad [int];
  int last_rast_accept = -100;
  int group_size [int];
  int next_group = 0;
  int mark_edge [string];
  int recent_prim [$];
  int recent_edge [$];
  expectation_t expectations [$];

  // Throughput window
  int window_start = -1;
  int window_end = -1;
  int rast_in_window = 0;
  int ret_in_window = 0;

  bit [31:0] rng = 32'h1234_5678;

  // Random numbers
  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return urange(0, 99) < percent;
  endfunction

  function automatic logic [23:0] rand_depth();
    return rand32() & 32'hFF_FFFF;
  endfunction

  // A small set of depths, so that ties and repeats are common
  function automatic logic [23:0] palette_depth();
    logic [23:0] base;
    base = 24'(urange(1, 14)) << 20;
    if (chance(30)) return base + 24'(urange(0, 3));
    return base;
  endfunction

  function void fail(string message);
    model.fail(message);
  endfunction

  // Packets
  function automatic logic [127:0] quad_packet(logic [7:0] x, logic [7:0] y, logic [9:0] tag, logic [3:0] coverage, logic [95:0] depth);
    return {KIND_QUAD, x, y, tag, coverage, depth};
  endfunction

  function automatic logic [127:0] noise128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic logic [127:0] state_packet(logic [2:0] func, logic [1:0] bound);
    logic [127:0] filler;
    filler = noise128();
    return {KIND_STATE, func, bound, filler[120:0]};
  endfunction

  function automatic logic [127:0] bin_packet(logic [15:0] x, logic [15:0] y, logic [23:0] clear_depth);
    logic [127:0] filler;
    filler = noise128();
    return {KIND_BIN, x, y, filler[69:0], clear_depth};
  endfunction

  function automatic logic [127:0] kind3_packet();
    logic [127:0] filler;
    filler = noise128();
    return {2'd3, filler[125:0]};
  endfunction

  // Shader: pick the interpolated depth so that the exact one lies in the bound's range
  function automatic logic [23:0] interpolated(logic [1:0] bound, logic [23:0] exact, int spread);
    int slack;
    case (bound)
      BOUND_NONE: return exact;
      BOUND_GREATER_ONLY: begin
        slack = urange(0, spread);
        if (slack > int'(exact)) slack = int'(exact);
        return exact - 24'(slack);
      end
      BOUND_LESS_ONLY: begin
        slack = urange(0, spread);
        if (slack > int'(DEPTH_MAX - exact)) slack = int'(DEPTH_MAX - exact);
        return exact + 24'(slack);
      end
      default: return rand_depth();
    endcase
  endfunction

  // Plan building
  function automatic void position(int tile, int index, output logic [7:0] x, output logic [7:0] y);
    x = gen_x[7:0] + 8'((tile % 4) * QUAD_COLS + index % QUAD_COLS);
    y = gen_y[7:0] + 8'((tile / 4) * QUAD_ROWS + index / QUAD_COLS);
  endfunction

  function automatic void put_raw(rast_item it, int slot, logic [7:0] x, logic [7:0] y, int prim, logic [3:0] coverage,
                                  logic [95:0] depth, logic [95:0] ret_depth);
    it.present[slot] = 1'b1;
    it.data[slot] = quad_packet(x, y, prim[9:0], coverage, depth);
    it.ret_depth[slot] = ret_depth;
    it.prim[slot] = prim;
  endfunction

  // Quad with chosen exact depths, other lanes carry noise both ways
  function automatic void put_quad(rast_item it, int slot, int tile, int index, int prim, logic [3:0] coverage,
                                   logic [95:0] exact, int spread = 'h08_0000);
    logic [7:0] x;
    logic [7:0] y;
    position(tile, index, x, y);
    put_quad_xy(it, slot, x, y, prim, coverage, exact, spread);
  endfunction

  function automatic void put_quad_xy(rast_item it, int slot, logic [7:0] x, logic [7:0] y, int prim, logic [3:0] coverage,
                                      logic [95:0] exact, int spread);
    logic [23:0] depth [4];
    logic [23:0] back [4];
    for (int l = 0; l < 4; l++) begin
      if (coverage[l]) begin
        depth[l] = interpolated(gen_bound, exact[24 * l +: 24], spread);
        back[l] = exact[24 * l +: 24];
      end
      else begin
        depth[l] = noise_near ? near(noise_center, 2) : rand_depth();
        back[l] = noise_near ? near(noise_center, 2) : rand_depth();
      end
    end
    put_raw(it, slot, x, y, prim, coverage, lanes(depth[0], depth[1], depth[2], depth[3]), lanes(back[0], back[1], back[2], back[3]));
  endfunction

  function automatic logic [23:0] near(logic [23:0] center, int spread);
    int value;
    value = int'(center) + urange(-spread, spread);
    if (value < 0) value = 0;
    if (value > int'(DEPTH_MAX)) value = int'(DEPTH_MAX);
    return 24'(value);
  endfunction

  function automatic void put_state(rast_item it, int slot, logic [2:0] func, logic [1:0] bound);
    it.present[slot] = 1'b1;
    it.data[slot] = state_packet(func, bound);
    gen_func = func;
    gen_bound = bound;
  endfunction

  function automatic void put_bin(rast_item it, int slot, logic [15:0] x, logic [15:0] y, logic [23:0] clear_depth);
    it.present[slot] = 1'b1;
    it.data[slot] = bin_packet(x, y, clear_depth);
    gen_x = x;
    gen_y = y;
    next_prim += 1;
  endfunction

  function automatic void put_kind3(rast_item it, int slot);
    it.present[slot] = 1'b1;
    it.data[slot] = kind3_packet();
  endfunction

  function automatic logic [95:0] lanes(logic [23:0] l0, logic [23:0] l1, logic [23:0] l2, logic [23:0] l3);
    return {l3, l2, l1, l0};
  endfunction

  function automatic logic [95:0] random_lanes();
    return {rand_depth(), rand_depth(), rand_depth(), rand_depth()};
  endfunction

  function automatic logic [95:0] palette_lanes();
    return {palette_depth(), palette_depth(), palette_depth(), palette_depth()};
  endfunction

  function automatic void push(rast_item it);
    rast_plan.push_back(it);
  endfunction

  function automatic void push_state(logic [2:0] func, logic [1:0] bound);
    rast_item it;
    it = new();
    put_state(it, 0, func, bound);
    push(it);
    next_prim += 1;
  endfunction

  function automatic void push_bin(logic [15:0] x, logic [15:0] y, logic [23:0] clear_depth);
    rast_item it;
    it = new();
    put_bin(it, 0, x, y, clear_depth);
    push(it);
  endfunction

  function automatic void push_state_bin(logic [2:0] func, logic [1:0] bound, logic [15:0] x, logic [15:0] y, logic [23:0] clear_depth);
    rast_item it;
    it = new();
    put_state(it, 0, func, bound);
    put_bin(it, 1, x, y, clear_depth);
    push(it);
  endfunction

  function automatic void push_quad(int tile, int index, int prim, logic [3:0] coverage, logic [95:0] exact, int not_before = 0);
    rast_item it;
    it = new();
    put_quad(it, 0, tile, index, prim, coverage, exact);
    it.not_before = not_before;
    push(it);
  endfunction

  function automatic void expect_mask(int prim, int tile, int index, logic [3:0] mask);
    expectation_t e;
    e.prim = prim;
    e.tile = tile;
    e.index = index;
    e.mask = mask;
    expectations.push_back(e);
  endfunction

  function automatic int new_group(int size);
    group_size[next_group] = size;
    return next_group++;
  endfunction

  function automatic logic [127:0] outside_quad(int prim);
    logic [7:0] x;
    logic [7:0] y;
    x = gen_x[7:0] - 8'd1;
    y = gen_y[7:0] - 8'd1;
    return quad_packet(x, y, prim[9:0], 4'hF, random_lanes());
  endfunction

  // A quad outside the bin, which moves the newest tag and needs no return
  function automatic void put_outside(rast_item it, int slot, int prim);
    it.present[slot] = 1'b1;
    it.data[slot] = outside_quad(prim);
    it.prim[slot] = prim;
  endfunction

  // Acceptance edges of the marked packets, relative to the first mark, as a trace gives them
  function automatic void check_trace(string name, string marks [$], int offsets [$]);
    foreach (marks[i]) begin
      if (!mark_edge.exists(marks[i])) begin
        fail($sformatf("case %s not reached: %s was never accepted", name, marks[i]));
        return;
      end
    end
    foreach (marks[i]) begin
      int offset;
      offset = mark_edge[marks[i]] - mark_edge[marks[0]];
      if (offset != offsets[i]) begin
        fail($sformatf("case %s: %s accepted at edge %0d, %0d after %s, where the trace needs %0d",
                       name, marks[i], mark_edge[marks[i]], offset, marks[0], offsets[i]));
        return;
      end
    end
    model.hit(name);
  endfunction

  // Rule 2 binds quads up to two edges after a return's acceptance
  function automatic int oldest_outstanding();
    int oldest;
    oldest = -1;
    foreach (pending[i]) if (oldest < 0 || pending[i].prim < oldest) oldest = pending[i].prim;
    foreach (recent_prim[i])
      if (recent_edge[i] >= edge_count - 1 && (oldest < 0 || recent_prim[i] < oldest)) oldest = recent_prim[i];
    if (ret_showing) begin
      for (int s = 0; s < 2; s++) begin
        if (ret_used[s]) begin
          if (oldest < 0 || ret_shown[s].prim < oldest) oldest = ret_shown[s].prim;
        end
      end
    end
    return oldest;
  endfunction

  function automatic bit shown_has_return(int prim);
    if (!ret_showing) return 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (ret_used[s]) begin
        if (ret_shown[s].prim == prim) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit rast_allowed(rast_item it);
    int oldest;
    bit has_bin;
    if (edge_count + 1 < it.not_before) return 1'b0;
    if (edge_count + 1 < last_rast_accept + it.after_prev) return 1'b0;
    if (it.quiet && (pending.size() > 0 || ret_showing)) return 1'b0;
    if (it.after_ret_prim >= 0) begin
      if (it.after_gap == 0) begin
        if (!shown_has_return(it.after_ret_prim) && !ret_edge_of_prim.exists(it.after_ret_prim)) return 1'b0;
      end
      else begin
        if (!ret_edge_of_prim.exists(it.after_ret_prim)) return 1'b0;
        if (edge_count + 1 < ret_edge_of_prim[it.after_ret_prim] + it.after_gap) return 1'b0;
      end
    end

    // Rule 2, kept by holding quads that would run too far ahead of a return still to come
    oldest = oldest_outstanding();
    has_bin = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (it.present[s] && it.data[s][127:126] == KIND_QUAD && oldest >= 0 && it.prim[s] > oldest + 511) return 1'b0;
      if (it.present[s] && it.data[s][127:126] == KIND_BIN) has_bin = 1'b1;
    end

    // Rules 3 and 5
    if (has_bin) begin
      if (pending.size() > 0 || ret_showing) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit ret_eligible(ret_item r);
    if (r.earliest > edge_count + 1) return 1'b0;
    if (r.hold_prim >= 0) begin
      bit seen;
      seen = newest_known && newest_prim >= r.hold_prim;
      if (rast_showing) begin
        for (int s = 0; s < 2; s++)
          if (rast_shown.present[s] && rast_shown.data[s][127:126] == KIND_QUAD && rast_shown.prim[s] >= r.hold_prim) seen = 1'b1;
      end

      // The next pair already waits on this return
      else if (rast_plan.size() > 0) begin
        rast_item next;
        next = rast_plan[0];
        for (int s = 0; s < 2; s++)
          if (next.present[s] && next.data[s][127:126] == KIND_QUAD && next.prim[s] > r.hold_prim) seen = 1'b1;
      end
      if (!seen) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void choose_returns();
    int candidates [$];
    int a;
    int b;
    if (choose_group()) return;
    foreach (pending[i]) if (pending[i].group < 0 && ret_eligible(pending[i])) candidates.push_back(i);
    if (candidates.size() == 0) return;
    if (!chance(ret_percent)) return;
    a = candidates[0];
    b = -1;
    case (ret_policy)
      RET_SPREAD: begin
        for (int i = 1; i < candidates.size(); i++)
          if (b < 0 && pending[candidates[i]].tile != pending[a].tile) b = candidates[i];
      end
      RET_CONFLICT: begin
        for (int i = 1; i < candidates.size(); i++)
          if (b < 0 && pending[candidates[i]].tile == pending[a].tile) b = candidates[i];
      end
      RET_RANDOM: begin
        int pick;
        pick = urange(0, (candidates.size() < 6 ? candidates.size() : 6) - 1);
        a = candidates[pick];
        candidates.delete(pick);
        if (candidates.size() > 0 && chance(65)) b = candidates[urange(0, (candidates.size() < 6 ? candidates.size() : 6) - 1)];
      end
      default: begin
        if (candidates.size() > 1) b = candidates[1];
      end
    endcase
    show_returns(a, b);
  endfunction

  // A group of returns goes out as one pair, on its own, once every member may be sent
  function automatic bit choose_group();
    foreach (pending[i]) begin
      if (pending[i].group >= 0) begin
        int members [$];
        bit ready;
        ready = 1'b1;
        foreach (pending[j]) begin
          if (pending[j].group == pending[i].group) begin
            members.push_back(j);
            if (!ret_eligible(pending[j])) ready = 1'b0;
          end
        end
        if (ready && members.size() == group_size[pending[i].group]) begin
          show_returns(members[0], members.size() > 1 ? members[1] : -1);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void show_returns(int a, int b);
    ret_item first;
    ret_item second;
    first = pending[a];
    second = first;
    if (b >= 0) second = pending[b];
    if (b > a) begin
      pending.delete(b);
      pending.delete(a);
    end
    else begin
      pending.delete(a);
      if (b >= 0) pending.delete(b);
    end

    // Slot placement
    ret_shown[0] = first;
    ret_shown[1] = second;
    ret_used[0] = 1'b1;
    ret_used[1] = b >= 0;
    if (b < 0) begin
      if (first.slot == 1 || (ret_policy == RET_RANDOM && chance(30))) begin
        ret_used[0] = 1'b0;
        ret_used[1] = 1'b1;
        ret_shown[1] = first;
      end
    end
    else begin
      if (first.slot == 1 || second.slot == 0 || (ret_policy == RET_RANDOM && chance(40))) begin
        ret_shown[0] = second;
        ret_shown[1] = first;
      end
    end
    ret_showing = 1'b1;
  endfunction

  function automatic void drive_returns_now();
    if (!ret_showing) return;
    if (ret_used[0]) begin
      ret0_valid = 1'b1;
      ret0_data = ret_shown[0].data;
    end
    if (ret_used[1]) begin
      ret1_valid = 1'b1;
      ret1_data = ret_shown[1].data;
    end
  endfunction

  // Drop everything in flight, as a reset does
  function automatic void drop_traffic();
    rast_plan.delete();
    rast_showing = 1'b0;
    pending.delete();
    recent_prim.delete();
    recent_edge.delete();
    ret_showing = 1'b0;
    ret_used[0] = 1'b0;
    ret_used[1] = 1'b0;
    rast0_valid = 1'b0;
    rast1_valid = 1'b0;
    ret0_valid = 1'b0;
    ret1_valid = 1'b0;
  endfunction

  // What the sender learns at an edge
  function automatic void sender_edge();
    bit rast_fire;
    bit ret_fire;
    if (!sample.rst_n) begin
      if (!in_reset) begin
        rast_showing = 1'b0;
        ret_showing = 1'b0;
        ret_used[0] = 1'b0;
        ret_used[1] = 1'b0;
        pending.delete();
      end
      in_reset = 1'b1;
      bench_bin = 0;
      bench_origin_known = 1'b0;
      newest_known = 1'b0;
      ret_edge_of_prim.delete();
      ret_id_of_quad.delete();
      recent_prim.delete();
      recent_edge.delete();
      first_accept = -1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
    end

    rast_fire = 1'b0;
    if (rast_showing) rast_fire = sample.rast_ready[0] && (sample.rast_valid[0] || sample.rast_valid[1]);
    ret_fire = ret_showing && sample.ret_ready[0] && (sample.ret_valid[0] || sample.ret_valid[1]);

    if (rast_fire) begin
      if (first_accept < 0) first_accept = edge_count;
      last_rast_accept = edge_count;
      if (rast_shown.mark != "") mark_edge[rast_shown.mark] = edge_count;
      for (int s = 0; s < 2; s++) begin
        if (rast_shown.present[s]) begin
          logic [127:0] d;
          d = rast_shown.data[s];
          if (edge_count >= window_start && edge_count < window_end) rast_in_window++;
          case (d[127:126])
            KIND_QUAD: begin
              place_t p;
              if (newest_known && (rast_shown.prim[s] < newest_prim || rast_shown.prim[s] > newest_prim + 511))
                fail("sender broke rule 4");
              foreach (recent_prim[i])
                if (recent_edge[i] >= edge_count - 2 && rast_shown.prim[s] > recent_prim[i] + 511) fail("sender broke rule 2");
              newest_prim = rast_shown.prim[s];
              newest_known = 1'b1;
              if (bench_origin_known) begin
                p = map_quad(d[125:118], d[117:110], bench_x, bench_y);
                if (p.in_bin) begin
                  ret_item r;
                  r = new();
                  r.prim = rast_shown.prim[s];
                  r.tile = p.tile;
                  r.index = p.index;
                  r.data = {3'(p.tile), 4'(p.index), d[108:100], rast_shown.ret_depth[s]};
                  r.earliest = edge_count + 20 + rast_shown.ret_extra[s];
                  r.quad_edge = edge_count;
                  r.bin = bench_bin;
                  r.slot = rast_shown.ret_slot[s];
                  r.hold_prim = rast_shown.ret_hold_prim[s];
                  r.group = rast_shown.ret_group[s];
                  r.mark = rast_shown.ret_mark[s];
                  pending.push_back(r);
                end
              end
            end
            KIND_BIN: begin
              if (pending.size() > 0 || ret_showing) fail("sender broke rule 3 or 5");
              bench_bin++;
              bench_x = d[125:110];
              bench_y = d[109:94];
              bench_origin_known = 1'b1;
            end
            default: ;
          endcase
        end
      end
      rast_showing = 1'b0;
    end

    if (ret_fire) begin
      int first_id;
      int n;
      n = 0;
      for (int s = 0; s < 2; s++) if (ret_used[s]) n++;
      first_id = model.rets.size() - n;
      for (int s = 0; s < 2; s++) begin
        if (ret_used[s]) begin
          ret_item r;
          r = ret_shown[s];
          if (edge_count >= window_start && edge_count < window_end) ret_in_window++;
          if (edge_count < r.quad_edge + 20) fail("sender broke rule 1");
          if (newest_prim - r.prim > 511) fail("sender broke rule 2");
          if (r.bin != bench_bin) fail("sender broke rule 3");
          ret_edge_of_prim[r.prim] = edge_count;
          if (r.mark != "") mark_edge[r.mark] = edge_count;
          recent_prim.push_back(r.prim);
          recent_edge.push_back(edge_count);
          ret_id_of_quad[(r.prim * TILES + r.tile) * QUADS + r.index] = first_id;
          first_id++;
        end
      end
      ret_showing = 1'b0;
      ret_used[0] = 1'b0;
      ret_used[1] = 1'b0;
    end
    while (recent_edge.size() > 0 && recent_edge[0] < edge_count - 3) begin
      void'(recent_edge.pop_front());
      void'(recent_prim.pop_front());
    end
  endfunction

  // Inputs for the next cycle
  function automatic void drive();
    if (!ret_showing && !ret_when_ready) choose_returns();
    if (!rast_showing && rast_plan.size() > 0) begin
      if (rast_allowed(rast_plan[0])) begin
        rast_shown = rast_plan.pop_front();
        rast_showing = 1'b1;
      end
    end
    if (!ret_showing && !ret_when_ready) choose_returns();

    rast0_valid <= 1'b0;
    rast1_valid <= 1'b0;
    rast0_data <= '0;
    rast1_data <= '0;
    if (rast_showing) begin
      rast0_valid <= rast_shown.present[0];
      rast1_valid <= rast_shown.present[1];
      rast0_data <= rast_shown.present[0] ? rast_shown.data[0] : '0;
      rast1_data <= rast_shown.present[1] ? rast_shown.data[1] : '0;
    end
    ret0_valid <= 1'b0;
    ret1_valid <= 1'b0;
    ret0_data <= '0;
    ret1_data <= '0;
    if (ret_showing) begin
      if (ret_used[0]) begin
        ret0_valid <= 1'b1;
        ret0_data <= ret_shown[0].data;
      end
      if (ret_used[1]) begin
        ret1_valid <= 1'b1;
        ret1_data <= ret_shown[1].data;
      end
    end

    case (surv_mode)
      SURV_ALWAYS: begin
        surv0_ready <= 1'b1;
        surv1_ready <= 1'b1;
      end
      SURV_RANDOM: begin
        surv0_ready <= chance(surv_percent);
        surv1_ready <= chance(surv_percent);
      end
      default: begin
        surv0_ready <= 1'b0;
        surv1_ready <= 1'b0;
      end
    endcase
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    half_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(half_ns);
      clk = clock_on ? ~clk : 1'b0;
    end
  end

  // Port values just before the next rising edge
  always @(negedge clk) begin
    if (ret_when_ready && !ret_showing && rst_n && ret0_ready) begin
      choose_returns();
      drive_returns_now();
    end
    sample.rst_n = rst_n;
    sample.rast_valid[0] = rast0_valid;
    sample.rast_valid[1] = rast1_valid;
    sample.rast_data[0] = rast0_data;
    sample.rast_data[1] = rast1_data;
    sample.rast_exact[0] = '0;
    sample.rast_exact[1] = '0;
    if (rast_showing) begin
      sample.rast_exact[0] = rast_shown.ret_depth[0];
      sample.rast_exact[1] = rast_shown.ret_depth[1];
    end
    sample.rast_ready[0] = rast0_ready;
    sample.rast_ready[1] = rast1_ready;
    sample.ret_valid[0] = ret0_valid;
    sample.ret_valid[1] = ret1_valid;
    sample.ret_data[0] = ret0_data;
    sample.ret_data[1] = ret1_data;
    sample.ret_ready[0] = ret0_ready;
    sample.ret_ready[1] = ret1_ready;
    sample.surv_valid[0] = surv0_valid;
    sample.surv_valid[1] = surv1_valid;
    sample.surv_data[0] = surv0_data;
    sample.surv_data[1] = surv1_data;
    sample.surv_ready[0] = surv0_ready;
    sample.surv_ready[1] = surv1_ready;
  end

  // Watchdog in time as well, for the run without clock edges. It allows 4 ns for each fill cycle
  // of the shift run on top of 40 us.
  initial begin
    realtime limit;
    limit = 40000.0 + 4.0 * shift_fill();
    #(limit);
    fail($sformatf("watchdog: the run did not finish in %0.1f us", limit / 1000.0));
    $finish;
  end

  always @(posedge clk) begin
    edge_count++;
    model.step(edge_count, sample);
    sender_edge();
    drive();
    if (edge_count > WATCHDOG_EDGES) begin
      fail("watchdog: the run did not finish");
      $finish;
    end
    -> edge_done;
  end

  // Helpers for the runs
  task automatic wait_edges(int n);
    repeat (n) @(edge_done);
  endtask

  function automatic bit sender_idle();
    if (rast_showing || ret_showing) return 1'b0;
    return rast_plan.size() == 0 && pending.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!(sender_idle() && model.drained())) begin
      @(edge_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain within %0d edges (plan %0d, pending %0d, survivors %0d of %0d, rast ready %0d, ret ready %0d, oldest return %0d)",
                       what, limit, rast_plan.size(), pending.size(), model.survivors_out, model.survivors.size(),
                       sample.rast_ready[0], sample.ret_ready[0], oldest_outstanding()));
        $finish;
      end
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    repeat (6) @(edge_done);
    #0.2;
    rst_n = 1'b1;
  endtask

  task automatic assert_reset(int edges_low);
    @(edge_done);
    #0.2;
    rst_n = 1'b0;
    drop_traffic();
    repeat (edges_low) @(edge_done);
    #0.2;
    rst_n = 1'b1;
  endtask

  function automatic void require(string name, int least);
    if (model.count(name) < least)
      fail($sformatf("case not reached: %s seen %0d times, needs %0d", name, model.count(name), least));
  endfunction

  function automatic void check_expectations();
    foreach (expectations[i]) begin
      expectation_t e;
      int key;
      e = expectations[i];
      key = (e.prim * TILES + e.tile) * QUADS + e.index;
      if (!ret_id_of_quad.exists(key)) fail($sformatf("expected return of primitive %0d was never sent", e.prim));
      else begin
        ret_record r;
        r = model.rets[ret_id_of_quad[key]];
        if (!r.settled || r.mask !== e.mask)
          fail($sformatf("primitive %0d tile %0d index %0d: model mask %b, worked by hand %b", e.prim, e.tile, e.index, r.mask, e.mask));
      end
    end
  endfunction

  task automatic finish_run();
    surv_mode = SURV_ALWAYS;
    ret_when_ready = 1'b0;
    wait_idle(20000, "end of run");
    wait_edges(40);
    if (!model.drained()) fail("traffic appeared after the run drained");
    model.finish();
    check_expectations();
  endtask

  task automatic conclude();
    model.report();
    if (model.errors == 0) $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  // Quad with the interpolated and returned depths given lane by lane
  function automatic void put_quad_set(rast_item it, int slot, int tile, int index, int prim, logic [3:0] coverage,
                                       logic [95:0] depth, logic [95:0] back);
    logic [7:0] x;
    logic [7:0] y;
    position(tile, index, x, y);
    put_raw(it, slot, x, y, prim, coverage, depth, back);
  endfunction

  function automatic rast_item push_set(int tile, int index, int prim, logic [3:0] coverage, logic [95:0] depth,
                                        logic [95:0] back, int after_prim = -1, int gap = 0);
    rast_item it;
    it = new();
    put_quad_set(it, 0, tile, index, prim, coverage, depth, back);
    it.after_ret_prim = after_prim;
    it.after_gap = gap;
    push(it);
    return it;
  endfunction

  // Random legal traffic
  int prim_now = 0;
  bit prim_fresh = 1'b1;
  int prim_used [int];

  function automatic int take_prim(int tile, int index, int advance);
    if (prim_fresh || chance(advance) || prim_used.exists(tile * QUADS + index)) begin
      prim_now = next_prim;
      next_prim++;
      prim_used.delete();
      prim_fresh = 1'b0;
    end
    prim_used[tile * QUADS + index] = 1;
    return prim_now;
  endfunction

  function automatic void add_random_pairs(int count, bit with_bins, int state_percent, int tiles_used, int indices_used, int max_delay);
    for (int k = 0; k < count; k++) begin
      rast_item it;
      int both;
      it = new();
      both = urange(0, 99);
      for (int s = 0; s < 2; s++) begin
        int pick;
        if ((both < 70) || (both < 85 && s == 0) || (both >= 85 && s == 1)) begin
          pick = urange(0, 999);
          if (pick < state_percent * 10) begin
            put_state(it, s, 3'(urange(0, 7)), 2'(urange(0, 3)));
            prim_fresh = 1'b1;
          end
          else if (pick < state_percent * 10 + 25) begin
            put_kind3(it, s);
          end
          else if (with_bins && pick < state_percent * 10 + 33 && !(s == 1 && it.present[0] && it.data[0][127:126] == KIND_QUAD)) begin
            put_bin(it, s, 16'(rand32()), 16'(rand32()), chance(50) ? DEPTH_MAX : palette_depth());
            prim_fresh = 1'b1;
          end
          else if (pick < state_percent * 10 + 100) begin
            logic [7:0] x;
            logic [7:0] y;
            place_t p;
            int prim;
            x = gen_x[7:0] + 8'(urange(0, 3 * BIN_QUAD_COLS));
            y = gen_y[7:0] + 8'(urange(0, 3 * BIN_QUAD_ROWS));
            p = map_quad(x, y, gen_x, gen_y);
            prim = p.in_bin ? take_prim(p.tile, p.index, 60) : take_prim(99, 0, 60);
            put_quad_xy(it, s, x, y, prim, 4'(urange(0, 15)), palette_lanes(), 'h10_0000);
          end
          else begin
            int tile;
            int index;
            logic [3:0] coverage;
            tile = urange(0, tiles_used - 1);
            index = urange(0, indices_used - 1);
            coverage = chance(4) ? 4'h0 : 4'(urange(1, 15));
            put_quad(it, s, tile, index, take_prim(tile, index, 60), coverage, palette_lanes(), chance(50) ? 0 : 'h20_0000);
            it.ret_extra[s] = urange(0, max_delay);
          end
        end
      end
      if (it.present[0] || it.present[1]) push(it);
    end
  endfunction

  // Full-occupancy stream, each pair on two tiles, each return pair on two tiles
  task automatic run_stream(int pairs, int column, int window, bit report);
    real quad_rate;
    real return_rate;
    ret_policy = RET_SPREAD;
    surv_mode = SURV_ALWAYS;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd64, 16'd32, DEPTH_MAX);
    for (int k = 0; k < pairs; k++) begin
      rast_item it;
      int prim;
      it = new();
      prim = next_prim++;
      if (column < 0) begin
        put_quad(it, 0, k % 8, (k / 8) % 16, prim, 4'hF, random_lanes());
        put_quad(it, 1, (k + 1) % 8, (k / 8 + 5) % 16, prim, 4'hF, random_lanes());
      end
      else begin
        put_quad(it, 0, column, k % 16, prim, 4'hF, random_lanes());
        put_quad(it, 1, column + 4, (k + 7) % 16, prim, 4'hF, random_lanes());
      end
      push(it);
    end
    power_up();
    while (first_accept < 0) @(edge_done);
    window_start = first_accept + 100;
    window_end = window_start + window;
    while (edge_count < window_end + 2) @(edge_done);
    quad_rate = real'(rast_in_window) / real'(window);
    return_rate = real'(ret_in_window) / real'(window);
    if (report) begin
      $display("FIGURE quad_rate %0.3f", quad_rate);
      $display("FIGURE return_rate %0.3f", return_rate);
    end
    else $display("%s: quad rate %0.3f, return rate %0.3f per cycle on tiles %0d and %0d", test_name, quad_rate, return_rate, column, column + 4);
    if (rast_in_window < 2 * window) fail($sformatf("quad rate %0.3f over %0d cycles, below 2", quad_rate, window));
    if (ret_in_window < 2 * window) fail($sformatf("return rate %0.3f over %0d cycles, below 2", return_rate, window));
    finish_run();
  endtask

  task automatic run_workload();
    run_stream(1500, -1, 1200, 1'b1);
  endtask

  task automatic run_hotcolumn();
    run_stream(1200, 2, 1000, 1'b0);
  endtask

  task automatic run_latency();
    int worst;
    int measured;
    ret_policy = RET_INORDER;
    push_state_bin(FUNC_LESS, BOUND_NONE, 16'd8, 16'd8, DEPTH_MAX);
    for (int i = 0; i < 12; i++) begin
      rast_item it;
      it = new();
      put_quad(it, i % 2, i % 8, (i * 5) % 16, next_prim++, 4'hF, random_lanes());
      it.ret_slot[i % 2] = (i / 2) % 2;
      it.not_before = 20 + 50 * i;
      push(it);
    end
    power_up();
    wait_idle(2000, "latency");
    worst = 0;
    measured = 0;
    foreach (model.rets[i]) begin
      if (model.rets[i].survivor_edge >= 0) begin
        int latency;
        latency = model.rets[i].survivor_edge - model.rets[i].accept_edge;
        if (latency > worst) worst = latency;
        measured++;
      end
    end
    $display("FIGURE return_latency %0d", worst);
    if (measured != 12) fail($sformatf("latency: %0d of 12 returns gave a survivor", measured));
    if (worst > 11) fail($sformatf("return latency %0d cycles, more than 11", worst));
    finish_run();
  endtask

  // Scan chains are inserted in the layout and scan_out is tied low in RTL, so during the shift
  // the registers hold chain data in a netlist and functional state in RTL. The run therefore
  // judges no output while shifting, only that none is unknown (which a four-state simulator
  // can see). It then resets the block and checks a short stream of traffic, which must behave
  // as after power-up in both.
  function automatic void check_shift_outputs();
    if ($isunknown({rast0_ready, rast1_ready, ret0_ready, ret1_ready, surv0_valid, surv1_valid, scan_out}))
      fail("unknown value on a control output during shift");
  endfunction

  function automatic int shift_fill();
    int cycles;
    if (!$value$plusargs("shift_fill=%d", cycles)) cycles = 0;
    return cycles;
  endfunction

  // One shift cycle, scan_clk0 rising at its start and the other columns 1 ns apart
  task automatic shift_cycle();
    scan_clk0 = 1'b1;
    scan_clk2 = 1'b0;
    #0.1 check_shift_outputs();
    #0.9;
    scan_clk1 = 1'b1;
    scan_clk3 = 1'b0;
    #0.1 check_shift_outputs();
    #0.9;
    scan_clk2 = 1'b1;
    scan_clk0 = 1'b0;
    #0.1 check_shift_outputs();
    #0.9;
    scan_clk3 = 1'b1;
    scan_clk1 = 1'b0;
    #0.1 check_shift_outputs();
    #0.4;
    scan_in = 16'(rand32());
    #0.5;
  endtask

  // The RTL top ties every tile's scan input low, so a tile netlist under it shifts zeros in.
  // With +shift_traffic=N the run first sends N random quad pairs over all tiles, so that the
  // tiles' flops hold the data of real traffic, which the shift then moves along the chains.
  task automatic run_shift();
    realtime shift_from;
    realtime shift_to;
    int fill;
    int traffic;
    fill = shift_fill();
    if (!$value$plusargs("shift_traffic=%d", traffic)) traffic = 0;
    power_up();
    wait_edges(12);
    if (traffic > 0) begin
      surv_mode = SURV_ALWAYS;
      traffic_after_reset(traffic);
      wait_idle(20 * traffic + 3000, "shift traffic");
    end
    clock_on = 1'b0;
    #2;
    scan_en = 1'b1;
    scan_in = 16'(rand32());
    #1;

    // Fill the chains before the power window opens
    repeat (fill) shift_cycle();

    shift_from = $realtime;
    repeat (120) shift_cycle();
    shift_to = $realtime;
    scan_clk2 = 1'b0;
    #1;
    scan_clk3 = 1'b0;
    #1;
    scan_en = 1'b0;
    $display("shift: %0d quad pairs, %0d fill cycles, then 120 in the window, of 4 ns on four staggered clocks",
             traffic, fill);
    $display("FIGURE shift_from_ns %0.1f", shift_from);
    $display("FIGURE shift_to_ns %0.1f", shift_to);

    // Functional traffic after a reset
    rst_n = 1'b0;
    #2;
    clock_on = 1'b1;
    surv_mode = SURV_ALWAYS;
    wait_edges(2);
    traffic_after_reset(40);
    power_up();
    wait_idle(3000, "shift");
    finish_run();
  endtask

  task automatic traffic_after_reset(int pairs);
    prim_fresh = 1'b1;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'(urange(0, 65535)), 16'(urange(0, 65535)), DEPTH_MAX);
    add_random_pairs(pairs, 1'b0, 3, 8, 16, 20);
  endtask

  task automatic reset_in_traffic(int edges_low);
    int waited;
    waited = 0;
    while (!(model.events.size() > 0 && model.ret_queue.size() + model.events.size() > 1 &&
             model.survivors_out + 2 < model.survivors.size())) begin
      @(edge_done);
      waited++;
      if (waited > 1500) begin
        fail("reset: never had quads, returns and survivors in flight together");
        $finish;
      end
    end
    #0.2;
    rst_n = 1'b0;
    drop_traffic();
    surv_mode = SURV_ALWAYS;
    traffic_after_reset(250);
    repeat (edges_low) @(edge_done);
    #0.2;
    rst_n = 1'b1;
    while (first_accept < 0) @(edge_done);
    if (first_accept != release_edge + 3)
      fail($sformatf("first transfer after reset at edge %0d, expected %0d (release seen at %0d)", first_accept, release_edge + 3, release_edge));
    surv_mode = SURV_RANDOM;
    surv_percent = 30;
  endtask

  task automatic run_reset();
    ret_policy = RET_RANDOM;
    surv_mode = SURV_RANDOM;
    surv_percent = 25;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd40, 16'd200, DEPTH_MAX);
    add_random_pairs(300, 1'b0, 3, 8, 16, 20);
    power_up();
    wait_edges(60);
    reset_in_traffic(5);
    wait_edges(60);
    reset_in_traffic(1);
    finish_run();
    require("reset_in_traffic", 2);
    require("reset_quads_in_flight", 2);
    require("reset_returns_in_flight", 2);
    require("reset_survivors_in_flight", 2);
  endtask

  function automatic void push_backpressure_pair(int k, logic [95:0] limit);
    rast_item it;
    int prim;
    it = new();
    prim = next_prim++;
    put_quad(it, 0, k % 8, k / 8, prim, 4'hF, random_lanes() & limit);
    put_quad(it, 1, (k + 3) % 8, 8 + k / 8, prim, 4'hF, random_lanes() & limit);
    push(it);
  endfunction

  task automatic wait_returns_sent(int limit, string what);
    int waited;
    waited = 0;
    while (rast_plan.size() > 0 || rast_showing || pending.size() > 0 || ret_showing) begin
      @(edge_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("backpressure: %s (%0d returns accepted)", what, model.rets.size()));
        $finish;
      end
    end
  endtask

  // Result queue sweep. With the survivor slots held, the first eight survivors of a round fill the
  // survivor queues and the next six take the tile's six entries in the merge, so every later
  // result of the round waits in the tile's result queue. A waiting result proves its place once
  // the next result of the tile is written behind it before the release. Rounds on a tile go on
  // until every place is proved.
  bit place_proved [TILES][RESULT_PLACES];

  function automatic string places_missing(int tile);
    string missing;
    missing = "";
    for (int place = 0; place < RESULT_PLACES; place++)
      if (!place_proved[tile][place]) missing = {missing, $sformatf(" %0d", place)};
    return missing;
  endfunction

  task automatic queue_round(int tile, int count);
    int first;
    int base;
    int low_edges;
    int waited;
    int release_at;
    int held;
    base = 0;
    foreach (model.rets[i]) if (model.rets[i].tile == tile) base++;
    first = model.rets.size();
    surv_mode = SURV_HOLD;

    // One lane of a distinct sample each, so that every return survives with its own mask
    push_bin(16'd500, 16'd20, DEPTH_MAX);
    for (int k = 0; k < count; k++) begin
      int prim;
      logic [3:0] lane;
      logic [95:0] depth;
      prim = next_prim++;
      lane = 4'b0001 << (k / QUADS);
      depth = random_lanes() & {4{24'h7F_FFFF}};
      void'(push_set(tile, k % QUADS, prim, lane, depth, depth));
      expect_mask(prim, tile, k % QUADS, lane);
    end

    // Hold until the return ready stays low or every return is in
    low_edges = 0;
    waited = 0;
    while (low_edges < 6 && !sender_idle()) begin
      @(edge_done);
      low_edges = sample.ret_ready[0] ? 0 : low_edges + 1;
      if (++waited > 20 * count + 200) begin
        fail($sformatf("queue sweep on tile %0d: the returns neither went in nor stopped", tile));
        $finish;
      end
    end
    wait_edges(10);
    release_at = edge_count;
    surv_mode = SURV_ALWAYS;
    wait_idle(2000, "queue sweep");

    // A result's entry is written two edges after its settle, so the next one must have settled
    // three edges before the release to count.
    held = 2 * SURV_FIFO_DEPTH + RESULT_CREDITS;
    for (int i = first + held; i + 1 < model.rets.size(); i++) begin
      ret_record next;
      next = model.rets[i + 1];
      if (next.accept_edge < release_at && next.settle_edge + 3 <= release_at)
        place_proved[tile][(base + i - first) % RESULT_PLACES] = 1'b1;
    end
  endtask

  task automatic queue_sweep();
    int rounds;
    ret_policy = RET_INORDER;
    rounds = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int round = 0; round < 6 && places_missing(tile) != ""; round++) begin
        queue_round(tile, 22);
        rounds++;
      end
      if (places_missing(tile) != "")
        fail($sformatf("queue sweep: tile %0d never held a result at places%s", tile, places_missing(tile)));
    end
    $display("queue sweep: %0d rounds", rounds);
  endtask

  task automatic run_backpressure();
    int pairs;
    bit fell;
    ret_policy = RET_SPREAD;
    surv_mode = SURV_HOLD;
    ret_when_ready = 1'b1;
    push_state_bin(FUNC_LESS, BOUND_NONE, 16'd500, 16'd20, DEPTH_MAX);

    // 32 returns fit with the survivor slots blocked, because the two survivor queues take eight
    for (pairs = 0; pairs < 16; pairs++) push_backpressure_pair(pairs, {4{24'hFF_FFFE}});
    power_up();
    wait_returns_sent(400, "ret ready fell before 32 returns with the survivor queues still free");

    // Then one pair at a time, so that no return is left to send when the ready falls
    fell = 1'b0;
    while (!fell) begin
      if (pairs == 64) begin
        fail("backpressure: ret ready never fell with both survivor slots blocked");
        $finish;
      end
      push_backpressure_pair(pairs, {4{24'hFF_FFFE}});
      pairs++;
      wait_returns_sent(200, "a return could not be sent");
      wait_edges(2);
      fell = !sample.ret_ready[0];
      wait_edges(1);
      fell = fell && !sample.ret_ready[0];
    end
    $display("backpressure: ret ready low at edge %0d after %0d returns, %0d survivors waiting",
             edge_count, model.rets.size(), model.survivors.size() - model.survivors_out);

    // Bin start while the survivors wait, its quads on the same samples
    push_bin(16'd500, 16'd20, 24'h80_0000);
    for (int k = 0; k < pairs; k++) push_backpressure_pair(k, {4{24'h7F_FFFF}});
    while (bench_bin < 2) @(edge_done);
    wait_edges(30);

    // Release
    surv_mode = SURV_ALWAYS;
    ret_when_ready = 1'b0;
    wait_idle(2000, "backpressure release");

    // C6: with the survivor slots blocked, 34 returns leave 26 in the order queue, then two single
    // returns and two pairs at consecutive edges fill it to the last entry before the ready falls
    surv_mode = SURV_HOLD;
    push_bin(16'd500, 16'd20, DEPTH_MAX);
    for (int k = 0; k < 20; k++) begin
      rast_item it;
      int prim;
      it = new();
      prim = next_prim++;
      for (int s = 0; s < 2; s++) begin
        put_quad(it, s, (2 * k + s) % 8, (2 * k + s) / 8, prim, 4'hF, random_lanes() & {4{24'h7F_FFFF}});
        expect_mask(prim, (2 * k + s) % 8, (2 * k + s) / 8, 4'hF);
      end
      if (k == 17) begin
        it.quiet = 1'b1;
        it.ret_group[0] = new_group(1);
        it.ret_group[1] = new_group(1);
        it.ret_mark = '{"c6_single_first", "c6_single_second"};
      end
      if (k > 17) begin
        int group;
        group = new_group(2);
        it.ret_group = '{group, group};
        it.ret_mark[0] = (k == 18) ? "c6_pair_first" : "c6_pair_second";
      end
      push(it);
    end
    wait_returns_sent(600, "the returns of the full order queue could not be sent");
    wait_edges(8);
    surv_mode = SURV_ALWAYS;
    wait_idle(2000, "C6 release");

    queue_sweep();
    finish_run();
    require("bin_start_while_ret_ready_low", 1);
    require("ret_ready_low_for_credit", 1);
    check_trace("C6", '{"c6_single_first", "c6_single_second", "c6_pair_first", "c6_pair_second"}, '{0, 1, 2, 3});
    require("order_queue_full", 1);
  endtask

  task automatic run_funcchange();
    rast_item it;
    int pa;
    int p2;
    int p3;
    int p4;
    int g1;
    int g2;
    int pt;
    int pl;
    int pg;
    int pf;
    int c9;
    ret_policy = RET_SPREAD;

    // Directed returns that fail their test
    push_state_bin(FUNC_GREATER, BOUND_LESS_ONLY, 16'd0, 16'd0, 24'h80_0000);
    pf = next_prim++;
    void'(push_set(6, 0, pf, 4'b0001, lanes(24'h90_0000, 0, 0, 0), lanes(24'h70_0000, 1, 2, 3)));
    expect_mask(pf, 6, 0, 4'b0000);
    push_state(FUNC_LESS, BOUND_GREATER_ONLY);
    pf = next_prim++;
    void'(push_set(7, 0, pf, 4'b0001, lanes(24'h70_0000, 0, 0, 0), lanes(24'h90_0000, 1, 2, 3)));
    expect_mask(pf, 7, 0, 4'b0000);

    // LEQUAL quad, then LESS on its tile before its return
    push_state(FUNC_LEQUAL, BOUND_GREATER_ONLY);
    pa = next_prim++;
    void'(push_set(0, 0, pa, 4'b0001, lanes(24'h66_6666, 0, 0, 0), lanes(24'h80_0000, 1, 2, 3)));
    expect_mask(pa, 0, 0, 4'b0001);
    it = new();
    put_state(it, 0, FUNC_LESS, BOUND_GREATER_ONLY);
    next_prim++;
    put_quad(it, 1, 0, 5, next_prim++, 4'hF, random_lanes());
    push(it);

    // LESS quad, then GREATER on its tile, then a later visible GREATER quad
    p2 = next_prim++;
    void'(push_set(1, 0, p2, 4'b0001, lanes(24'h60_0000, 0, 0, 0), lanes(24'h90_0000, 1, 2, 3)));
    expect_mask(p2, 1, 0, 4'b0000);
    it = new();
    put_state(it, 0, FUNC_GREATER, BOUND_LESS_ONLY);
    next_prim++;
    p3 = next_prim++;
    put_quad(it, 1, 1, 9, p3, 4'hF, random_lanes());
    push(it);
    p4 = next_prim++;
    void'(push_set(1, 0, p4, 4'b0001, lanes(24'h85_0000, 0, 0, 0), lanes(24'h85_0000, 1, 2, 3), p2, 3));
    expect_mask(p4, 1, 0, 4'b0001);

    // OR-EQUAL ties settled with direction
    push_state(FUNC_LEQUAL, BOUND_GREATER_ONLY);
    pl = next_prim++;
    void'(push_set(3, 0, pl, 4'b0001, lanes(24'h70_0000, 0, 0, 0), lanes(24'h80_0000, 1, 2, 3), p4, 2));
    expect_mask(pl, 3, 0, 4'b0001);
    push_state(FUNC_GEQUAL, BOUND_LESS_ONLY);
    pg = next_prim++;
    void'(push_set(4, 0, pg, 4'b0001, lanes(24'h90_0000, 0, 0, 0), lanes(24'h80_0000, 1, 2, 3), pl, 6));
    expect_mask(pg, 4, 0, 4'b0001);

    // A change tag forgotten after 512 newer tags on the tile
    it = new();
    put_state(it, 0, FUNC_GREATER, BOUND_NONE);
    next_prim++;
    g1 = next_prim++;
    put_quad(it, 1, 2, 15, g1, 4'hF, random_lanes());
    it.after_ret_prim = pg;
    it.after_gap = 6;
    push(it);
    it = new();
    put_state(it, 0, FUNC_LESS, BOUND_GREATER_ONLY);
    next_prim++;
    g2 = next_prim++;
    put_quad(it, 1, 2, 14, g2, 4'hF, random_lanes());
    push(it);
    for (int k = 0; k < 300; k++) begin
      int prim;
      it = new();
      prim = next_prim;
      next_prim += 2;
      put_quad(it, 0, 2, 1 + k % 13, prim, 4'hF, random_lanes());
      put_quad(it, 1, 5, k % 16, prim + 1, 4'hF, random_lanes());
      push(it);
    end
    pt = next_prim++;
    void'(push_set(2, 0, pt, 4'b0001, lanes(24'h70_0000, 0, 0, 0), lanes(24'h80_0000, 1, 2, 3)));
    expect_mask(pt, 2, 0, 4'b0000);

    // Function changes with returns outstanding, every class and bound
    for (int b = 0; b < 50; b++) begin
      int choice;
      choice = urange(0, 9);
      it = new();
      put_state(it, 0, (choice < 8) ? 3'(choice) : ((choice == 8) ? FUNC_LEQUAL : FUNC_GEQUAL), 2'(urange(0, 3)));
      prim_fresh = 1'b1;
      if (b == 0) begin
        it.after_ret_prim = pt;
        it.after_gap = 2;
      end
      push(it);
      add_random_pairs(urange(4, 10), 1'b0, 0, 4, 4, 40);
    end

    // C9: a GEQUAL quad leaves lane 0 CONTESTED at the clear depth with an exact depth below it,
    // then a LESS quad on the same tile before its return, which must settle undirected
    push_state(FUNC_GEQUAL, BOUND_LESS_ONLY);
    c9 = next_prim++;
    void'(push_set(6, 9, c9, 4'b0001, lanes(24'h80_0000, 0, 0, 0), lanes(24'h10_0000, 1, 2, 3)));
    expect_mask(c9, 6, 9, 4'b0000);
    push_state(FUNC_LESS, BOUND_NONE);
    c9 = next_prim++;
    void'(push_set(6, 9, c9, 4'b1110, lanes(0, 24'h60_0000, 24'h60_0000, 24'h60_0000), lanes(24'h10_0000, 24'h60_0000, 24'h60_0000, 24'h60_0000)));
    expect_mask(c9, 6, 9, 4'b1110);

    power_up();
    finish_run();
    require("undirected_across_class", 1);
    require("function_change", 10);
    require("return_older_than_change", 5);
    require("settle_undirected", 1);
    require("settle_lequal", 1);
    require("settle_gequal", 1);
    require("settle_tie", 2);
    require("settle_less_fail", 1);
    require("settle_greater_fail", 1);
    require("change_tag_forgotten", 1);
  endtask

  task automatic run_conflict();
    rast_item it;
    int q1;
    int q2;
    int q3;
    int q4;
    int c1;
    int c2;
    int c5;
    ret_policy = RET_CONFLICT;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd16, 16'd16, DEPTH_MAX);

    // Both slots on one tile, both returns on one tile
    for (int k = 0; k < 160; k++) begin
      int prim;
      it = new();
      prim = next_prim++;
      put_quad(it, 0, k % 8, (k * 3) % 16, prim, 4'(urange(1, 15)), random_lanes());
      put_quad(it, 1, k % 8, (k * 3 + 1) % 16, prim, 4'(urange(1, 15)), random_lanes());
      push(it);
    end

    // Quads held behind three bin starts, returns at the smallest gap
    it = new();
    put_bin(it, 0, 16'd16, 16'd16, 24'h80_0000);
    put_bin(it, 1, 16'd16, 16'd16, 24'h80_0000);
    push(it);
    it = new();
    put_bin(it, 0, 16'd300, 16'd16, 24'h80_0000);
    q1 = next_prim++;
    put_quad_set(it, 1, 5, 5, q1, 4'hF, {4{24'h3F_0000}}, {4{24'h40_0000}});
    push(it);
    expect_mask(q1, 5, 5, 4'hF);

    // Quad held by a conflict, its return paired with another to the same tile
    it = new();
    q2 = next_prim++;
    q3 = next_prim++;
    put_quad_set(it, 0, 6, 2, q2, 4'hF, {4{24'h30_0000}}, {4{24'h40_0000}});
    put_quad_set(it, 1, 6, 3, q3, 4'h3, {4{24'h30_0000}}, {4{24'h40_0000}});
    push(it);
    expect_mask(q2, 6, 2, 4'hF);
    expect_mask(q3, 6, 3, 4'h3);

    // Quad outside the bin beside a bin start in slot 1
    it = new();
    q4 = next_prim++;
    put_raw(it, 0, 8'd0, 8'd0, q4, 4'hF, {4{24'h30_0000}}, {4{24'h40_0000}});
    put_bin(it, 1, 16'd300, 16'd16, 24'h80_0000);
    push(it);

    for (int k = 0; k < 100; k++) begin
      int prim;
      it = new();
      prim = next_prim++;
      put_quad(it, 0, k % 8, (k * 5) % 16, prim, 4'hF, random_lanes());
      put_quad(it, 1, k % 8, (k * 5 + 2) % 16, prim, 4'hF, random_lanes());
      if (k == 0) begin
        it.after_ret_prim = q3;
        it.after_gap = 1;
      end
      push(it);
    end

    // C1: two return pairs to tile 0, each split, then a bin start at the next edge. The quads
    // wait for the bin start ahead of them to issue, so that both pairs are accepted back to back
    // and their returns come due at consecutive edges.
    push_bin(16'd16, 16'd16, 24'h80_0000);
    c1 = next_prim++;
    for (int k = 0; k < 2; k++) begin
      int group;
      group = new_group(2);
      it = new();
      put_quad_set(it, 0, 0, 2 * k, c1, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
      put_quad_set(it, 1, 0, 2 * k + 1, c1, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
      it.ret_group = '{group, group};
      it.ret_mark[0] = (k == 0) ? "c1_returns_first" : "c1_returns_second";
      if (k == 0) it.after_prev = CLEAR_WAIT + 2;
      push(it);
      expect_mask(c1, 0, 2 * k, 4'hF);
      expect_mask(c1, 0, 2 * k + 1, 4'hF);
    end
    it = new();
    put_bin(it, 0, 16'd16, 16'd16, 24'h80_0000);
    it.mark = "c1_bin";
    push(it);

    // C5: the same return pairs, then a quad 1,022 tags on at the first edge rule 2 allows,
    // on the sample of the last return, so that both land at one edge
    c5 = next_prim++;
    for (int k = 0; k < 2; k++) begin
      int group;
      group = new_group(2);
      it = new();
      put_quad_set(it, 0, 0, 8 + 2 * k, c5, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
      put_quad_set(it, 1, 0, 9 + 2 * k, c5, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
      it.ret_group = '{group, group};
      it.ret_mark[0] = (k == 0) ? "c5_returns_first" : "c5_returns_second";
      if (k == 0) it.after_prev = CLEAR_WAIT + 2;
      push(it);
      expect_mask(c5, 0, 8 + 2 * k, 4'hF);
      expect_mask(c5, 0, 9 + 2 * k, 4'hF);
    end
    it = new();
    put_outside(it, 0, c5 + 511);
    it.after_ret_prim = c5;
    it.after_gap = 2;
    it.mark = "c5_outside";
    push(it);
    it = new();
    put_quad_set(it, 1, 0, 11, c5 + 1022, 4'hF, {4{24'h68_0000}}, {4{24'h6C_0000}});
    it.after_ret_prim = c5;
    it.after_gap = 3;
    it.mark = "c5_quad";
    push(it);
    expect_mask(c5 + 1022, 0, 11, 4'hF);

    // C2: a quad behind three bin starts, one tag past the newest, returned after exactly 20 edges
    c2 = c5 + 1023;
    it = new();
    put_bin(it, 0, 16'd16, 16'd16, 24'h80_0000);
    put_bin(it, 1, 16'd16, 16'd16, 24'h80_0000);
    it.mark = "c2_bins";
    push(it);
    it = new();
    put_bin(it, 0, 16'd16, 16'd16, 24'h80_0000);
    put_quad_set(it, 1, 0, 0, c2, 4'hF, {4{24'h3F_0000}}, {4{24'h40_0000}});
    it.mark = "c2_quad";
    it.ret_mark[1] = "c2_return";
    push(it);
    expect_mask(c2, 0, 0, 4'hF);
    next_prim = c2 + 1;

    power_up();
    finish_run();
    require("split_tile", 200);
    require("split_return", 100);
    require("split_bin", 1);
    require("bin_behind_slot0", 1);
    require("return_at_20_after_held_quad", 3);
    check_trace("C1", '{"c1_returns_first", "c1_returns_second", "c1_bin"}, '{0, 1, 2});
    check_trace("C5", '{"c5_returns_first", "c5_returns_second", "c5_outside", "c5_quad"}, '{0, 1, 3, 4});
    check_trace("C2", '{"c2_bins", "c2_quad", "c2_return"}, '{0, 1, 21});
    require("clear_two_after_settle", 1);
    require("quad_beyond_window_meets_return", 4);
    require("return_issue_7_after_bin", 2);
  endtask

  // Pairs of primitives on tiles 1 to 4, 6 and 7
  task automatic bulk_pairs(int until_prim);
    int tiles [6];
    tiles = '{1, 2, 3, 4, 6, 7};
    while (next_prim + 1 < until_prim) begin
      rast_item it;
      int pick;
      it = new();
      pick = urange(0, 5);
      put_quad(it, 0, tiles[pick], urange(0, 15), next_prim, 4'hF, random_lanes());
      pick = (pick + urange(1, 5)) % 6;
      put_quad(it, 1, tiles[pick], urange(0, 15), next_prim + 1, 4'hF, random_lanes());
      next_prim += 2;
      push(it);
    end
  endtask

  task automatic run_wrap();
    rast_item it;
    int pa;
    int pb;
    int pc;
    int pd;
    int pw;
    int pw2;
    int pv;
    int c4;
    int c7;
    int c8;
    int group;
    ret_policy = RET_SPREAD;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd100, 16'd100, 24'h80_0000);

    // Ambiguous samples whose tag goes stale
    pa = next_prim++;
    pb = next_prim++;
    pc = next_prim++;
    pd = next_prim++;
    void'(push_set(0, 0, pa, 4'b0001, lanes(24'h40_0000, 0, 0, 0), lanes(24'h50_0000, 1, 2, 3)));
    void'(push_set(0, 0, pb, 4'b0001, lanes(24'h30_0000, 0, 0, 0), lanes(24'h60_0000, 1, 2, 3)));
    void'(push_set(0, 1, pc, 4'b0001, lanes(24'h40_0000, 0, 0, 0), lanes(24'h50_0000, 1, 2, 3)));
    void'(push_set(0, 1, pd, 4'b0001, lanes(24'h30_0000, 0, 0, 0), lanes(24'h60_0000, 1, 2, 3)));
    expect_mask(pa, 0, 0, 4'b0001);
    expect_mask(pb, 0, 0, 4'b0001);
    expect_mask(pc, 0, 1, 4'b0001);
    expect_mask(pd, 0, 1, 4'b0001);

    // More than 1,024 primitives, with killed quads on the stale samples
    while (next_prim < pb + 1024 - 2) begin
      bulk_pairs(next_prim + 80 < pb + 1022 ? next_prim + 80 : pb + 1022);
      if (next_prim < pb + 1022) begin
        int killed;
        killed = next_prim++;
        void'(push_set(0, killed % 2, killed, 4'b0001, lanes(24'h88_0000, 0, 0, 0), lanes(24'h90_0000, 1, 2, 3)));
        expect_mask(killed, 0, killed % 2, 4'b0000);
      end
    end
    while (next_prim < pb + 1024) begin
      push_quad(3, next_prim % 16, next_prim, 4'hF, random_lanes());
      next_prim++;
    end

    // Same tags again, from quads that leave lane 0 uncovered
    pw = next_prim++;
    void'(push_set(0, 0, pw, 4'b1110, lanes(0, 24'h68_0000, 24'h68_0000, 24'h68_0000), lanes(24'h10_0000, 24'h70_0000, 24'h70_0000, 24'h70_0000)));
    expect_mask(pw, 0, 0, 4'b1110);
    next_prim++;
    pw2 = next_prim++;
    if (pw2 != pd + 1024 || pw != pb + 1024) fail("wrap: primitive numbering slipped");
    void'(push_set(0, 1, pw2, 4'b1110, lanes(0, 24'h68_0000, 24'h68_0000, 24'h68_0000), lanes(24'h45_0000, 24'h70_0000, 24'h70_0000, 24'h70_0000)));
    expect_mask(pw2, 0, 1, 4'b1111);
    pv = next_prim++;
    void'(push_set(0, 0, pv, 4'b0001, lanes(24'h38_0000, 0, 0, 0), lanes(24'h40_0000, 1, 2, 3), pw, 2));
    expect_mask(pv, 0, 0, 4'b0001);

    // Returns lagging exactly 511 tags, quads on both slots around them
    for (int c = 0; c < 4; c++) begin
      int r;
      if (c == 2) bulk_pairs(next_prim + (510 - next_prim % 512 + 512) % 512);
      if (c == 3) bulk_pairs(next_prim + (1020 - next_prim % 1024 + 1024) % 1024);
      if (c >= 2) next_prim = (c == 2) ? next_prim + (510 - next_prim % 512 + 512) % 512 : next_prim + (1020 - next_prim % 1024 + 1024) % 1024;
      r = next_prim++;
      it = new();
      put_quad_set(it, c % 2, 5, 12 + c, r, 4'hF, {4{24'h30_0000}}, {4{24'h40_0000}});
      it.ret_hold_prim[c % 2] = r + 511;
      it.ret_slot[c % 2] = c % 2;
      push(it);
      expect_mask(r, 5, 12 + c, 4'hF);

      // One pair ends exactly 511 ahead, and the next two stay on that tag
      bulk_pairs(r + 510);
      while (next_prim < r + 510) begin
        push_quad(6, c, next_prim, 4'hF, random_lanes());
        next_prim++;
      end
      it = new();
      put_quad(it, 0, 1, c, r + 510, 4'hF, random_lanes());
      put_quad(it, 1, 6, 8 + c, r + 511, 4'hF, random_lanes());
      push(it);
      for (int k = 0; k < 2; k++) begin
        it = new();
        put_quad(it, 0, 4, 4 * c + 2 * k, r + 511, 4'hF, random_lanes());
        put_quad(it, 1, 7, 4 * c + 2 * k + 1, r + 511, 4'hF, random_lanes());
        push(it);
      end
      next_prim = r + 512;
      bulk_pairs(r + 530);
    end

    // C4, C7 and C8 start from a cleared bin with nothing outstanding
    push_bin(16'd100, 16'd100, 24'h80_0000);

    // C4: two quads on tile 1, their returns split on one tile 20 edges later, then the quad with
    // the older one's 10-bit tag at the first edge that rule 2 allows
    c4 = next_prim;
    group = new_group(2);
    it = new();
    put_quad_set(it, 0, 1, 4, c4, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
    put_quad_set(it, 1, 1, 5, c4 + 1, 4'hF, {4{24'h60_0000}}, {4{24'h70_0000}});
    it.ret_group = '{group, group};
    it.ret_slot = '{1, 0};
    it.quiet = 1'b1;
    it.mark = "c4_quads";
    it.ret_mark[0] = "c4_returns";
    push(it);
    it = new();
    put_outside(it, 0, c4 + 511);
    it.after_ret_prim = c4;
    it.mark = "c4_outside_first";
    push(it);
    it = new();
    put_outside(it, 0, c4 + 1022);
    put_quad_set(it, 1, 1, 4, c4 + 1024, 4'hF, {4{24'h68_0000}}, {4{24'h6C_0000}});
    it.after_ret_prim = c4;
    it.after_gap = 3;
    it.mark = "c4_outside_second";
    push(it);
    expect_mask(c4, 1, 4, 4'hF);
    expect_mask(c4 + 1, 1, 5, 4'hF);
    expect_mask(c4 + 1024, 1, 4, 4'hF);

    // C7: a quad that leaves lane 0 uncovered, then a LESS quad on that lane with the same 10-bit
    // tag at the first edge rule 2 allows after the first quad's return
    c7 = c4 + 1025;
    it = new();
    put_quad_set(it, 0, 2, 6, c7, 4'b1110, lanes(0, 24'h60_0000, 24'h60_0000, 24'h60_0000),
                 lanes(24'h12_3456, 24'h70_0000, 24'h70_0000, 24'h70_0000));
    it.quiet = 1'b1;
    it.ret_mark[0] = "c7_return";
    push(it);
    it = new();
    put_outside(it, 0, c7 + 1);
    push(it);
    it = new();
    put_outside(it, 0, c7 + 511);
    it.after_ret_prim = c7;
    it.mark = "c7_outside_first";
    push(it);
    it = new();
    put_state(it, 0, FUNC_LESS, BOUND_NONE);
    it.after_ret_prim = c7;
    it.after_gap = 1;
    push(it);
    it = new();
    put_outside(it, 0, c7 + 1022);
    put_quad_set(it, 1, 2, 6, c7 + 1024, 4'b0001, lanes(0, 0, 0, 0), lanes(0, 1, 2, 3));
    it.after_ret_prim = c7;
    it.after_gap = 3;
    it.mark = "c7_outside_second";
    push(it);
    expect_mask(c7, 2, 6, 4'b1110);
    expect_mask(c7 + 1024, 2, 6, 4'b0001);

    // C8: two PENDING samples whose returns lag 511 tags, then quads with the same 10-bit tag that
    // are killed on lane 0 or leave it uncovered. Their returns must not resolve lane 0 again.
    c8 = c7 + 1025;
    group = new_group(2);
    it = new();
    put_quad_set(it, 0, 3, 6, c8, 4'b0001, lanes(0, 0, 0, 0), lanes(0, 1, 2, 3));
    put_quad_set(it, 1, 3, 7, c8, 4'b0001, lanes(0, 0, 0, 0), lanes(0, 1, 2, 3));
    it.ret_hold_prim = '{c8 + 511, c8 + 511};
    it.ret_group = '{group, group};
    it.quiet = 1'b1;
    it.ret_mark[0] = "c8_returns";
    push(it);
    it = new();
    put_outside(it, 0, c8 + 511);
    push(it);
    it = new();
    put_outside(it, 0, c8 + 1022);
    put_quad_set(it, 1, 3, 6, c8 + 1024, 4'hF, {4{24'h30_0000}}, {4{24'h30_0000}});
    it.after_ret_prim = c8;
    it.after_gap = 3;
    it.mark = "c8_outside_second";
    push(it);
    it = new();
    put_quad_set(it, 0, 3, 7, c8 + 1024, 4'b1110, {4{24'h30_0000}}, {4{24'h30_0000}});
    push(it);
    expect_mask(c8, 3, 6, 4'b0001);
    expect_mask(c8, 3, 7, 4'b0001);
    expect_mask(c8 + 1024, 3, 6, 4'b1110);
    expect_mask(c8 + 1024, 3, 7, 4'b1110);
    next_prim = c8 + 1025;

    power_up();
    finish_run();
    require("return_lag_511", 6);
    require("ambiguous_stale_tag_match", 2);
    require("uncovered_lane_survives", 1);
    require("tag_wraps", 2);
    check_trace("C4", '{"c4_quads", "c4_returns", "c4_outside_first", "c4_outside_second"}, '{0, 20, 20, 23});
    check_trace("C7", '{"c7_return", "c7_outside_first", "c7_outside_second"}, '{0, 0, 3});
    check_trace("C8", '{"c8_returns", "c8_outside_second"}, '{0, 3});
    require("alias_quad_after_return", 5);
    require("alias_quad_after_uncovered_return", 1);
    require("stale_tag_resolved", 2);
  endtask

  task automatic run_origin();
    logic [15:0] xs [5];
    logic [15:0] ys [5];
    rast_item it;
    int c3;
    xs = '{16'd300, 16'd250, 16'hFFF8, 16'd1000, 16'h8107};
    ys = '{16'd20, 16'd252, 16'h0123, 16'd500, 16'h40FA};
    ret_policy = RET_SPREAD;
    push_state(FUNC_LESS, BOUND_NONE);
    for (int b = 0; b < 5; b++) begin
      push_bin(xs[b], ys[b], 24'h80_0000);
      for (int k = 0; k < 32; k++) begin
        rast_item it;
        logic [7:0] x;
        logic [7:0] y;
        int tile;
        int index;
        int prim;
        int shift;
        tile = k % 8;
        index = (k / 8) * 4 + b % 4;
        position(tile, index, x, y);

        // Out of the bin by a multiple of the bin size, so it lands on this sample if the offset is cut short
        it = new();
        shift = urange(0, 4);
        case (shift)
          0: x = x + 8'd16;
          1: x = x + 8'd128;
          2: x = x - 8'd16;
          3: y = y + 8'd8;
          default: y = y - 8'd8 * 8'(urange(1, 3));
        endcase
        prim = next_prim++;
        put_raw(it, 0, x, y, prim, 4'hF, {4{24'h10_0000}}, random_lanes());
        push(it);

        prim = next_prim++;
        it = new();
        put_quad(it, 0, tile, index, prim, 4'hF, {4{24'h50_0000}});
        push(it);
        expect_mask(prim, tile, index, 4'hF);
      end

      // Edges of the bin
      for (int k = 0; k < 4; k++) begin
        rast_item it;
        logic [7:0] x;
        logic [7:0] y;
        it = new();
        x = xs[b][7:0] + ((k == 0) ? 8'd16 : (k == 1) ? 8'd255 : 8'd3);
        y = ys[b][7:0] + ((k == 2) ? 8'd8 : (k == 3) ? 8'd255 : 8'd1);
        put_raw(it, 0, x, y, next_prim++, 4'hF, {4{24'h10_0000}}, random_lanes());
        push(it);
      end
    end

    // C3: four bin starts in six edges, the last with a quad of its bin beside it, whose return
    // comes 20 edges later and must carry the fourth bin's number
    it = new();
    put_bin(it, 0, 16'h1234, 16'h0567, 24'h80_0000);
    it.mark = "c3_first_bin";
    push(it);
    it = new();
    put_bin(it, 0, 16'h1234, 16'h0567, 24'h80_0000);
    put_bin(it, 1, 16'h1234, 16'h0567, 24'h80_0000);
    it.after_prev = 5;
    it.mark = "c3_two_bins";
    push(it);
    it = new();
    put_bin(it, 0, 16'h1234, 16'h0567, 24'h80_0000);
    c3 = next_prim++;
    put_quad(it, 1, 2, 5, c3, 4'hF, {4{24'h40_0000}});
    it.mark = "c3_quad";
    it.ret_mark[1] = "c3_return";
    push(it);
    expect_mask(c3, 2, 5, 4'hF);

    power_up();
    finish_run();
    require("quad_dropped", 150);
    require("quad_offset_wraps", 40);
    check_trace("C3", '{"c3_first_bin", "c3_two_bins", "c3_quad", "c3_return"}, '{0, 5, 6, 26});
    require("return_issue_7_after_bin", 1);
  endtask

  // A quad that meets the return of an earlier quad on its sample, every lane with the same depths
  typedef struct {
    int index;
    logic [23:0] first_depth;
    logic [23:0] first_exact;
    logic [23:0] second_depth;
    logic [23:0] second_exact;
    logic [3:0] first_mask;
    logic [3:0] second_mask;
  } meeting_t;

  function automatic meeting_t meeting(int index, logic [23:0] first_depth, logic [23:0] first_exact,
                                       logic [23:0] second_depth, logic [23:0] second_exact, bit first_survives, bit second_survives);
    meeting_t m;
    m.index = index;
    m.first_depth = first_depth;
    m.first_exact = first_exact;
    m.second_depth = second_depth;
    m.second_exact = second_exact;
    m.first_mask = first_survives ? 4'hF : 4'h0;
    m.second_mask = second_survives ? 4'hF : 4'h0;
    return m;
  endfunction

  function automatic int push_first(int tile_a, int tile_b, meeting_t m);
    rast_item it;
    int group;
    int prim;
    prim = next_prim++;
    group = new_group(2);
    it = new();
    put_quad_set(it, 0, tile_a, m.index, prim, 4'hF, {4{m.first_depth}}, {4{m.first_exact}});
    put_quad_set(it, 1, tile_b, m.index, prim, 4'hF, {4{m.first_depth}}, {4{m.first_exact}});
    it.ret_group = '{group, group};
    push(it);
    expect_mask(prim, tile_a, m.index, m.first_mask);
    expect_mask(prim, tile_b, m.index, m.first_mask);
    return prim;
  endfunction

  // Accepted one edge after the return pair of the first quads, so both reach the samples at one edge
  function automatic void push_second(int tile_a, int tile_b, meeting_t m, int first);
    rast_item it;
    int prim;
    prim = next_prim++;
    it = new();
    put_quad_set(it, 0, tile_a, m.index, prim, 4'hF, {4{m.second_depth}}, {4{m.second_exact}});
    put_quad_set(it, 1, tile_b, m.index, prim, 4'hF, {4{m.second_depth}}, {4{m.second_exact}});
    it.after_ret_prim = first;
    it.after_gap = 1;
    push(it);
    expect_mask(prim, tile_a, m.index, m.second_mask);
    expect_mask(prim, tile_b, m.index, m.second_mask);
  endfunction

  // One function and bound mode throughout, so every return is directed by it
  function automatic void add_meetings(int tile_a, int tile_b, logic [2:0] func, logic [1:0] bound, meeting_t list [$]);
    int first [$];
    push_state_bin(func, bound, 16'd0, 16'd0, 24'h80_0000);
    foreach (list[i]) first.push_back(push_first(tile_a, tile_b, list[i]));
    foreach (list[i]) push_second(tile_a, tile_b, list[i], first[i]);
  endfunction

  // The second quad comes under another function, stamped by a state packet taken with the return
  function automatic void add_cross_meeting(int tile_a, int tile_b, logic [2:0] first_func, logic [1:0] first_bound,
                                            logic [2:0] second_func, logic [1:0] second_bound, meeting_t m);
    rast_item it;
    int first;
    push_state_bin(first_func, first_bound, 16'd0, 16'd0, 24'h80_0000);
    first = push_first(tile_a, tile_b, m);
    it = new();
    put_state(it, 0, second_func, second_bound);
    it.after_ret_prim = first;
    push(it);
    next_prim++;
    push_second(tile_a, tile_b, m, first);
  endfunction

  // Depths against a clear at 0x800000. Index 15 always has a second quad that writes its tag
  // while the first quad's return still finds its own.
  function automatic void add_meeting_sets(int tile_a, int tile_b);
    meeting_t list [$];
    list = '{meeting(0, 24'h60_0000, 24'h70_0000, 24'h68_0000, 24'h6C_0000, 1, 1),
             meeting(1, 24'h60_0000, 24'h90_0000, 24'h70_0000, 24'h78_0000, 0, 1),
             meeting(2, 24'h60_0000, 24'h70_0000, 24'h70_0000, 24'h74_0000, 1, 0),
             meeting(3, 24'h60_0000, 24'h90_0000, 24'h90_0000, 24'h90_0000, 0, 0),
             meeting(4, 24'h60_0000, 24'h70_0000, 24'h40_0000, 24'h80_0000, 1, 0),
             meeting(5, 24'h60_0000, 24'h80_0000, 24'h7F_0000, 24'h7F_0000, 0, 1),
             meeting(6, 24'h7F_0000, 24'h7F_0000, 24'h7F_0000, 24'h7F_0000, 1, 0),
             meeting(7, 24'h20_0000, 24'h30_0000, 24'h10_0000, 24'h18_0000, 1, 1),
             meeting(15, 24'h60_0000, 24'h70_0000, 24'h68_0000, 24'h6C_0000, 1, 1)};
    add_meetings(tile_a, tile_b, FUNC_LESS, BOUND_GREATER_ONLY, list);
    list = '{meeting(0, 24'h60_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 1, 1),
             meeting(1, 24'h60_0000, 24'h90_0000, 24'h80_0000, 24'h80_0000, 0, 1),
             meeting(2, 24'h60_0000, 24'h70_0000, 24'h71_0000, 24'h71_0000, 1, 0),
             meeting(3, 24'h60_0000, 24'h70_0000, 24'h70_0000, 24'h70_0000, 1, 1),
             meeting(15, 24'h60_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 1, 1)};
    add_meetings(tile_a, tile_b, FUNC_LEQUAL, BOUND_GREATER_ONLY, list);
    list = '{meeting(0, 24'h90_0000, 24'h88_0000, 24'h90_0000, 24'h84_0000, 1, 0),
             meeting(1, 24'h90_0000, 24'h78_0000, 24'h90_0000, 24'h7C_0000, 0, 0),
             meeting(2, 24'h90_0000, 24'h88_0000, 24'h98_0000, 24'h8C_0000, 1, 1),
             meeting(3, 24'h90_0000, 24'h78_0000, 24'h98_0000, 24'h90_0000, 0, 1),
             meeting(4, 24'h90_0000, 24'h88_0000, 24'h88_0000, 24'h80_0000, 1, 0),
             meeting(5, 24'h90_0000, 24'h80_0000, 24'h81_0000, 24'h81_0000, 0, 1),
             meeting(15, 24'h90_0000, 24'h88_0000, 24'h98_0000, 24'h8C_0000, 1, 1)};
    add_meetings(tile_a, tile_b, FUNC_GREATER, BOUND_LESS_ONLY, list);
    list = '{meeting(0, 24'h90_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 1, 1),
             meeting(1, 24'h90_0000, 24'h88_0000, 24'h90_0000, 24'h84_0000, 1, 0),
             meeting(2, 24'h90_0000, 24'h70_0000, 24'h90_0000, 24'h88_0000, 0, 1),
             meeting(3, 24'h90_0000, 24'h88_0000, 24'h87_0000, 24'h80_0000, 1, 0),
             meeting(15, 24'h90_0000, 24'h80_0000, 24'h80_0000, 24'h80_0000, 1, 1)};
    add_meetings(tile_a, tile_b, FUNC_GEQUAL, BOUND_LESS_ONLY, list);
    add_cross_meeting(tile_a, tile_b, FUNC_LESS, BOUND_GREATER_ONLY, FUNC_GREATER, BOUND_LESS_ONLY,
                      meeting(14, 24'h60_0000, 24'h90_0000, 24'h90_0000, 24'h7C_0000, 0, 0));
    add_cross_meeting(tile_a, tile_b, FUNC_GREATER, BOUND_LESS_ONLY, FUNC_EQUAL, BOUND_LESS_ONLY,
                      meeting(14, 24'h90_0000, 24'h88_0000, 24'h90_0000, 24'h84_0000, 1, 0));
    add_cross_meeting(tile_a, tile_b, FUNC_LEQUAL, BOUND_GREATER_ONLY, FUNC_GEQUAL, BOUND_LESS_ONLY,
                      meeting(14, 24'h60_0000, 24'h90_0000, 24'h80_0000, 24'h7C_0000, 0, 0));
  endfunction

  task automatic run_collide();
    rast_item it;
    int pa;
    int pb;
    int pc;
    int pd;
    int pe;
    int pf;
    int pg;
    int ph;
    int pi;
    int pj;
    int pk;
    string meeting_lanes [$];
    for (int l = 0; l < 4; l++) begin
      meeting_lanes.push_back($sformatf("quad_meets_settled_tile7_lane%0d", l));
      meeting_lanes.push_back($sformatf("quad_meets_settled_tile5_lane%0d", l));
      meeting_lanes.push_back($sformatf("quad_meets_settled_tile0_lane%0d", l));
    end
    ret_policy = RET_INORDER;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd0, 16'd0, DEPTH_MAX);

    // A quad and a return on one sample at one edge
    pa = next_prim++;
    pb = next_prim++;
    void'(push_set(3, 2, pa, 4'b0001, lanes(24'h40_0000, 0, 0, 0), lanes(24'h50_0000, 1, 2, 3)));
    void'(push_set(3, 2, pb, 4'b0001, lanes(24'h48_0000, 0, 0, 0), lanes(24'h52_0000, 1, 2, 3), pa, 1));
    expect_mask(pa, 3, 2, 4'b0001);
    expect_mask(pb, 3, 2, 4'b0000);

    // A quad on a sample a quad updated at the previous edge
    push_state(FUNC_LESS, BOUND_NONE);
    pc = next_prim++;
    pd = next_prim++;
    void'(push_set(4, 7, pc, 4'b0010, lanes(0, 24'h30_0000, 0, 0), lanes(1, 24'h30_0000, 2, 3)));
    void'(push_set(4, 7, pd, 4'b0010, lanes(0, 24'h40_0000, 0, 0), lanes(1, 24'h40_0000, 2, 3)));
    expect_mask(pc, 4, 7, 4'b0010);
    expect_mask(pd, 4, 7, 4'b0000);

    // A quad on a sample a return updated at the previous edge
    pe = next_prim++;
    void'(push_set(5, 3, pe, 4'b0001, lanes(24'h30_0000, 0, 0, 0), lanes(24'h30_0000, 1, 2, 3)));
    expect_mask(pe, 5, 3, 4'b0001);
    it = new();
    put_state(it, 0, FUNC_LESS, BOUND_GREATER_ONLY);
    next_prim++;
    pf = next_prim++;
    put_quad_set(it, 1, 5, 3, pf, 4'b0001, lanes(24'h20_0000, 0, 0, 0), lanes(24'h30_0000, 1, 2, 3));
    it.after_ret_prim = pe;
    it.after_gap = 1;
    push(it);
    expect_mask(pf, 5, 3, 4'b0000);

    // Both quads of a pair on one sample
    it = new();
    pg = next_prim++;
    ph = next_prim++;
    put_quad_set(it, 0, 6, 4, pg, 4'b0001, lanes(24'h40_0000, 0, 0, 0), lanes(24'h50_0000, 1, 2, 3));
    put_quad_set(it, 1, 6, 4, ph, 4'b0001, lanes(24'h48_0000, 0, 0, 0), lanes(24'h52_0000, 1, 2, 3));
    push(it);
    expect_mask(pg, 6, 4, 4'b0001);
    expect_mask(ph, 6, 4, 4'b0001);

    // A state packet and a quad in one pair, both ways round
    it = new();
    put_state(it, 0, FUNC_GREATER, BOUND_NONE);
    next_prim++;
    pi = next_prim++;
    put_quad(it, 1, 7, 0, pi, 4'hF, {4{24'h60_0000}});
    push(it);
    expect_mask(pi, 7, 0, 4'h0);
    it = new();
    pj = next_prim++;
    put_quad(it, 0, 7, 1, pj, 4'hF, {4{24'h60_0000}});
    put_state(it, 1, FUNC_LESS, BOUND_NONE);
    next_prim++;
    push(it);
    expect_mask(pj, 7, 1, 4'h0);
    pk = next_prim++;
    push_quad(7, 2, pk, 4'hF, {4{24'h60_0000}});
    expect_mask(pk, 7, 2, 4'hF);

    // Reserved kind 3 in every place of a pair
    it = new();
    put_kind3(it, 0);
    put_quad(it, 1, 2, 1, next_prim++, 4'hF, {4{24'h50_0000}});
    push(it);
    expect_mask(next_prim - 1, 2, 1, 4'hF);
    it = new();
    put_quad(it, 0, 2, 2, next_prim++, 4'hF, {4{24'h50_0000}});
    put_kind3(it, 1);
    push(it);
    expect_mask(next_prim - 1, 2, 2, 4'hF);
    it = new();
    put_kind3(it, 0);
    push(it);
    it = new();
    put_kind3(it, 0);
    put_kind3(it, 1);
    push(it);
    it = new();
    put_state(it, 0, FUNC_LESS, BOUND_GREATER_ONLY);
    put_kind3(it, 1);
    push(it);
    next_prim++;

    // Dense traffic on a few samples, returns at the smallest gap
    add_random_pairs(250, 1'b0, 2, 2, 4, 0);

    // Returns and quads meeting on every sample state a return can leave, on tiles 7 and 5, then
    // on tiles 0 and 2
    add_meeting_sets(7, 5);
    add_meeting_sets(0, 2);

    power_up();
    finish_run();
    foreach (meeting_lanes[i]) require(meeting_lanes[i], 29);
    require("quad_meets_return_high", 24);
    require("quad_meets_return_low", 24);
    require("quad_meets_return", 1);
    require("quad_after_quad", 2);
    require("quad_after_return", 1);
    require("split_state", 2);
    require("split_tile", 1);
    require("kind3", 6);
  endtask

  // Within two of the centre, and on it two times in five
  function automatic logic [23:0] tie_depth(logic [23:0] center);
    return chance(40) ? center : near(center, 2);
  endfunction

  function automatic logic [95:0] near_lanes(logic [23:0] center);
    return {tie_depth(center), tie_depth(center), tie_depth(center), tie_depth(center)};
  endfunction

  function automatic void put_tie_quad(rast_item it, int slot, int place, logic [23:0] center);
    put_quad(it, slot, place % 8, place / 8, next_prim++, chance(80) ? 4'hF : 4'(urange(0, 15)), near_lanes(center), 2);
    it.ret_extra[slot] = urange(0, 25);
  endfunction

  // Every sample of every tile cleared to one depth, then met by quads and returns within two of it,
  // so that each compare of each sample sees its ties. Two rounds of each phase use one function and
  // bound mode, from the lists below, and the third a random one for each quad.
  task automatic add_tie_sweep();
    logic [2:0] first_func [8];
    logic [1:0] first_bound [8];
    logic [2:0] second_func [8];
    logic [1:0] second_bound [8];
    first_func = '{FUNC_LESS, FUNC_LEQUAL, FUNC_GREATER, FUNC_GEQUAL, FUNC_NOTEQUAL, FUNC_LESS, FUNC_EQUAL, FUNC_LESS};
    first_bound = '{BOUND_GREATER_ONLY, BOUND_GREATER_ONLY, BOUND_LESS_ONLY, BOUND_LESS_ONLY, BOUND_NONE, BOUND_ANY, BOUND_NONE, BOUND_NONE};
    second_func = '{FUNC_GREATER, FUNC_NOTEQUAL, FUNC_LESS, FUNC_EQUAL, FUNC_LESS, FUNC_GEQUAL, FUNC_NOTEQUAL, FUNC_GREATER};
    second_bound = '{BOUND_LESS_ONLY, BOUND_NONE, BOUND_GREATER_ONLY, BOUND_NONE, BOUND_NONE, BOUND_ANY, BOUND_GREATER_ONLY, BOUND_NONE};
    for (int phase = 0; phase < 8; phase++) begin
      logic [23:0] center;
      center = 24'(urange(16, 'hFF_FFEF));
      noise_center = center;
      push_bin(gen_x, gen_y, center);
      for (int round = 0; round < 3; round++) begin
        int start;
        if (round == 0) push_state(first_func[phase], first_bound[phase]);
        if (round == 1) push_state(second_func[phase], second_bound[phase]);
        start = urange(0, 127);
        for (int n = 0; n < 128; n += 2) begin
          rast_item it;
          if (round == 2) begin
            for (int k = 0; k < 2; k++) begin
              it = new();
              put_state(it, 0, 3'(urange(0, 7)), 2'(urange(0, 3)));
              next_prim++;
              put_tie_quad(it, 1, (start + n + k) % 128, center);
              push(it);
            end
          end
          else begin
            it = new();
            put_tie_quad(it, 0, (start + n) % 128, center);
            put_tie_quad(it, 1, (start + n + 1) % 128, center);
            push(it);
          end
        end
      end
    end
  endtask

  task automatic run_random();
    ret_policy = RET_RANDOM;
    ret_percent = 85;
    surv_mode = SURV_RANDOM;
    surv_percent = 60;
    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'(rand32()), 16'(rand32()), DEPTH_MAX);
    add_random_pairs(1000, 1'b1, 4, 8, 16, 30);
    push_state(FUNC_LESS, BOUND_NONE);
    noise_near = 1'b1;
    add_tie_sweep();
    power_up();
    finish_run();
    require("settle_tie", 20);
  endtask

  // Against rule 7: a quad after a reset and before any bin start. This is not one of the sign-off
  // runs. It must fail, which shows that the model's check of the rule works.
  task automatic run_quad_before_bin();
    ret_policy = RET_SPREAD;
    push_state_bin(FUNC_LESS, BOUND_NONE, 16'd40, 16'd40, DEPTH_MAX);
    for (int k = 0; k < 8; k++) push_quad(k, k, next_prim++, 4'hF, random_lanes());
    power_up();
    wait_idle(500, "before the reset");
    assert_reset(3);
    push_state(FUNC_LESS, BOUND_NONE);
    push_quad(2, 3, next_prim++, 4'hF, random_lanes());
    push_bin(16'd40, 16'd40, DEPTH_MAX);
    finish_run();
  endtask

  initial begin
    model = new();
    if ($test$plusargs("verbose")) model.verbose = 1'b1;
    void'($value$plusargs("error_limit=%d", model.error_limit));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd1);
    void'(rand32());
    for (int s = 0; s < 2; s++) begin
      sample.rast_valid[s] = 1'b0;
      sample.rast_data[s] = '0;
      sample.rast_exact[s] = '0;
      sample.rast_ready[s] = 1'b0;
      sample.ret_valid[s] = 1'b0;
      sample.ret_data[s] = '0;
      sample.ret_ready[s] = 1'b0;
      sample.surv_valid[s] = 1'b0;
      sample.surv_data[s] = '0;
      sample.surv_ready[s] = 1'b0;
    end
    sample.rst_n = 1'b0;
    next_prim = 1;

    // rst_n falls before the first edge, so that the asynchronous reset acts at once
    #0.2;
    rst_n = 1'b0;
    $display("run %s seed %0d period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "hotcolumn": run_hotcolumn();
      "latency": run_latency();
      "shift": run_shift();
      "reset": run_reset();
      "backpressure": run_backpressure();
      "funcchange": run_funcchange();
      "conflict": run_conflict();
      "wrap": run_wrap();
      "origin": run_origin();
      "collide": run_collide();
      "random": run_random();
      "quad_before_bin": run_quad_before_bin();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
    conclude();
  end

endmodule
