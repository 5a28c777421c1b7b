--- a/tb/galangal_icp_tb.sv
+++ b/tb/galangal_icp_tb.sv
@@ -527,6 +527,8 @@
   int     rst_low_edges;
   int     rst_high_edges;
   bit     model_valid;
+  bit     model_valid_last;
+  bit     model_valid_flop;
   int     model_grid;
   longint model_invalid_cycle;
   bit     loading;
@@ -620,12 +622,17 @@
         check_result(pose_data);
 
       // model load stream
+      // The design registers a load's outcome one edge after its last beat,
+      // two cycles after model_valid here. A window that is complete while
+      // that register is 0 has not started, and runs on the next load.
+      model_valid_flop = model_valid_last;
+      model_valid_last = model_valid;
       if (mdl_tvalid && mdl_tready && rst_n) begin
         if (load_beats == 0) begin
           loading      = 1'b1;
           loading_grid = mdl_grid;
-          if (closed_windows > 0 && cycle > last_close_cycle + 2)
-            fail("model load started while a window was complete or iterating");
+          if (closed_windows > 0 && cycle > last_close_cycle + 2 && model_valid_flop)
+            fail("model load started while a window iterated or was complete with model valid set");
           if (closed_windows > 0)
             expected_grid[expected_grid.size() - 1] = mdl_grid;
         end
