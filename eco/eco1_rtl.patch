--- a/rtl/icp_ring_node.v
+++ b/rtl/icp_ring_node.v
@@ -56,7 +56,7 @@
     localparam [7:0]  ADDRESS_POINT_LATENCY = 8'h2E;
     localparam [7:0]  ADDRESS_POSE_LATENCY  = 8'h2F;
 
-    localparam [15:0] IDENTIFIER            = 16'h1C90;
+    localparam [15:0] IDENTIFIER            = 16'h1C91;
 
     // -----------------------------------------------------------------------
     // Packet framing
@@ -193,6 +193,38 @@
             passes, residual, inliers, windows, flags} = status;
 
     // -----------------------------------------------------------------------
+    // Sticky result flags
+    // -----------------------------------------------------------------------
+    // A new result toggles bit 0 of the status copy's window count. A set
+    // wins over a clear at the same edge, but a result that arrives after
+    // the host's read and before its clear is cleared with it.
+    reg  windows_kept;
+    reg  overflow_seen;
+    reg  singular_seen;
+
+    wire new_result;
+    wire status_write;
+    wire overflow_clear;
+    wire singular_clear;
+
+    assign new_result     = windows[0] ^ windows_kept;
+    assign status_write   = write_strobe & (selected_address == ADDRESS_STATUS);
+    assign overflow_clear = status_write & ring_in_data[6];
+    assign singular_clear = status_write & ring_in_data[7];
+
+    always @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            windows_kept  <= 1'b0;
+            overflow_seen <= 1'b0;
+            singular_seen <= 1'b0;
+        end else begin
+            windows_kept  <= windows[0];
+            overflow_seen <= (new_result & flags[4]) | (overflow_seen & ~overflow_clear);
+            singular_seen <= (new_result & flags[2]) | (singular_seen & ~singular_clear);
+        end
+    end
+
+    // -----------------------------------------------------------------------
     // Read multiplexer
     // -----------------------------------------------------------------------
     reg [15:0] read_value;
@@ -217,7 +249,7 @@
             ADDRESS_INIT_TX_HI:    read_value = init_tx[31:16];
             ADDRESS_INIT_TY_LO:    read_value = init_ty[15:0];
             ADDRESS_INIT_TY_HI:    read_value = init_ty[31:16];
-            ADDRESS_STATUS:        read_value = {10'd0, flags};
+            ADDRESS_STATUS:        read_value = {8'd0, singular_seen, overflow_seen, flags};
             ADDRESS_WINDOWS:       read_value = windows;
             ADDRESS_INLIERS:       read_value = {5'd0, inliers};
             ADDRESS_RESIDUAL:      read_value = {2'd0, residual};
