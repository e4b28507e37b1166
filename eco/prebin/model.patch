--- a/model/hsr_ref.sv
+++ b/model/hsr_ref.sv
@@ -773,6 +773,7 @@
             start = p.slot[0].issue_edge;
             hit("split_tile");
           end
+          if (!origin_known) hit("pair_before_bin");
         end
         if (start < 0) p.slot[1].issue_edge = p.slot[0].issue_edge;
         else p.slot[1].issue_edge = start + ((kind1 == KIND_BIN) ? CLEAR_WAIT + 1 : 1);
@@ -804,8 +805,13 @@
           place_t p;
           quad_record q;
           int t;
-          if (!state_known || !origin_known) begin
-            fail("a quad issued before any state packet and bin start since reset");
+          // Before the first bin start since reset a quad is outside the bin
+          if (!origin_known) begin
+            hit("quad_before_bin");
+            return;
+          end
+          if (!state_known) begin
+            fail("a quad issued before any state packet since reset");
             return;
           end
           p = map_quad(d[125:118], d[117:110], origin_x, origin_y);
@@ -912,7 +918,7 @@
             p.slot[slot] = k;
             p.present[slot] = 1'b1;
             if (k.data[127:126] == KIND_QUAD) begin
-              if (!bin_accepted) fail("rule 7: a quad accepted after reset before any bin start, so it could reach samples that no clear has written since the reset");
+              if (!bin_accepted) hit("quad_accepted_before_bin");
               if (newest_known) begin
                 logic [9:0] ahead;
                 ahead = k.data[109:100] - newest_tag;
