--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -2357,6 +2357,326 @@
     finish_run();
   endtask
 
+  // Quads before the first bin start after a reset are outside the bin. They
+  // are taken and issued as quads outside the bin, reach no tile and get no
+  // return. Each round ends with the quads of a bin at the origin, on the
+  // samples that the early quads name there, with masks worked by hand.
+  // The setups are functions and one task plays every round, so that the
+  // timed code stays small.
+
+  // Nearer than every quad of the round, so a write that outlived the clear
+  // would kill the quads after it
+  function automatic void put_early(rast_item it, int slot, logic [7:0] x, logic [7:0] y, int prim);
+    put_raw(it, slot, x, y, prim, 4'hF, {4{24'h10_0000}}, random_lanes());
+  endfunction
+
+  function automatic void put_origin_bin(rast_item it, int slot);
+    put_bin(it, slot, 16'd0, 16'd0, 24'h80_0000);
+  endfunction
+
+  function automatic void push_origin_bin(string mark);
+    rast_item it;
+    it = new();
+    put_origin_bin(it, 0);
+    it.mark = mark;
+    push(it);
+  endfunction
+
+  // One transfer of early quads: x1 < 0 leaves slot 1 empty, one primitive
+  function automatic void push_early(string mark, int slot, logic [7:0] x0, logic [7:0] y0,
+                                     int x1 = -1, int y1 = 0);
+    rast_item it;
+    int prim;
+    it = new();
+    prim = next_prim++;
+    put_early(it, slot, x0, y0, prim);
+    if (x1 >= 0) put_early(it, 1, 8'(x1), 8'(y1), prim);
+    it.mark = mark;
+    push(it);
+  endfunction
+
+  function automatic void push_inside_pair(int tile0, int index0, logic [23:0] depth0, logic [3:0] mask0,
+                                           int tile1, int index1, logic [23:0] depth1, logic [3:0] mask1);
+    rast_item it;
+    int prim;
+    it = new();
+    prim = next_prim++;
+    put_quad(it, 0, tile0, index0, prim, 4'hF, {4{depth0}});
+    put_quad(it, 1, tile1, index1, prim, 4'hF, {4{depth1}});
+    push(it);
+    expect_mask(prim, tile0, index0, mask0);
+    expect_mask(prim, tile1, index1, mask1);
+  endfunction
+
+  // Traffic of the bin at the origin, 12 quads. Quad (1, 1) lands on tile 0
+  // at index 5 and (2, 1) at index 6.
+  function automatic int push_inside(string round);
+    rast_item it;
+    it = new();
+    put_state(it, 0, FUNC_LESS, BOUND_NONE);
+    it.mark = {round, "_state"};
+    push(it);
+    next_prim++;
+    push_inside_pair(0, 5, 24'h40_0000, 4'hF, 0, 6, 24'h40_0000, 4'hF);
+    push_inside_pair(1, 5, 24'h40_0000, 4'hF, 2, 5, 24'h40_0000, 4'hF);
+    push_inside_pair(3, 5, 24'h40_0000, 4'hF, 4, 5, 24'h40_0000, 4'hF);
+    push_inside_pair(5, 5, 24'h40_0000, 4'hF, 6, 5, 24'h40_0000, 4'hF);
+    push_inside_pair(7, 5, 24'h40_0000, 4'hF, 0, 7, 24'h40_0000, 4'hF);
+    push_inside_pair(0, 5, 24'h60_0000, 4'h0, 1, 5, 24'h60_0000, 4'h0);
+    return 12;
+  endfunction
+
+  // Setups of the rounds. Each returns the quads of its bin.
+  function automatic int setup_round(string round);
+    rast_item it;
+    int prim;
+    int extra;
+    extra = 0;
+    case (round)
+      // A lone quad in slot 0, then in slot 1
+      "fq1": push_early("fq1_quad", 0, 8'd1, 8'd1);
+      "fq2": push_early("fq2_quad", 1, 8'd1, 8'd1);
+      // A bin start in slot 1 comes after the quad in slot 0
+      "fq3": begin
+        it = new();
+        put_early(it, 0, 8'd1, 8'd1, next_prim++);
+        put_origin_bin(it, 1);
+        it.mark = "fq3_pair";
+        push(it);
+      end
+      // A state packet behind the quad, then a bin start in slot 0, which
+      // comes before the quad in slot 1
+      "fq4": begin
+        it = new();
+        put_early(it, 0, 8'd1, 8'd1, next_prim++);
+        put_state(it, 1, FUNC_LESS, BOUND_NONE);
+        it.mark = "fq4_pair";
+        push(it);
+        it = new();
+        put_origin_bin(it, 0);
+        prim = next_prim++;
+        put_quad(it, 1, 0, 4, prim, 4'hF, {4{24'h30_0000}});
+        expect_mask(prim, 0, 4, 4'hF);
+        it.mark = "fq4_bin";
+        push(it);
+        extra = 1;
+      end
+      // A state packet before the quad acts as before the change. A lone
+      // quad that reached a tile would not show at the ports either way: it
+      // gets no return, so no result, and the clear of the first bin start
+      // rewrites the samples it could have touched. The pair rounds are the
+      // ones that tell the base from the change at the ports.
+      "fq5": begin
+        it = new();
+        put_state(it, 0, FUNC_ALWAYS, BOUND_NONE);
+        it.mark = "fq5_always";
+        push(it);
+        push_early("fq5_quad", 0, 8'd1, 8'd1);
+      end
+      // Both on tile 0 if the bin were at the origin, then both at one place
+      "fp1": begin
+        push_early("fp1_pair", 0, 8'd1, 8'd1, 2, 1);
+        push_early("fp1_same", 0, 8'd200, 8'd100, 200, 100);
+      end
+      // Tiles 0 and 1 if the bin were at the origin
+      "fp2": push_early("fp2_pair", 0, 8'd1, 8'd1, 5, 1);
+      // After a reset in traffic: a pair on one tile, then a lone quad
+      "mr1": push_early("mr1_pair", 0, 8'd1, 8'd1, 2, 1);
+      "mr2": push_early("mr2_quad", 0, 8'd1, 8'd1);
+      // {state, quad}, and the bin start is accepted while the quad still
+      // waits behind the state packet, so the quad issues after the bin
+      // start was taken and before it issues (finding S3)
+      "sb1": begin
+        it = new();
+        put_state(it, 0, FUNC_GREATER, BOUND_NONE);
+        put_early(it, 1, 8'd1, 8'd1, next_prim++);
+        it.mark = "sb1_pair";
+        push(it);
+      end
+      // A pair on one tile behind it, and the bin start beside a state packet
+      "sb2": begin
+        it = new();
+        put_state(it, 0, FUNC_GEQUAL, BOUND_LESS_ONLY);
+        put_early(it, 1, 8'd1, 8'd1, next_prim++);
+        it.mark = "sb2_pair";
+        push(it);
+        push_early("sb2_quads", 0, 8'd1, 8'd1, 2, 1);
+        it = new();
+        put_state(it, 0, FUNC_ALWAYS, BOUND_NONE);
+        put_origin_bin(it, 1);
+        it.mark = "sb2_bin";
+        push(it);
+      end
+      default: fail($sformatf("no round %s", round));
+    endcase
+    if (round != "fq3" && round != "fq4" && round != "sb2") push_origin_bin({round, "_bin"});
+    return push_inside(round) + extra;
+  endfunction
+
+  task automatic reset_low();
+    @(edge_done);
+    #0.2;
+    rst_n = 1'b0;
+    drop_traffic();
+  endtask
+
+  // The marked transfer is the first after the release, at the first edge
+  // the ready allows; only the bin's quads reach a tile, and each got its
+  // return
+  task automatic play_round(string round, int edges_low, int in_bin_count, string marks [$], int offsets [$]);
+    repeat (edges_low) @(edge_done);
+    #0.2;
+    rst_n = 1'b1;
+    while (first_accept < 0) @(edge_done);
+    if (first_accept != release_edge + 3)
+      fail($sformatf("first transfer after reset at edge %0d, expected %0d", first_accept, release_edge + 3));
+    if (!mark_edge.exists(marks[0]) || mark_edge[marks[0]] != first_accept)
+      fail($sformatf("%s was not the first transfer after the reset", marks[0]));
+    wait_idle(3000, round);
+    model.finish();
+    check_expectations();
+    expectations.delete();
+    if (model.quads.size() != in_bin_count)
+      fail($sformatf("%s: %0d quads reached a tile, the bin has %0d", round, model.quads.size(), in_bin_count));
+    check_trace(round, marks, offsets);
+  endtask
+
+  // Trace of each round: the marked transfers, their acceptance edges after
+  // the first, and the edges that rst_n stays low
+  function automatic void round_trace(string name, output string marks [$], output int offsets [$],
+                                      output int edges_low);
+    marks = '{{name, "_quad"}, {name, "_bin"}, {name, "_state"}};
+    offsets = '{0, 1, 2};
+    edges_low = 3;
+    case (name)
+      "fq1", "fp1", "sb1": edges_low = 6;
+      "fq3", "mr2": edges_low = 1;
+      "fq4", "fq5": edges_low = 2;
+      "mr1": edges_low = 5;
+      default: ;
+    endcase
+    case (name)
+      "fq3": begin marks = '{"fq3_pair", "fq3_state"}; offsets = '{0, 1}; end
+      "fq4": marks = '{"fq4_pair", "fq4_bin", "fq4_state"};
+      "fq5": begin marks = '{"fq5_always", "fq5_quad", "fq5_bin", "fq5_state"}; offsets = '{0, 1, 2, 3}; end
+      "fp1": begin marks = '{"fp1_pair", "fp1_same", "fp1_bin", "fp1_state"}; offsets = '{0, 1, 2, 3}; end
+      "fp2", "mr1": marks[0] = {name, "_pair"};
+      "sb1": begin marks[0] = "sb1_pair"; offsets = '{0, 1, 3}; end
+      "sb2": begin marks = '{"sb2_pair", "sb2_quads", "sb2_bin", "sb2_state"}; offsets = '{0, 1, 3, 4}; end
+      default: ;
+    endcase
+  endfunction
+
+  // Cases each group must reach, checked at its end
+  function automatic void group_checks(string group);
+    case (group)
+      "firstquad": begin
+        require("quad_before_bin", 5);
+        require("quad_accepted_before_bin", 5);
+        require("bin_behind_slot0", 1);
+        require("split_bin", 1);
+      end
+      "firstpair": begin
+        require("pair_before_bin", 3);
+        require("quad_before_bin", 6);
+        require("split_tile", 2);
+      end
+      "statebin": begin
+        require("split_state", 3);
+        require("quad_before_bin", 4);
+        require("pair_before_bin", 1);
+      end
+      "midreset": begin
+        require("reset_in_traffic", 2);
+        require("reset_quads_in_flight", 2);
+        require("reset_returns_in_flight", 2);
+        require("reset_survivors_in_flight", 2);
+        require("pair_before_bin", 1);
+        require("quad_before_bin", 3);
+      end
+      default: fail($sformatf("no group %s", group));
+    endcase
+  endfunction
+
+  // The rounds of each group, in order, each group closed by "end_<group>".
+  // Bench: firstquad, firstpair, statebin and midreset alone, or all four
+  // after the base's reset case in the variant's reset run.
+  function automatic void prebin_rounds(string group, ref string names [$]);
+    string rounds [$];
+    case (group)
+      "firstquad": rounds = '{"fq1", "fq2", "fq3", "fq4", "fq5"};
+      "firstpair": rounds = '{"fp1", "fp2"};
+      "statebin": rounds = '{"sb1", "sb2"};
+      "midreset": rounds = '{"mr0", "mr1", "mr2"};
+      default: fail($sformatf("no group %s", group));
+    endcase
+    foreach (rounds[i]) names.push_back(rounds[i]);
+    names.push_back({"end_", group});
+  endfunction
+
+  // Random traffic, then a reset while quads, returns and survivors are in
+  // flight, so that early quads are the first transfer after it
+  task automatic traffic_then_reset(int pairs);
+    int waited;
+    add_random_pairs(pairs, 1'b0, 3, 8, 16, 20);
+    surv_mode = SURV_RANDOM;
+    surv_percent = 30;
+    waited = 0;
+    while (!(model.events.size() > 0 && model.ret_queue.size() + model.events.size() > 1 &&
+             model.survivors_out + 2 < model.survivors.size())) begin
+      @(edge_done);
+      waited++;
+      if (waited > 1500) begin
+        fail("midreset: never had quads, returns and survivors in flight together");
+        $finish;
+      end
+    end
+    #0.2;
+    rst_n = 1'b0;
+    drop_traffic();
+    surv_mode = SURV_ALWAYS;
+  endtask
+
+  // Every round is played from this one loop, so that each timed step
+  // appears once
+  task automatic run_prebin(string names [$]);
+    foreach (names[i]) begin
+      string name;
+      name = names[i];
+      if (name.substr(0, 3) == "end_") begin
+        finish_run();
+        group_checks(name.substr(4, name.len() - 1));
+        expectations.delete();
+      end else if (name == "mr0") begin
+        // Random traffic under a bin, for the resets in traffic after it
+        ret_policy = RET_RANDOM;
+        reset_low();
+        push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd1, 16'd1, DEPTH_MAX);
+        repeat (6) @(edge_done);
+        #0.2;
+        rst_n = 1'b1;
+        wait_edges(60);
+      end else begin
+        int in_bin_count;
+        string marks [$];
+        int offsets [$];
+        int edges_low;
+        if (name[0] == "m") begin
+          prim_fresh = 1'b1;
+          traffic_then_reset(name == "mr1" ? 300 : 250);
+        end else begin
+          ret_policy = RET_SPREAD;
+          reset_low();
+        end
+        in_bin_count = setup_round(name);
+        round_trace(name, marks, offsets, edges_low);
+        play_round(name, edges_low, in_bin_count, marks, offsets);
+      end
+    end
+  endtask
+
+  string prebin_list [$];
+
   initial begin
     model = new();
     if ($test$plusargs("verbose")) model.verbose = 1'b1;
@@ -2389,7 +2709,13 @@
       "hotcolumn": run_hotcolumn();
       "latency": run_latency();
       "shift": run_shift();
-      "reset": run_reset();
+      "reset": begin
+        run_reset();
+        prebin_rounds("firstquad", prebin_list);
+        prebin_rounds("firstpair", prebin_list);
+        prebin_rounds("statebin", prebin_list);
+        prebin_rounds("midreset", prebin_list);
+      end
       "backpressure": run_backpressure();
       "funcchange": run_funcchange();
       "conflict": run_conflict();
@@ -2398,11 +2724,13 @@
       "collide": run_collide();
       "random": run_random();
       "quad_before_bin": run_quad_before_bin();
+      "firstquad", "firstpair", "statebin", "midreset": prebin_rounds(test_name, prebin_list);
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
       end
     endcase
+    if (prebin_list.size() > 0) run_prebin(prebin_list);
     conclude();
   end
 
