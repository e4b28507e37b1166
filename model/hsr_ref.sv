// Reference model of hsr_top, stepped once per clock edge with what the ports showed at that edge

package hsr_ref_pkg;
  import hsr_pkg::*;
  import hsr_exact_pkg::*;

  localparam int EV_SETTLE = 0;
  localparam int EV_QUAD = 1;
  localparam int EV_CLEAR = 2;

  localparam int TOWARD_NONE = 0;
  localparam int TOWARD_LESS = 1;
  localparam int TOWARD_GREATER = 2;

  // Port values at one rising edge, with the exact depths the shader chose for the quads offered
  typedef struct {
    bit rst_n;
    bit rast_valid [2];
    logic [127:0] rast_data [2];
    logic [95:0] rast_exact [2];
    bit rast_ready [2];
    bit ret_valid [2];
    logic [111:0] ret_data [2];
    bit ret_ready [2];
    bit surv_valid [2];
    logic [47:0] surv_data [2];
    bit surv_ready [2];
  } port_sample_t;

  typedef struct {
    bit in_bin;
    int tile;
    int index;
    bit wrapped;
  } place_t;

  // Screen mapping
  function automatic place_t map_quad(logic [7:0] x, logic [7:0] y, logic [15:0] origin_x, logic [15:0] origin_y);
    place_t p;
    logic [7:0] ox;
    logic [7:0] oy;
    ox = x - origin_x[7:0];
    oy = y - origin_y[7:0];
    p.in_bin = (int'(ox) < BIN_QUAD_COLS) && (int'(oy) < BIN_QUAD_ROWS);
    p.tile = (int'(oy) / QUAD_ROWS) * 4 + int'(ox) / QUAD_COLS;
    p.index = (int'(oy) % QUAD_ROWS) * QUAD_COLS + int'(ox) % QUAD_COLS;
    p.wrapped = (int'(origin_x[7:0]) + int'(ox) > 255) || (int'(origin_y[7:0]) + int'(oy) > 255);
    return p;
  endfunction

  function automatic logic [47:0] lane_range(logic [1:0] bound, logic [23:0] z);
    case (bound)
      BOUND_NONE: return {z, z};
      BOUND_GREATER_ONLY: return {z, DEPTH_MAX};
      BOUND_LESS_ONLY: return {24'd0, z};
      default: return {24'd0, DEPTH_MAX};
    endcase
  endfunction

  function automatic logic [9:0] extend_tag(logic [9:0] newest, logic [8:0] short_tag);
    logic [8:0] back;
    back = newest[8:0] - short_tag;
    return newest - {1'b0, back};
  endfunction

  function automatic string func_name(logic [2:0] func);
    case (func)
      FUNC_NEVER: return "NEVER";
      FUNC_LESS: return "LESS";
      FUNC_EQUAL: return "EQUAL";
      FUNC_LEQUAL: return "LEQUAL";
      FUNC_GREATER: return "GREATER";
      FUNC_NOTEQUAL: return "NOTEQUAL";
      FUNC_GEQUAL: return "GEQUAL";
      default: return "ALWAYS";
    endcase
  endfunction

  function automatic int func_class(logic [2:0] func);
    if (func == FUNC_LESS || func == FUNC_LEQUAL) return TOWARD_LESS;
    if (func == FUNC_GREATER || func == FUNC_GEQUAL) return TOWARD_GREATER;
    return TOWARD_NONE;
  endfunction

  class quad_record;
    int id = 0;
    int tile = 0;
    int index = 0;
    logic [9:0] tag = '0;
    logic [3:0] coverage = '0;
    logic [2:0] func = '0;
    logic [1:0] bound = '0;
    logic [95:0] depth = '0;
    logic [95:0] exact = '0;
    int accept_edge = 0;
    int issue_edge = 0;
    int ret_state = 0;
    logic [3:0] ret_mask = '0;
  endclass

  class ret_record;
    int id = 0;
    int tile = 0;
    int index = 0;
    logic [9:0] tag = '0;
    logic [95:0] depth = '0;
    int bin = 0;
    int seq = 0;
    int accept_edge = 0;
    int issue_edge = -1;
    int settle_edge = -1;
    bit settled = '0;
    logic [3:0] mask = '0;
    int quad_id = -1;
    int direction = 0;
    bit older = 1'b0;
    logic [2:0] func = '0;
    int survivor_edge = -1;
  endclass

  class rast_packet;
    logic [127:0] data = '0;
    logic [95:0] exact = '0;
    int accept_edge = 0;
    int issue_edge = 0;
    bit issued = '0;
  endclass

  // Slots are marked present by flags, because the simulator's optimizer dropped
  // null tests from compound conditions
  class rast_pair;
    rast_packet slot [2];
    bit present [2] = '{0, 0};
    int accept_edge = 0;
    int finish_edge = 0;
  endclass

  class ret_pair;
    ret_record slot [2];
    bit present [2] = '{0, 0};
    int issue_edge [2] = '{0, 0};
    bit issued [2] = '{0, 0};
    int accept_edge = 0;
    int finish_edge = 0;
  endclass

  class sample_event;
    int at = 0;
    int kind = 0;
    int id = 0;
    logic [23:0] value = '0;
  endclass

  class hsr_ref;
    // Sample tables
    logic [23:0] zmin [TILES][QUADS][4];
    logic [23:0] zmax [TILES][QUADS][4];
    logic [9:0] stag [TILES][QUADS][4];
    logic [1:0] sstate [TILES][QUADS][4];
    int last_update [TILES][QUADS][4];
    int last_settle [TILES][QUADS][4];
    int last_settle_ret [TILES][QUADS][4];
    string last_settle_kind [TILES][QUADS][4];
    int tag_writer [TILES][QUADS][4];
    int latest_settle;
    int latest_bin_issue;

    // Function state of each tile
    logic [2:0] tile_func [TILES];
    bit change_held [TILES];
    logic [9:0] change_tag [TILES];
    logic [9:0] tile_newest [TILES];

    // Intake
    bit state_known;
    bit origin_known;
    logic [2:0] intake_func;
    logic [1:0] intake_bound;
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    int bin_number;
    int seq_number;
    bit newest_known;
    logic [9:0] newest_tag;
    int bin_accept_edge;
    bit state_since_quad;
    bit bin_accepted;
    int unreturned;

    rast_pair rast_queue [$];
    ret_pair ret_queue [$];
    sample_event events [$];
    quad_record quads [$];
    int quad_by_key [int];
    ret_record rets [$];
    int survivors [$];
    int taken [2];
    int survivors_out;

    hsr_exact exact;

    // Ready prediction
    int now;
    int last_reset;
    int rast_count_before;
    int ret_count_before;
    bit rast_finished_now;
    bit ret_finished_now;
    int rast_expect;
    int ret_expect;
    bit ret_queue_ok;
    bit have_prev;
    port_sample_t prev;

    // Retirement bounds for the return credits
    int accepted_before;
    int accepted_tile_before [TILES];
    int accepted_tile_now [TILES];
    int sure_limit;
    int sure_limit_next;
    int sure_ptr;
    int sure_tile [TILES];
    int maybe_ptr;
    int maybe_tile [TILES];
    int maybe_surv;
    int survivors_out_before;
    int taken_before [2];

    int errors;
    int error_limit = 1;
    bit check_exact = 1'b1;
    int hits [string];
    bit verbose;

    function new();
      exact = new();
      last_reset = -1000;
      now = 0;
      errors = 0;
      verbose = 1'b0;
      ret_queue_ok = 1'b0;
      rast_finished_now = 1'b0;
      ret_finished_now = 1'b0;
      reset_state();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL: edge %0d: %s", now, message);
      if (errors >= error_limit) $error("bench check failed");
    endfunction

    function void hit(string name);
      if (hits.exists(name)) hits[name] = hits[name] + 1;
      else hits[name] = 1;
    endfunction

    function int count(string name);
      if (hits.exists(name)) return hits[name];
      return 0;
    endfunction

    function void reset_state();
      foreach (zmin[t, q, l]) begin
        zmin[t][q][l] = DEPTH_MAX;
        zmax[t][q][l] = DEPTH_MAX;
        stag[t][q][l] = '0;
        sstate[t][q][l] = ST_RESOLVED;
        last_update[t][q][l] = -100;
        last_settle[t][q][l] = -100;
        last_settle_ret[t][q][l] = -1;
        last_settle_kind[t][q][l] = "";
        tag_writer[t][q][l] = -1;
      end
      for (int t = 0; t < TILES; t++) begin
        tile_func[t] = FUNC_LESS;
        change_held[t] = 1'b0;
        change_tag[t] = '0;
        tile_newest[t] = '0;
        accepted_tile_before[t] = 0;
        accepted_tile_now[t] = 0;
        sure_tile[t] = 0;
        maybe_tile[t] = 0;
      end
      exact.clear(DEPTH_MAX);
      state_known = 1'b0;
      origin_known = 1'b0;
      bin_number = 0;
      seq_number = 0;
      newest_known = 1'b0;
      newest_tag = '0;
      bin_accept_edge = -1000;
      state_since_quad = 1'b0;
      bin_accepted = 1'b0;
      unreturned = 0;
      rast_queue.delete();
      ret_queue.delete();
      events.delete();
      quads.delete();
      quad_by_key.delete();
      rets.delete();
      survivors.delete();
      taken[0] = 0;
      taken[1] = 0;
      survivors_out = 0;
      rast_count_before = 0;
      ret_count_before = 0;
      rast_expect = 0;
      ret_expect = 0;
      have_prev = 1'b0;
      accepted_before = 0;
      sure_limit = 0;
      sure_limit_next = 0;
      sure_ptr = 0;
      maybe_ptr = 0;
      maybe_surv = 0;
      survivors_out_before = 0;
      taken_before[0] = 0;
      taken_before[1] = 0;
      latest_settle = -100;
      latest_bin_issue = -100;
    endfunction

    // One rising edge
    function void step(int at, port_sample_t s);
      bit forced;
      now = at;
      forced = (last_reset >= at - 3) || !s.rst_n;

      if (s.rast_ready[0] != s.rast_ready[1]) fail("rast0_ready and rast1_ready differ");
      if (s.ret_ready[0] != s.ret_ready[1]) fail("ret0_ready and ret1_ready differ");

      // Low from the fall of rst_n until the readies rise, two edges after rst_n is seen high
      if (forced) begin
        if (s.rast_ready[0] || s.rast_ready[1]) fail("rast ready high in reset");
        if (s.ret_ready[0] || s.ret_ready[1]) fail("ret ready high in reset");
        if (s.surv_valid[0] || s.surv_valid[1]) fail("survivor valid high in reset");
      end

      // Everything in flight is lost
      if (!s.rst_n) begin
        if (last_reset < at - 1 && quads.size() > 0) begin
          hit("reset_in_traffic");
          if (events.size() > 0 || rast_queue.size() > 0) hit("reset_quads_in_flight");
          if (ret_queue.size() > 0) hit("reset_returns_in_flight");
          else if (rets.size() > 0) begin
            if (!rets[rets.size() - 1].settled) hit("reset_returns_in_flight");
          end
          if (survivors_out < survivors.size()) hit("reset_survivors_in_flight");
        end
        reset_state();
        last_reset = at;
        return;
      end

      if (!forced) check_ready(s);
      check_hold(s);
      apply_events();
      check_survivors(s);
      issue();
      accept(s);
      predict(s);
      prev = s;
      have_prev = 1'b1;
    endfunction

    function void check_ready(port_sample_t s);
      if (int'(s.rast_ready[0]) != rast_expect)
        fail($sformatf("rast ready is %0d, the ready rule gives %0d", s.rast_ready[0], rast_expect));
      if (ret_expect >= 0 && int'(s.ret_ready[0]) != ret_expect)
        fail($sformatf("ret ready is %0d, the ready rule gives %0d", s.ret_ready[0], ret_expect));
      if (ret_queue_ok && !s.ret_ready[0]) hit("ret_ready_low_for_credit");
      if (ret_expect < 0) hit("ret_ready_not_decided");
    endfunction

    // Valid and data of a survivor slot hold until taken
    function void check_hold(port_sample_t s);
      if (!have_prev) return;
      for (int slot = 0; slot < 2; slot++) begin
        if (prev.surv_valid[slot] && !prev.surv_ready[slot]) begin
          if (!s.surv_valid[slot]) fail($sformatf("surv%0d_valid fell before the survivor was taken", slot));
          else if (s.surv_data[slot] !== prev.surv_data[slot]) fail($sformatf("surv%0d_data changed while waiting", slot));
        end
      end
    endfunction

    function void check_survivors(port_sample_t s);
      for (int slot = 0; slot < 2; slot++) begin
        if (s.surv_valid[slot]) begin
          int k;
          k = 2 * taken[slot] + slot;
          if (k >= survivors.size()) begin
            fail($sformatf("surv%0d_valid high with no survivor due (survivor %0d, data %h)", slot, k, s.surv_data[slot]));
          end
          else if (s.surv_ready[slot]) begin
            ret_record r;
            logic [47:0] want;
            r = rets[survivors[k]];
            want = {r.tile[2:0], r.index[3:0], r.tag, r.mask, r.bin[7:0], r.seq[18:0]};
            if (s.surv_data[slot] !== want)
              fail($sformatf("survivor %0d on slot %0d is %s, expected %s", k, slot, survivor_text(s.surv_data[slot]), survivor_text(want)));
            if (now < r.issue_edge + 10)
              fail($sformatf("survivor %0d left at edge %0d, before the earliest edge %0d", k, now, r.issue_edge + 10));
            r.survivor_edge = now;
            taken[slot]++;
            survivors_out++;
            if (survivors[k] + 1 > sure_limit_next) sure_limit_next = survivors[k] + 1;
          end
        end
      end
    endfunction

    static function string survivor_text(logic [47:0] d);
      return $sformatf("{tile %0d index %0d tag %0d mask %b bin %0d seq %0d}", d[47:45], d[44:41], d[40:31], d[30:27], d[26:19], d[18:0]);
    endfunction

    // Sample updates due at this edge, returns first
    function void apply_events();
      sample_event due [$];
      sample_event keep [$];
      foreach (events[i]) begin
        if (events[i].at == now) due.push_back(events[i]);
        else if (events[i].at < now) fail("model lost a sample event");
        else keep.push_back(events[i]);
      end
      events = keep;
      foreach (due[i])
        if (due[i].kind == EV_SETTLE) settle(rets[due[i].id]);
      foreach (due[i]) begin
        if (due[i].kind == EV_QUAD) update(quads[due[i].id]);
        else if (due[i].kind == EV_CLEAR) clear(due[i].value);
      end
    endfunction

    function void check_interval(int t, int q, int l, string what);
      logic [23:0] z;
      if (!check_exact) return;
      z = exact.depth[t][q][l];
      if (z < zmin[t][q][l] || z > zmax[t][q][l])
        fail($sformatf("after %s, tile %0d index %0d lane %0d holds [%h, %h] state %0d, the exact depth is %h",
                       what, t, q, l, zmin[t][q][l], zmax[t][q][l], sstate[t][q][l], z));
    endfunction

    // Return settle of one lane, giving its survive bit
    function bit settle_lane(ret_record r, quad_record owner, int l);
      logic [23:0] z;
      logic [23:0] lo;
      logic [23:0] hi;
      logic [1:0] st;
      bit tag_match;
      bit test;
      bit survive;
      z = r.depth[24 * l +: 24];
      lo = zmin[r.tile][r.index][l];
      hi = zmax[r.tile][r.index][l];
      st = sstate[r.tile][r.index][l];
      tag_match = stag[r.tile][r.index][l] == r.tag;
      survive = 1'b0;
      last_settle_kind[r.tile][r.index][l] = "unchanged";
      if (st == ST_PENDING && tag_match) begin
        sstate[r.tile][r.index][l] = ST_RESOLVED;
        zmin[r.tile][r.index][l] = z;
        zmax[r.tile][r.index][l] = z;
        survive = 1'b1;
        last_settle_kind[r.tile][r.index][l] = "depth";
        hit("settle_pending");
      end
      else if (st == ST_CONTESTED && tag_match && r.direction == TOWARD_LESS) begin
        test = (r.func == FUNC_LEQUAL) ? (z <= hi) : (z < hi);
        sstate[r.tile][r.index][l] = ST_RESOLVED;
        zmin[r.tile][r.index][l] = test ? z : hi;
        zmax[r.tile][r.index][l] = test ? z : hi;
        survive = test;
        last_settle_kind[r.tile][r.index][l] = test ? "depth" : "high";
        hit(test ? "settle_less_pass" : "settle_less_fail");
        if (z == hi) hit("settle_tie");
        if (r.func == FUNC_LEQUAL) hit("settle_lequal");
      end
      else if (st == ST_CONTESTED && tag_match && r.direction == TOWARD_GREATER) begin
        test = (r.func == FUNC_GEQUAL) ? (z >= lo) : (z > lo);
        sstate[r.tile][r.index][l] = ST_RESOLVED;
        zmin[r.tile][r.index][l] = test ? z : lo;
        zmax[r.tile][r.index][l] = test ? z : lo;
        survive = test;
        last_settle_kind[r.tile][r.index][l] = test ? "depth" : "low";
        hit(test ? "settle_greater_pass" : "settle_greater_fail");
        if (z == lo) hit("settle_tie");
        if (r.func == FUNC_GEQUAL) hit("settle_gequal");
      end
      else if (st == ST_CONTESTED && tag_match) begin
        sstate[r.tile][r.index][l] = ST_AMBIGUOUS;
        survive = (lo <= z) && (z <= hi);
        hit("settle_undirected");
        if (r.older && func_class(owner.func) != TOWARD_NONE && func_class(r.func) != TOWARD_NONE &&
            func_class(owner.func) != func_class(r.func))
          hit("undirected_across_class");
      end
      else if (st == ST_AMBIGUOUS) begin
        survive = (lo <= z) && (z <= hi);
        hit("settle_ambiguous");
        if (survive && !owner.coverage[l]) hit("uncovered_lane_survives");
        if (tag_match && !owner.coverage[l]) hit("ambiguous_stale_tag_match");
      end
      else if (st == ST_RESOLVED && tag_match && tag_writer[r.tile][r.index][l] >= 0 && tag_writer[r.tile][r.index][l] != r.quad_id)
        hit("stale_tag_resolved");
      last_settle[r.tile][r.index][l] = now;
      last_settle_ret[r.tile][r.index][l] = r.id;
      check_interval(r.tile, r.index, l, $sformatf("return %0d", r.id));
      return survive;
    endfunction

    // The mask is built with whole assignments, because a bit-select write in a short loop
    // was folded away by the simulator's optimizer
    function void settle(ret_record r);
      logic [3:0] mask;
      quad_record owner;
      owner = quads[r.quad_id];
      mask = 4'b0000;
      for (int l = 0; l < 4; l++)
        if (settle_lane(r, owner, l)) mask = mask | (4'b0001 << l);
      r.mask = mask;
      r.settled = 1'b1;
      r.settle_edge = now;
      latest_settle = now;
      owner.ret_state = 2;
      owner.ret_mask = mask;
      if (mask != 4'b0000) survivors.push_back(r.id);
      if (verbose)
        $display("model: edge %0d settle return %0d tile %0d index %0d tag %0d direction %0d mask %b", now, r.id, r.tile, r.index, r.tag, r.direction, mask);
    endfunction

    // Quad update of one covered lane
    function void update_lane(quad_record d, int l);
      logic [47:0] range;
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] lo;
      logic [23:0] hi;
      logic [1:0] st;
      logic [1:0] next_state;
      logic [23:0] next_lo;
      logic [23:0] next_hi;
      bit kill;
      bit take;
      range = lane_range(d.bound, d.depth[24 * l +: 24]);
      a = range[47:24];
      b = range[23:0];
      lo = zmin[d.tile][d.index][l];
      hi = zmax[d.tile][d.index][l];
      st = sstate[d.tile][d.index][l];
      if (last_settle[d.tile][d.index][l] == now) begin
        ret_record met;
        logic [9:0] ahead;
        met = rets[last_settle_ret[d.tile][d.index][l]];
        ahead = d.tag - met.tag;
        hit("quad_meets_return");
        hit({"quad_meets_return_", last_settle_kind[d.tile][d.index][l]});
        if (last_settle_kind[d.tile][d.index][l] != "unchanged")
          hit($sformatf("quad_meets_settled_tile%0d_lane%0d", d.tile, l));
        if (ahead >= 10'd512) hit("quad_beyond_window_meets_return");
      end
      if (last_update[d.tile][d.index][l] == now - 1) hit("quad_after_quad");
      if (last_settle[d.tile][d.index][l] == now - 1) hit("quad_after_return");

      // A quad with the 10-bit tag of a return that has just settled here, from a primitive 1,024 later
      if (last_settle_ret[d.tile][d.index][l] >= 0 && last_settle[d.tile][d.index][l] >= now - 3) begin
        ret_record met;
        met = rets[last_settle_ret[d.tile][d.index][l]];
        if (met.tag == d.tag && met.quad_id != d.id) begin
          hit("alias_quad_after_return");
          if (!quads[met.quad_id].coverage[l]) hit("alias_quad_after_uncovered_return");
        end
      end

      case (d.func)
        FUNC_LESS: begin
          kill = a >= hi;
          take = b < lo;
        end
        FUNC_LEQUAL: begin
          kill = a > hi;
          take = b <= lo;
        end
        FUNC_GREATER: begin
          kill = b <= lo;
          take = a > hi;
        end
        FUNC_GEQUAL: begin
          kill = b < lo;
          take = a >= hi;
        end
        FUNC_EQUAL: begin
          kill = (b < lo) || (a > hi);
          take = 1'b0;
        end
        FUNC_NOTEQUAL: begin
          kill = (a == b) && (b == lo) && (lo == hi);
          take = (b < lo) || (a > hi);
        end
        FUNC_ALWAYS: begin
          kill = 1'b0;
          take = 1'b1;
        end
        default: begin
          kill = 1'b1;
          take = 1'b0;
        end
      endcase

      next_state = ST_AMBIGUOUS;
      next_lo = lo;
      next_hi = hi;
      if (d.func == FUNC_LESS || d.func == FUNC_LEQUAL) begin
        if (st == ST_RESOLVED) begin
          next_state = ST_CONTESTED;
          next_lo = a;
        end
        else begin
          next_lo = (lo < a) ? lo : a;
          next_hi = (hi < b) ? hi : b;
        end
      end
      else if (d.func == FUNC_GREATER || d.func == FUNC_GEQUAL) begin
        if (st == ST_RESOLVED) begin
          next_state = ST_CONTESTED;
          next_hi = b;
        end
        else begin
          next_lo = (lo > a) ? lo : a;
          next_hi = (hi > b) ? hi : b;
        end
      end
      else if (d.func == FUNC_NOTEQUAL) begin
        next_lo = (lo < a) ? lo : a;
        next_hi = (hi > b) ? hi : b;
      end

      if (kill) hit("quad_kill");
      else if (take) begin
        sstate[d.tile][d.index][l] = ST_PENDING;
        zmin[d.tile][d.index][l] = a;
        zmax[d.tile][d.index][l] = b;
        stag[d.tile][d.index][l] = d.tag;
        tag_writer[d.tile][d.index][l] = d.id;
        hit("quad_accept");
      end
      else begin
        sstate[d.tile][d.index][l] = next_state;
        zmin[d.tile][d.index][l] = next_lo;
        zmax[d.tile][d.index][l] = next_hi;
        stag[d.tile][d.index][l] = d.tag;
        tag_writer[d.tile][d.index][l] = d.id;
        hit(next_state == ST_CONTESTED ? "quad_contested" : "quad_ambiguous");
      end
      exact.apply(d.tile, d.index, l, d.func, d.exact[24 * l +: 24], d.id);
      last_update[d.tile][d.index][l] = now;
      check_interval(d.tile, d.index, l, $sformatf("quad %0d", d.id));
    endfunction

    function void update(quad_record d);
      for (int l = 0; l < 4; l++)
        if (d.coverage[l]) update_lane(d, l);
    endfunction

    // Every fragment left visible must have survived with its lane
    function void check_visible(string where);
      if (!check_exact) return;
      foreach (exact.visible[t, q, l]) begin
        int f;
        f = exact.visible[t][q][l];
        if (f >= 0) begin
          quad_record d;
          d = quads[f];
          if (d.ret_state == 0) hit("visible_without_return");
          else if (d.ret_state == 1)
            fail($sformatf("%s: return of the visible quad %0d (tile %0d index %0d) has not settled", where, f, t, q));
          else if (!d.ret_mask[l])
            fail($sformatf("%s: visible quad %0d tag %0d (tile %0d index %0d lane %0d, depth %h) did not survive",
                           where, f, d.tag, t, q, l, exact.depth[t][q][l]));
          else hit("visible_checked");
        end
      end
    endfunction

    function void clear(logic [23:0] value);
      check_visible("end of bin");
      foreach (rets[i])
        if (!rets[i].settled) fail($sformatf("return %0d accepted at edge %0d has not settled when the clear lands", i, rets[i].accept_edge));
      if (latest_settle == now - 2) hit("clear_two_after_settle");
      foreach (zmin[t, q, l]) begin
        zmin[t][q][l] = value;
        zmax[t][q][l] = value;
        stag[t][q][l] = '0;
        sstate[t][q][l] = ST_RESOLVED;
        last_update[t][q][l] = now;
        tag_writer[t][q][l] = -1;
      end
      exact.clear(value);
      hit("clear");
    endfunction

    function void issue();
      rast_finished_now = 1'b0;
      if (rast_queue.size() > 0) begin
        rast_pair p;
        p = rast_queue[0];
        for (int slot = 0; slot < 2; slot++) begin
          if (p.present[slot]) begin
            if (!p.slot[slot].issued && p.slot[slot].issue_edge == now) begin
              issue_packet(p.slot[slot]);
              p.slot[slot].issued = 1'b1;
            end
            else if (!p.slot[slot].issued && p.slot[slot].issue_edge < now) fail("model missed an issue edge");
          end
        end
        if (p.finish_edge == now) begin
          void'(rast_queue.pop_front());
          rast_finished_now = 1'b1;
          if (rast_queue.size() > 0) schedule_rast(rast_queue[0], now);
        end
      end

      ret_finished_now = 1'b0;
      if (ret_queue.size() > 0) begin
        ret_pair p;
        p = ret_queue[0];
        for (int slot = 0; slot < 2; slot++) begin
          if (p.present[slot]) begin
            if (!p.issued[slot] && p.issue_edge[slot] == now) begin
              issue_return(p.slot[slot]);
              p.issued[slot] = 1'b1;
            end
          end
        end
        if (p.finish_edge == now) begin
          void'(ret_queue.pop_front());
          ret_finished_now = 1'b1;
          if (ret_queue.size() > 0) schedule_ret(ret_queue[0], now);
        end
      end
    endfunction

    // Issue edges of the pair that became the head at edge h
    function void schedule_rast(rast_pair p, int h);
      logic [1:0] kind0;
      logic [1:0] kind1;
      int start;
      p.finish_edge = h;
      if (p.present[0]) begin
        kind0 = p.slot[0].data[127:126];
        p.slot[0].issue_edge = h + ((kind0 == KIND_BIN) ? CLEAR_WAIT + 1 : 1);
        p.finish_edge = p.slot[0].issue_edge;
        if (kind0 == KIND_BIN) hit("bin_wait");
      end
      if (p.present[1]) begin
        kind1 = p.slot[1].data[127:126];
        start = -1;
        if (!p.present[0]) start = h;
        else if (kind0 == KIND_STATE || kind0 == KIND_BIN) begin
          start = p.slot[0].issue_edge;
          hit(kind0 == KIND_STATE ? "split_state" : "split_bin");
        end
        else if (kind1 == KIND_BIN) begin
          start = p.slot[0].issue_edge;
          hit("bin_behind_slot0");
        end
        else if (kind0 == KIND_QUAD && kind1 == KIND_QUAD) begin
          place_t a;
          place_t b;
          a = map_quad(p.slot[0].data[125:118], p.slot[0].data[117:110], origin_x, origin_y);
          b = map_quad(p.slot[1].data[125:118], p.slot[1].data[117:110], origin_x, origin_y);
          if (origin_known && a.in_bin && b.in_bin && a.tile == b.tile) begin
            start = p.slot[0].issue_edge;
            hit("split_tile");
          end
        end
        if (start < 0) p.slot[1].issue_edge = p.slot[0].issue_edge;
        else p.slot[1].issue_edge = start + ((kind1 == KIND_BIN) ? CLEAR_WAIT + 1 : 1);
        if (kind1 == KIND_BIN) hit("bin_wait");
        p.finish_edge = p.slot[1].issue_edge;
      end
    endfunction

    function void schedule_ret(ret_pair p, int h);
      p.finish_edge = h + 1;
      if (p.present[0]) p.issue_edge[0] = h + 1;
      if (p.present[1]) begin
        p.issue_edge[1] = h + 1;
        if (p.present[0]) begin
          if (p.slot[0].tile == p.slot[1].tile) begin
            p.issue_edge[1] = h + 2;
            hit("split_return");
          end
        end
        p.finish_edge = p.issue_edge[1];
      end
    endfunction

    function void issue_packet(rast_packet k);
      logic [127:0] d;
      d = k.data;
      case (d[127:126])
        KIND_QUAD: begin
          place_t p;
          quad_record q;
          int t;
          if (!state_known || !origin_known) begin
            fail("a quad issued before any state packet and bin start since reset");
            return;
          end
          p = map_quad(d[125:118], d[117:110], origin_x, origin_y);
          if (!p.in_bin) begin
            hit("quad_dropped");
            return;
          end
          if (p.wrapped) hit("quad_offset_wraps");
          q = new();
          q.id = quads.size();
          q.tile = p.tile;
          q.index = p.index;
          q.tag = d[109:100];
          q.coverage = d[99:96];
          q.func = intake_func;
          q.bound = intake_bound;
          q.depth = d[95:0];
          q.exact = k.exact;
          q.accept_edge = k.accept_edge;
          q.issue_edge = now;
          quads.push_back(q);
          quad_by_key[(q.tile * QUADS + q.index) * 1024 + int'(q.tag)] = q.id;
          unreturned++;
          t = q.tile;
          if (q.func != tile_func[t]) begin
            tile_func[t] = q.func;
            change_held[t] = 1'b1;
            change_tag[t] = q.tag;
            tile_newest[t] = q.tag;
            hit("function_change");
          end
          else begin
            logic [9:0] age;
            tile_newest[t] = q.tag;
            age = tile_newest[t] - change_tag[t];
            if (change_held[t] && age >= 10'd512) begin
              change_held[t] = 1'b0;
              hit("change_tag_forgotten");
            end
          end
          add_event(now + 3, EV_QUAD, q.id, '0);
          if (verbose)
            $display("model: edge %0d issue quad %0d tile %0d index %0d tag %0d cover %b %s", now, q.id, q.tile, q.index, q.tag, q.coverage, func_name(q.func));
        end
        KIND_STATE: begin
          intake_func = d[125:123];
          intake_bound = d[122:121];
          state_known = 1'b1;
          if (verbose) $display("model: edge %0d state %s bound %0d", now, func_name(intake_func), intake_bound);
        end
        KIND_BIN: begin
          if (unreturned != 0) fail($sformatf("rule 5: %0d quads of the bin got no return before its bin start", unreturned));
          origin_x = d[125:110];
          origin_y = d[109:94];
          origin_known = 1'b1;
          latest_bin_issue = now;
          add_event(now + 3, EV_CLEAR, 0, d[23:0]);
        end
        default: hit("kind3");
      endcase
    endfunction

    function void add_event(int at, int kind, int id, logic [23:0] value);
      sample_event e;
      e = new();
      e.at = at;
      e.kind = kind;
      e.id = id;
      e.value = value;
      events.push_back(e);
    endfunction

    function void issue_return(ret_record r);
      logic [9:0] age;
      int t;
      t = r.tile;
      r.issue_edge = now;
      r.func = tile_func[t];
      age = change_tag[t] - r.tag;
      if (change_held[t] && age >= 10'd1 && age <= 10'd511) begin
        r.direction = TOWARD_NONE;
        r.older = 1'b1;
        hit("return_older_than_change");
      end
      else r.direction = func_class(tile_func[t]);
      if (now - latest_bin_issue == 7) hit("return_issue_7_after_bin");
      add_event(now + 4, EV_SETTLE, r.id, '0);
    endfunction

    function void accept(port_sample_t s);
      bit bin_here;
      bin_here = 1'b0;
      if (s.rast_ready[0] && (s.rast_valid[0] || s.rast_valid[1])) begin
        rast_pair p;
        p = new();
        p.accept_edge = now;
        for (int slot = 0; slot < 2; slot++) begin
          if (s.rast_valid[slot]) begin
            rast_packet k;
            k = new();
            k.data = s.rast_data[slot];
            k.exact = s.rast_exact[slot];
            k.accept_edge = now;
            p.slot[slot] = k;
            p.present[slot] = 1'b1;
            if (k.data[127:126] == KIND_QUAD) begin
              if (!bin_accepted) fail("rule 7: a quad accepted after reset before any bin start, so it could reach samples that no clear has written since the reset");
              if (newest_known) begin
                logic [9:0] ahead;
                ahead = k.data[109:100] - newest_tag;
                if (ahead > 10'd511) fail("rule 4: a quad tag more than 511 ahead or behind the previous one");
                if (newest_tag > k.data[109:100]) hit("tag_wraps");
                if (state_since_quad && ahead == 10'd0) fail("rule 6: a state packet between two quads with one tag");
              end
              newest_tag = k.data[109:100];
              newest_known = 1'b1;
              state_since_quad = 1'b0;
            end
            if (k.data[127:126] == KIND_STATE) state_since_quad = 1'b1;
            if (k.data[127:126] == KIND_BIN) begin
              bin_accepted = 1'b1;
              bin_number = (bin_number + 1) % 256;
              seq_number = 0;
              bin_here = 1'b1;
              bin_accept_edge = now;
              if (!s.ret_ready[0]) hit("bin_start_while_ret_ready_low");
            end
          end
        end
        rast_queue.push_back(p);
        if (rast_queue.size() == 1) schedule_rast(p, now);
      end

      if (s.ret_ready[0] && (s.ret_valid[0] || s.ret_valid[1])) begin
        ret_pair p;
        p = new();
        p.accept_edge = now;
        if (bin_here) fail("rule 3: a return accepted at the edge of a bin start");
        for (int slot = 0; slot < 2; slot++) begin
          if (s.ret_valid[slot]) begin
            ret_record r;
            logic [111:0] d;
            int key;
            d = s.ret_data[slot];
            r = new();
            r.id = rets.size();
            r.tile = int'(d[111:109]);
            r.index = int'(d[108:105]);
            r.depth = d[95:0];
            r.accept_edge = now;
            r.bin = bin_number;
            r.seq = seq_number;
            seq_number = (seq_number + 1) % (1 << 19);
            if (!newest_known) fail("a return accepted before any quad since reset");
            r.tag = extend_tag(newest_tag, d[104:96]);
            if (newest_tag - r.tag == 10'd511) hit("return_lag_511");
            key = (r.tile * QUADS + r.index) * 1024 + int'(r.tag);
            if (!quad_by_key.exists(key)) begin
              fail($sformatf("rule 5: return tile %0d index %0d tag %0d matches no issued quad", r.tile, r.index, r.tag));
              r.quad_id = 0;
            end
            else begin
              quad_record q;
              r.quad_id = quad_by_key[key];
              q = quads[r.quad_id];
              if (q.ret_state != 0) fail("rule 5: a second return for one quad");
              q.ret_state = 1;
              unreturned--;
              if (now - q.accept_edge < 20) fail("rule 1: return accepted less than 20 edges after its quad");
              if (now - q.accept_edge == 20 && q.issue_edge - q.accept_edge >= 2) hit("return_at_20_after_held_quad");
            end
            p.slot[slot] = r;
            p.present[slot] = 1'b1;
            rets.push_back(r);
            accepted_tile_now[r.tile]++;
          end
        end
        ret_queue.push_back(p);
        if (ret_queue.size() == 1) schedule_ret(p, now);
      end
    endfunction

    // Ready for the cycle after this edge
    function void predict(port_sample_t s);
      bit in_sync;
      int total_max;
      int total_min;
      bit must_high;
      bit must_low;
      int held;
      in_sync = (now - last_reset <= 2);

      rast_expect = (in_sync || (rast_count_before + int'(s.rast_ready[0]) - int'(rast_finished_now) > 1)) ? 0 : 1;
      rast_count_before = rast_queue.size();

      ret_queue_ok = !in_sync && (ret_count_before + int'(s.ret_ready[0]) - int'(ret_finished_now) <= 1);
      ret_count_before = ret_queue.size();

      // Returns accepted up to the previous edge, less those surely or possibly retired.
      // A survivor that has left proves its return and all older ones retired. A settled
      // return may be retired already, as long as the survivor queues (four each) and a
      // few registers beyond them can hold the survivors not yet taken.
      while (sure_ptr < sure_limit && sure_ptr < rets.size()) begin
        sure_tile[rets[sure_ptr].tile]++;
        sure_ptr++;
      end
      sure_limit = sure_limit_next;
      while (maybe_ptr < accepted_before) begin
        ret_record r;
        r = rets[maybe_ptr];
        if (!r.settled || r.settle_edge > now - 1) break;
        if (maybe_surv + int'(r.mask != 0) > survivors_out_before + 2 * SURV_FIFO_DEPTH + 4) break;
        maybe_tile[r.tile]++;
        maybe_surv += int'(r.mask != 0);
        maybe_ptr++;
      end
      survivors_out_before = survivors_out;
      must_high = 1'b1;
      must_low = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        if (RESULT_PLACES - (accepted_tile_before[t] - sure_tile[t]) < 4) must_high = 1'b0;
        if (RESULT_PLACES - (accepted_tile_before[t] - maybe_tile[t]) < 4) must_low = 1'b1;
      end
      total_max = accepted_before - sure_ptr;
      total_min = accepted_before - (maybe_ptr > sure_ptr ? maybe_ptr : sure_ptr);

      // A survivor that would be the fifth untaken one on its slot has not retired, and no
      // return after it has either, because each slot queue holds SURV_FIFO_DEPTH
      held = 0;
      for (int slot = 0; slot < 2; slot++) begin
        int k;
        k = 2 * (taken_before[slot] + SURV_FIFO_DEPTH) + slot;
        if (k < survivors.size()) begin
          if (survivors[k] < accepted_before && accepted_before - survivors[k] > held) held = accepted_before - survivors[k];
        end
      end
      if (held > ORDER_DEPTH) fail($sformatf("%0d returns held in an order queue of %0d", held, ORDER_DEPTH));
      if (held == ORDER_DEPTH) hit("order_queue_full");
      if (held > total_min) total_min = held;
      if (ORDER_DEPTH - total_max < 4) must_high = 1'b0;
      if (ORDER_DEPTH - total_min < 4) must_low = 1'b1;
      if (!ret_queue_ok || must_low) ret_expect = 0;
      else if (must_high) ret_expect = 1;
      else ret_expect = -1;

      accepted_before = rets.size();
      accepted_tile_before = accepted_tile_now;
      taken_before = taken;
    endfunction

    // Nothing left in flight
    function bit drained();
      if (rast_queue.size() > 0 || ret_queue.size() > 0 || events.size() > 0) return 1'b0;
      if (survivors_out != survivors.size()) return 1'b0;
      foreach (rets[i]) if (!rets[i].settled) return 1'b0;
      return 1'b1;
    endfunction

    function void finish();
      if (unreturned != 0) fail($sformatf("rule 5: %0d quads got no return by the end of the run", unreturned));
      check_visible("end of run");
    endfunction

    function void report();
      string line;
      $display("checked %0d quads, %0d returns and %0d survivors since the last reset", quads.size(), rets.size(), survivors_out);
      line = "model counts:";
      foreach (hits[name]) line = {line, $sformatf(" %s=%0d", name, hits[name])};
      $display("%s", line);
    endfunction
  endclass

endpackage
