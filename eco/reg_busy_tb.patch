--- a/tb/triglav_rbn_tb.sv
+++ b/tb/triglav_rbn_tb.sv
@@ -46,6 +46,23 @@
   always @(posedge hclk)
     hclk_cycle = hclk_cycle + 1;
 
+  real hclk_edge_ns = 0.0;
+  real hclk_period_ns = 13.333;
+
+  always @(posedge hclk) begin
+    hclk_period_ns = $realtime - hclk_edge_ns;
+    hclk_edge_ns = $realtime;
+  end
+
+  // True when an hclk rising edge falls between the two times, 1 ns or more from either
+  function automatic bit hclk_edge_between(real from_ns, real to_ns);
+    real edge_ns;
+    edge_ns = hclk_edge_ns + hclk_period_ns;
+    while (edge_ns <= from_ns + 1.0)
+      edge_ns += hclk_period_ns;
+    return edge_ns < to_ns - 1.0;
+  endfunction
+
   // RESETS
   // They start high and fall at 2 ns, so that every asynchronous reset sees an edge.
   logic core_rst_n = 1'b1;
@@ -321,6 +338,7 @@
   real view_last_ns[$];
   int switch_reading[$];
   int switch_to_core[$];
+  longint switch_cycle[$];
   longint leave_cycle = -1;
   bit latency_watch = 1'b0;
   int latency_longest = 0;
@@ -352,6 +370,7 @@
   function automatic void enter_core_block(int r);
     switch_reading.push_back(r);
     switch_to_core.push_back(1);
+    switch_cycle.push_back(core_cycle);
     block_kind = BLOCK_CORE;
     core = new();
     core.enter(tables);
@@ -377,6 +396,7 @@
       end
     switch_reading.push_back(r);
     switch_to_core.push_back(0);
+    switch_cycle.push_back(core_cycle);
     block_kind = BLOCK_BYPASS;
     bypass_next = r;
   endfunction
@@ -776,6 +796,38 @@
     check(length == 13, $sformatf("%s: path is %0d bits with the shell SIB opened, expected 13", what, length));
   endtask
 
+  // LAST VIEW OF A DRAIN
+  // Once tail_views is set, the sink holds the last view's final three beats in the shell's output
+  // registers and the core, and lets them go at a negedge chosen so that an hclk edge falls in the
+  // cycle after the core hands over the last beat. A busy that fell a cycle early would then reach
+  // the sequencer one hclk edge early.
+  int tail_views = 0;
+  int tail_hclk_edges = 0;
+  bit tail_done = 1'b0;
+
+  initial begin
+    wait (tail_views > 0);
+    while (!(views_seen == tail_views - 1 && out_kind == OUT_VIEW && out_beat >= VIEW_BEATS - 3))
+      @(posedge core_clk);
+    sink_manual = 1'b1;
+    @(negedge core_clk);
+    m_axis_tready = 1'b0;
+    repeat (200)
+      @(negedge core_clk);
+    while (!hclk_edge_between($realtime + 1.5 * core_period, $realtime + 2.5 * core_period))
+      @(negedge core_clk);
+    m_axis_tready = 1'b1;
+
+    while (views_seen < tail_views)
+      @(posedge core_clk);
+    while (pwr_sw_req && tail_hclk_edges < 40) begin
+      @(posedge hclk);
+      tail_hclk_edges++;
+      #(1ns);
+    end
+    tail_done = !pwr_sw_req;
+  end
+
   // PLUSARG RUNS
   int watchdog_us = 3000;
 
@@ -1591,6 +1643,10 @@
     int state;
     int first;
     int views_before;
+    int in_flight;
+    int views_drained;
+    longint start;
+    longint gap;
     power_up("modes");
     geometry = rbn_geometry::random_tables(1, stimulus);
     load_tables(geometry);
@@ -1634,10 +1690,41 @@
       @(posedge hclk);
     read_state(state);
     check(state == STATE_ON, $sformatf("modes: power down did not wait for BUSY (state %0d)", state));
+    feed_core();
+    in_flight = core.views.size() - view_next;
+    views_drained = views_seen + in_flight;
+    check(in_flight >= 2, $sformatf("modes: %0d views in flight when ENABLE is cleared, expected 2 or more", in_flight));
     set_enable(1'b0);
-    wait_state(STATE_OFF, 60000, "modes power down");
     queue_readings(2);
+
+    // drain under the power down request
+    tail_views = views_drained;
+    start = hclk_cycle;
+    while (views_seen < views_drained && hclk_cycle - start < 60000) begin
+      read_state(state);
+      if (views_seen < views_drained)
+        check(state == STATE_ON, $sformatf("modes: sequencer in state %0d before the last view has left", state));
+    end
+    wait_state(STATE_OFF, 60000, "modes power down");
     drain(60000, "modes");
+    sink_manual = 1'b0;
+
+    // Both follow reg_busy, a register that falls at the edge where the port takes the view's
+    // last beat. The sequencer's synchronizer, ON to CLAMP, CLAMP and RELEASE take 2 + 1 + 4 + 4
+    // hclk edges to drop pwr_sw_req. The stream side's synchronizer and source register take 3
+    // core_clk edges, and the bypass beat waiting behind the view reaches the port register at the
+    // next, so the port takes it 5 cycles after the view's last beat.
+    check(views_seen >= views_drained, $sformatf("modes: %0d of %0d views left under the power down request",
+                                                 views_seen, views_drained));
+    check(tail_done, "modes: pwr_sw_req not seen to fall after the last view");
+    if (tail_done && switch_cycle.size() > 3) begin
+      gap = switch_cycle[3] - view_last_cycle[views_drained - 1];
+      $display("FIGURE power_down_hclk_cycles %0d", tail_hclk_edges);
+      $display("FIGURE bypass_return_cycles %0d", gap);
+      check(tail_hclk_edges == 11, $sformatf("modes: pwr_sw_req fell %0d hclk edges after the last view, expected 11",
+                                             tail_hclk_edges));
+      check(gap == 5, $sformatf("modes: first bypass beat %0d cycles after the last view, expected 5", gap));
+    end
 
     check_switch(0, 1'b1, issued[0], done[0], "enter");
     check_switch(1, 1'b0, issued[1], done[1], "leave");
