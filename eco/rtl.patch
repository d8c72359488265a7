diff -u a/rtl/adm_lane.sv b/rtl/adm_lane.sv
--- a/rtl/adm_lane.sv
+++ b/rtl/adm_lane.sv
@@ -107,9 +107,9 @@
     .count      (release_count)
   );
 
-  // The partition registers its ready, so three entries stay free for the
-  // releases already on their way.
-  assign release_room = COUNT_W'(release_count + COUNT_W'(release_push)) <= COUNT_W'(REL_DEPTH - 3);
+  // The partition registers its ready, so two entries stay free for the
+  // releases accepted after this count.
+  assign release_room = COUNT_W'(release_count + COUNT_W'(release_push)) <= COUNT_W'(REL_DEPTH - 2);
 
   // -------------------------------------------------------------------------
   // Slot choice
diff -u a/rtl/adm_rel_fifo.sv b/rtl/adm_rel_fifo.sv
--- a/rtl/adm_rel_fifo.sv
+++ b/rtl/adm_rel_fifo.sv
@@ -74,7 +74,7 @@
   // Overflow and underflow
   always_ff @(posedge clk) begin
     if (!rst) begin
-      assert (!(push && !pop && count == COUNT_W'(DEPTH)));
+      assert (!(push && count == COUNT_W'(DEPTH)));
       assert (!(pop && count == '0));
     end
   end