@@ -2053,6 +2060,136 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Model reload across a window end
+  // -------------------------------------------------------------------------
+
+  localparam int RELOAD_FIRST_BEATS = 100;
+  localparam int SHORT_RELOAD_BEATS = 120;
+  localparam int LONG_RELOAD_BEATS  = 1034;
+  localparam int EARLY_LOAD_BEATS   = 40;
+
+  // Longer than the longest window (15 passes at the one-lane iteration
+  // bound), so a load still waiting after it will never be taken.
+  localparam int HANG_CYCLES = 20000;
+
+  task automatic queue_beats(input int grid, input int first, input int count, input bit last);
+    for (int k = first; k < first + count; k++)
+      model_queue.push_back({2'(grid), last && k == first + count - 1,
+                             model_mem[grid * BEATS + (k % BEATS)]});
+  endtask
+
+  // Every queued beat must be taken in time, and no beat may wait more than
+  // one cycle in all. That cycle is the one after a reload's last beat,
+  // before model valid falls.
+  task automatic wait_beats_taken(input int limit_cycles, input string what);
+    logic [15:0] status;
+    int          waited;
+    int          held;
+    waited = 0;
+    held   = 0;
+    while (model_queue.size() > 0 || mdl_tvalid) begin
+      @(negedge clk);
+      waited++;
+      if (mdl_tvalid && !mdl_tready)
+        held++;
+      if (waited > limit_cycles) begin
+        ring_read(STATUS, status);
+        fail($sformatf("%s: %0d beats waiting after %0d cycles (mdl_tready %b, pts_tready %b, %s)",
+                       what, model_queue.size(), waited, mdl_tready, pts_tready,
+                       $sformatf("STATUS %04h", status)));
+      end
+    end
+    if (held > 1)
+      fail($sformatf("%s: beats waited %0d cycles for mdl_tready", what, held));
+  endtask
+
+  task automatic full_model(input int grid);
+    load_model(grid, BEATS, 4000);
+    wait_register(STATUS, 16'h0023, 16'h0021, STATUS_RENEW_NS, "model valid before a reload");
+  endtask
+
+  // The reload stops after its first beats with no tlast, the window goes in
+  // whole while model valid still holds, and the rest of the reload is queued.
+  task automatic reload_across_window(input int window, input int grid, input int beats);
+    queue_beats(grid, 0, RELOAD_FIRST_BEATS, 1'b0);
+    wait_beats_taken(RELOAD_FIRST_BEATS + 100, "first beats of a reload");
+    send_window(window);
+    wait_window_closed(2000, "window during a reload");
+    queue_beats(grid, RELOAD_FIRST_BEATS, beats - RELOAD_FIRST_BEATS, 1'b1);
+  endtask
+
+  // The load's last beat is taken on edge E and the window's last point is
+  // offered in the cycle after E. pts_tready follows model valid one edge
+  // late, so that point is taken on E+1 and the window is complete with model
+  // valid 0.
+  task automatic short_load_at_window_end(input int window, input int grid);
+    int lead;
+    lead = window_points(window) - (EARLY_LOAD_BEATS + 1);
+    @(posedge clk);
+    fork
+      begin
+        wait_cycles(lead > 0 ? lead : 0);
+        queue_beats(grid, 0, EARLY_LOAD_BEATS, 1'b1);
+      end
+      begin
+        wait_cycles(lead < 0 ? -lead : 0);
+        send_window(window);
+      end
+    join
+    wait_beats_taken(EARLY_LOAD_BEATS + 100, "short load at a window end");
+    wait_window_closed(2000, "window at the end of a short load");
+    if (last_close_cycle != model_invalid_cycle + 1)
+      fail($sformatf("last point of window %0d taken %0d cycles after the load's last beat, not 1",
+                     window, last_close_cycle - model_invalid_cycle));
+  endtask
+
+  task automatic test_model_reload();
+    ready_mode        = READY_HIGH;
+    point_gap_percent = 0;
+    mdl_gap_percent   = 0;
+    set_config(window_config(SHORT_FIRST));
+
+    // short reload, then a full load from the next cycle
+    full_model(GRID_C);
+    reload_across_window(SHORT_FIRST, GRID_D, SHORT_RELOAD_BEATS);
+    queue_beats(GRID_A, 0, BEATS, 1'b1);
+    wait_beats_taken(BEATS + HANG_CYCLES, "full load after a short reload");
+    wait_idle(20000, "window after a short reload");
+
+    // long reload
+    full_model(GRID_C);
+    reload_across_window(SHORT_FIRST + 1, GRID_D, LONG_RELOAD_BEATS);
+    queue_beats(GRID_B, 0, BEATS, 1'b1);
+    wait_beats_taken(BEATS + HANG_CYCLES, "full load after a long reload");
+    wait_idle(20000, "window after a long reload");
+
+    // Model valid rises one edge after the first full load's last beat, so
+    // the next load is taken at once and the window runs on it.
+    full_model(GRID_C);
+    reload_across_window(SHORT_FIRST, GRID_D, SHORT_RELOAD_BEATS);
+    queue_beats(GRID_B, 0, BEATS, 1'b1);
+    queue_beats(GRID_A, 0, BEATS, 1'b1);
+    wait_beats_taken(2 * BEATS + HANG_CYCLES, "two full loads after a short reload");
+    wait_idle(20000, "window after two full loads");
+
+    // window complete one edge after a short load
+    full_model(GRID_C);
+    short_load_at_window_end(SHORT_FIRST, GRID_D);
+    wait_cycles(3);
+    queue_beats(GRID_A, 0, BEATS, 1'b1);
+    wait_beats_taken(BEATS + HANG_CYCLES, "full load after a window at a short load's end");
+    wait_idle(20000, "window at a short load's end");
+
+    // one-point window
+    full_model(GRID_C);
+    short_load_at_window_end(SINGLE_POINT, GRID_D);
+    wait_cycles(3);
+    queue_beats(GRID_A, 0, BEATS, 1'b1);
+    wait_beats_taken(BEATS + HANG_CYCLES, "full load after a one-point window");
+    wait_idle(20000, "one-point window at a short load's end");
+  endtask
+
+  // -------------------------------------------------------------------------
   // Random traffic
   // -------------------------------------------------------------------------
 
@@ -2102,6 +2239,8 @@
     copy_captured       = 1'b0;
     copy_change_edge    = 0;
     model_valid         = 1'b0;
+    model_valid_last    = 1'b0;
+    model_valid_flop    = 1'b0;
     model_grid          = GRID_A;
     model_invalid_cycle = 0;
     loading             = 1'b0;
@@ -2172,7 +2311,14 @@
       "workload":     test_workload();
       "pose_ready":   test_pose_ready();
       "back_to_back": test_back_to_back();
-      "load_order":   test_load_order();
+      "load_order": begin
+        test_load_order();
+        test_model_reload();
+      end
+      "model_reload": begin
+        start_up();
+        test_model_reload();
+      end
       "limits":       test_limits();
       "ring": begin
         test_ring();
