--- a/rtl/icp_model_loader.v
+++ b/rtl/icp_model_loader.v
@@ -35,7 +35,9 @@
     // -----------------------------------------------------------------------
     // The ready flop sees this cycle's tlast, on both streams, so that it
     // falls right after the transfer that ends a load or a window. A load that
-    // has begun always runs to its tlast.
+    // has begun always runs to its tlast. A complete window holds the port
+    // only while the model is valid, so that a load that ended short or long
+    // can be followed by the next one.
     reg  load_open;
     wire take;
     wire load_open_next;
@@ -55,7 +57,7 @@
         if (!clear_n) begin
             mdl_tready <= 1'b0;
         end else begin
-            mdl_tready <= load_open_next | ~window_held_next;
+            mdl_tready <= load_open_next | ~window_held_next | ~model_valid_next;
         end
     end
 
