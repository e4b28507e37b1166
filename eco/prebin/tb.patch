--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -1210,7 +1210,7 @@
     add_random_pairs(pairs, 1'b0, 3, 8, 16, 20);
   endtask
 
-  task automatic reset_in_traffic(int edges_low);
+  task automatic wait_in_flight();
     int waited;
     waited = 0;
     while (!(model.events.size() > 0 && model.ret_queue.size() + model.events.size() > 1 &&
@@ -1222,6 +1222,10 @@
         $finish;
       end
     end
+  endtask
+
+  task automatic reset_in_traffic(int edges_low);
+    wait_in_flight();
     #0.2;
     rst_n = 1'b0;
     drop_traffic();
@@ -2357,6 +2361,358 @@
     finish_run();
   endtask
 
+  // Quads before the first bin start after a reset are outside the bin. They
+  // are taken and issued as quads outside the bin, reach no tile and get no
+  // return. Each round ends with the quads of a bin at the origin, on the
+  // samples that the early quads name there, with masks worked by hand.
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
+  task automatic reset_low();
+    @(edge_done);
+    #0.2;
+    rst_n = 1'b0;
+    drop_traffic();
+  endtask
+
+  task automatic reset_release(int edges_low);
+    repeat (edges_low) @(edge_done);
+    #0.2;
+    rst_n = 1'b1;
+  endtask
+
+  // The marked pair is the first transfer, at the first edge the ready allows
+  task automatic check_first(string mark);
+    while (first_accept < 0) @(edge_done);
+    if (first_accept != release_edge + 3)
+      fail($sformatf("first transfer after reset at edge %0d, expected %0d", first_accept, release_edge + 3));
+    if (!mark_edge.exists(mark) || mark_edge[mark] != first_accept)
+      fail($sformatf("%s was not the first transfer after the reset", mark));
+  endtask
+
+  // Only the quads of the bin reach a tile, and each got its return
+  task automatic end_round(string round, int in_bin_count);
+    wait_idle(3000, round);
+    model.finish();
+    check_expectations();
+    expectations.delete();
+    if (model.quads.size() != in_bin_count)
+      fail($sformatf("%s: %0d quads reached a tile, the bin has %0d", round, model.quads.size(), in_bin_count));
+  endtask
+
+  task automatic run_firstquad();
+    rast_item it;
+    int in_bin_count;
+    int prim;
+    ret_policy = RET_SPREAD;
+
+    // Alone in slot 0
+    it = new();
+    put_early(it, 0, 8'd1, 8'd1, next_prim++);
+    it.mark = "fq1_quad";
+    push(it);
+    push_origin_bin("fq1_bin");
+    in_bin_count = push_inside("fq1");
+    power_up();
+    check_first("fq1_quad");
+    end_round("fq1", in_bin_count);
+    check_trace("fq1", '{"fq1_quad", "fq1_bin", "fq1_state"}, '{0, 1, 2});
+
+    // Alone in slot 1
+    reset_low();
+    it = new();
+    put_early(it, 1, 8'd1, 8'd1, next_prim++);
+    it.mark = "fq2_quad";
+    push(it);
+    push_origin_bin("fq2_bin");
+    in_bin_count = push_inside("fq2");
+    reset_release(3);
+    check_first("fq2_quad");
+    end_round("fq2", in_bin_count);
+    check_trace("fq2", '{"fq2_quad", "fq2_bin", "fq2_state"}, '{0, 1, 2});
+
+    // A bin start in slot 1 comes after the quad in slot 0
+    reset_low();
+    it = new();
+    put_early(it, 0, 8'd1, 8'd1, next_prim++);
+    put_origin_bin(it, 1);
+    it.mark = "fq3_pair";
+    push(it);
+    in_bin_count = push_inside("fq3");
+    reset_release(1);
+    check_first("fq3_pair");
+    end_round("fq3", in_bin_count);
+    check_trace("fq3", '{"fq3_pair", "fq3_state"}, '{0, 1});
+
+    // A state packet behind the quad, then a bin start in slot 0, which
+    // comes before the quad in slot 1
+    reset_low();
+    it = new();
+    put_early(it, 0, 8'd1, 8'd1, next_prim++);
+    put_state(it, 1, FUNC_LESS, BOUND_NONE);
+    it.mark = "fq4_pair";
+    push(it);
+    it = new();
+    put_origin_bin(it, 0);
+    prim = next_prim++;
+    put_quad(it, 1, 0, 4, prim, 4'hF, {4{24'h30_0000}});
+    expect_mask(prim, 0, 4, 4'hF);
+    it.mark = "fq4_bin";
+    push(it);
+    in_bin_count = push_inside("fq4") + 1;
+    reset_release(2);
+    check_first("fq4_pair");
+    end_round("fq4", in_bin_count);
+    check_trace("fq4", '{"fq4_pair", "fq4_bin", "fq4_state"}, '{0, 1, 2});
+
+    // A state packet before the quad acts as before the change. A lone quad
+    // that reached a tile would not show at the ports either way: it gets no
+    // return, so no result, and the clear of the first bin start rewrites
+    // the samples it could have touched. The pair runs below are the ones
+    // that tell the base from the change at the ports.
+    reset_low();
+    it = new();
+    put_state(it, 0, FUNC_ALWAYS, BOUND_NONE);
+    it.mark = "fq5_always";
+    push(it);
+    it = new();
+    put_early(it, 0, 8'd1, 8'd1, next_prim++);
+    it.mark = "fq5_quad";
+    push(it);
+    push_origin_bin("fq5_bin");
+    in_bin_count = push_inside("fq5");
+    reset_release(2);
+    check_first("fq5_always");
+    end_round("fq5", in_bin_count);
+    check_trace("fq5", '{"fq5_always", "fq5_quad", "fq5_bin", "fq5_state"}, '{0, 1, 2, 3});
+
+    finish_run();
+    require("quad_before_bin", 5);
+    require("quad_accepted_before_bin", 5);
+    require("bin_behind_slot0", 1);
+    require("split_bin", 1);
+  endtask
+
+  task automatic run_firstpair();
+    rast_item it;
+    int in_bin_count;
+    int prim;
+    ret_policy = RET_SPREAD;
+
+    // Both on tile 0 if the bin were at the origin, then both at one place
+    it = new();
+    prim = next_prim++;
+    put_early(it, 0, 8'd1, 8'd1, prim);
+    put_early(it, 1, 8'd2, 8'd1, prim);
+    it.mark = "fp1_pair";
+    push(it);
+    it = new();
+    prim = next_prim++;
+    put_early(it, 0, 8'd200, 8'd100, prim);
+    put_early(it, 1, 8'd200, 8'd100, prim);
+    it.mark = "fp1_same";
+    push(it);
+    push_origin_bin("fp1_bin");
+    in_bin_count = push_inside("fp1");
+    power_up();
+    check_first("fp1_pair");
+    end_round("fp1", in_bin_count);
+    check_trace("fp1", '{"fp1_pair", "fp1_same", "fp1_bin", "fp1_state"}, '{0, 1, 2, 3});
+
+    // Tiles 0 and 1 if the bin were at the origin
+    reset_low();
+    it = new();
+    prim = next_prim++;
+    put_early(it, 0, 8'd1, 8'd1, prim);
+    put_early(it, 1, 8'd5, 8'd1, prim);
+    it.mark = "fp2_pair";
+    push(it);
+    push_origin_bin("fp2_bin");
+    in_bin_count = push_inside("fp2");
+    reset_release(3);
+    check_first("fp2_pair");
+    end_round("fp2", in_bin_count);
+    check_trace("fp2", '{"fp2_pair", "fp2_bin", "fp2_state"}, '{0, 1, 2});
+
+    finish_run();
+    require("pair_before_bin", 3);
+    require("quad_before_bin", 6);
+    require("split_tile", 2);
+  endtask
+
+  task automatic run_midreset();
+    rast_item it;
+    int in_bin_count;
+    int prim;
+    ret_policy = RET_RANDOM;
+    surv_mode = SURV_RANDOM;
+    surv_percent = 25;
+    push_state_bin(FUNC_LESS, BOUND_GREATER_ONLY, 16'd1, 16'd1, DEPTH_MAX);
+    add_random_pairs(300, 1'b0, 3, 8, 16, 20);
+    power_up();
+    wait_edges(60);
+
+    // A pair on one tile first after the release
+    wait_in_flight();
+    #0.2;
+    rst_n = 1'b0;
+    drop_traffic();
+    surv_mode = SURV_ALWAYS;
+    it = new();
+    prim = next_prim++;
+    put_early(it, 0, 8'd1, 8'd1, prim);
+    put_early(it, 1, 8'd2, 8'd1, prim);
+    it.mark = "mr1_pair";
+    push(it);
+    push_origin_bin("mr1_bin");
+    in_bin_count = push_inside("mr1");
+    reset_release(5);
+    check_first("mr1_pair");
+    end_round("mr1", in_bin_count);
+    check_trace("mr1", '{"mr1_pair", "mr1_bin", "mr1_state"}, '{0, 1, 2});
+
+    // One quad first after a reset of one edge
+    prim_fresh = 1'b1;
+    add_random_pairs(250, 1'b0, 3, 8, 16, 20);
+    surv_mode = SURV_RANDOM;
+    surv_percent = 30;
+    wait_in_flight();
+    #0.2;
+    rst_n = 1'b0;
+    drop_traffic();
+    surv_mode = SURV_ALWAYS;
+    it = new();
+    put_early(it, 0, 8'd1, 8'd1, next_prim++);
+    it.mark = "mr2_quad";
+    push(it);
+    push_origin_bin("mr2_bin");
+    in_bin_count = push_inside("mr2");
+    reset_release(1);
+    check_first("mr2_quad");
+    finish_run();
+    check_trace("mr2", '{"mr2_quad", "mr2_bin", "mr2_state"}, '{0, 1, 2});
+    require("reset_in_traffic", 2);
+    require("reset_quads_in_flight", 2);
+    require("reset_returns_in_flight", 2);
+    require("reset_survivors_in_flight", 2);
+    require("pair_before_bin", 1);
+    require("quad_before_bin", 3);
+  endtask
+
+  // The bin start is accepted while the quad still waits behind the state
+  // packet, so the quad issues after the bin start was taken and before it issues
+  task automatic run_statebin();
+    rast_item it;
+    int in_bin_count;
+    int prim;
+    ret_policy = RET_SPREAD;
+
+    it = new();
+    put_state(it, 0, FUNC_GREATER, BOUND_NONE);
+    put_early(it, 1, 8'd1, 8'd1, next_prim++);
+    it.mark = "sb1_pair";
+    push(it);
+    push_origin_bin("sb1_bin");
+    in_bin_count = push_inside("sb1");
+    power_up();
+    check_first("sb1_pair");
+    end_round("sb1", in_bin_count);
+    check_trace("sb1", '{"sb1_pair", "sb1_bin", "sb1_state"}, '{0, 1, 3});
+
+    // A pair on one tile behind it, and the bin start beside a state packet
+    reset_low();
+    it = new();
+    put_state(it, 0, FUNC_GEQUAL, BOUND_LESS_ONLY);
+    put_early(it, 1, 8'd1, 8'd1, next_prim++);
+    it.mark = "sb2_pair";
+    push(it);
+    it = new();
+    prim = next_prim++;
+    put_early(it, 0, 8'd1, 8'd1, prim);
+    put_early(it, 1, 8'd2, 8'd1, prim);
+    it.mark = "sb2_quads";
+    push(it);
+    it = new();
+    put_state(it, 0, FUNC_ALWAYS, BOUND_NONE);
+    put_origin_bin(it, 1);
+    it.mark = "sb2_bin";
+    push(it);
+    in_bin_count = push_inside("sb2");
+    reset_release(3);
+    check_first("sb2_pair");
+    end_round("sb2", in_bin_count);
+    check_trace("sb2", '{"sb2_pair", "sb2_quads", "sb2_bin", "sb2_state"}, '{0, 1, 3, 4});
+
+    finish_run();
+    require("split_state", 3);
+    require("quad_before_bin", 4);
+    require("pair_before_bin", 1);
+  endtask
+
+  // The reset run of the variant adds the four cases above after the base's
+  // reset case, each from a reset of its own, so the bench keeps its runs
+  task automatic run_prebin_cases();
+    expectations.delete();
+    reset_low();
+    run_firstquad();
+    expectations.delete();
+    reset_low();
+    run_firstpair();
+    expectations.delete();
+    reset_low();
+    run_statebin();
+    expectations.delete();
+    reset_low();
+    run_midreset();
+  endtask
+
   initial begin
     model = new();
     if ($test$plusargs("verbose")) model.verbose = 1'b1;
@@ -2389,7 +2745,10 @@
       "hotcolumn": run_hotcolumn();
       "latency": run_latency();
       "shift": run_shift();
-      "reset": run_reset();
+      "reset": begin
+        run_reset();
+        run_prebin_cases();
+      end
       "backpressure": run_backpressure();
       "funcchange": run_funcchange();
       "conflict": run_conflict();
@@ -2398,6 +2757,10 @@
       "collide": run_collide();
       "random": run_random();
       "quad_before_bin": run_quad_before_bin();
+      "firstquad": run_firstquad();
+      "firstpair": run_firstpair();
+      "midreset": run_midreset();
+      "statebin": run_statebin();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $finish;
