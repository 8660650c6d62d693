--- a/tb/noc_top_tb.sv
+++ b/tb/noc_top_tb.sv
@@ -193,6 +193,7 @@
   bit    send_hold [BENCH_PORTS];
   int    send_interval [BENCH_PORTS];
   bit    heartbeat_stop [BENCH_PORTS];
+  int    heartbeat_toggled [BENCH_PORTS];
   int    credit_return_percent = 100;
   bit    credit_hold [BENCH_PORTS];
   bit    credit_watch = 1'b0;
@@ -643,8 +644,10 @@
     cycle++;
     if (cycle % HEARTBEAT_INTERVAL == 0)
       for (int port = 0; port < BENCH_PORTS; port++)
-        if (!heartbeat_stop[port])
+        if (!heartbeat_stop[port]) begin
           heartbeat[port] = ~heartbeat[port];
+          heartbeat_toggled[port] = cycle;
+        end
     if (bench_live) begin
       for (int port = 0; port < BENCH_PORTS; port++) begin
         if (noc_reset_edges >= 2 && ready[port] !== 1'b0)
@@ -2570,6 +2573,139 @@
     check_linkerr_zero("latency");
   endtask
 
+  // Counter run
+  // Heartbeats and link error counts run through a healthy window with
+  // traffic, in which upsets may be injected into their flops, and then one
+  // core and one link controller stop their heartbeats for real. HB_LIMIT is
+  // kept well above twice the toggle interval, because an upset in a pin
+  // register can hide one toggle. A stopped heartbeat must drop ready between
+  // HB_LIMIT and HB_LIMIT + TIMEOUT_LATENCY cycles after its last toggle.
+  localparam int COUNTERS_HB_LIMIT = 200;
+  localparam int COUNTERS_WINDOW = 4000;
+  localparam int TIMEOUT_LATENCY = 6;
+
+  task automatic run_counters();
+    int dying [2];
+    int last_toggle [2];
+    int marked [2];
+    int delay;
+    int window_end;
+    int watch_end;
+    bit reported [BENCH_PORTS];
+    bit irq_reported;
+    logic [19:0] timed_out;
+
+    dying = '{6, 9};
+    setup_peak_pattern(4);
+    load_stream_tables();
+    take_baseline();
+    cfg_write(ADDR_HB_LIMIT, 32'(COUNTERS_HB_LIMIT));
+    cfg_write(ADDR_IRQ_STAT, 32'h7);
+    cfg_write(ADDR_IRQ_EN, 32'h1);
+    cfg_write(ADDR_CONTROL, 32'h2);
+    stream_on = 1'b1;
+    wait_cycles(100);
+
+    // Healthy window
+    // No register is read here, because an upset in a count may show in
+    // LINKERR until it restarts. The pins alone must stay as they are.
+    foreach (reported[port])
+      reported[port] = 1'b0;
+    irq_reported = 1'b0;
+    $display("FIGURE counters_window_start_ns %0d", int'($realtime));
+    window_end = cycle + COUNTERS_WINDOW;
+    while (cycle < window_end) begin
+      @(negedge clk_noc);
+      foreach (ready[port])
+        if (ready[port] !== 1'b1 && !reported[port]) begin
+          fail($sformatf("%s ready %b in the healthy window", port_name(port), ready[port]));
+          reported[port] = 1'b1;
+        end
+      if (cfg_irq !== 1'b0 && !irq_reported) begin
+        fail($sformatf("cfg_irq %b in the healthy window", cfg_irq));
+        irq_reported = 1'b1;
+      end
+    end
+    $display("FIGURE counters_window_end_ns %0d", int'($realtime));
+    stream_on = 1'b0;
+    drain();
+    check_dead("after the healthy window");
+    check_linkerr_zero("after the healthy window");
+    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h0, "IRQ_STAT after the healthy window");
+    check_events_quiet("healthy window");
+
+    // Heartbeat timeouts of core6 and link1
+    // Sampling 1 ns after the falling edge leaves the bench's own cycle count
+    // and toggle record settled for that edge.
+    disruption_begin();
+    foreach (dying[k])
+      heartbeat_stop[dying[k]] = 1'b1;
+    wait_cycles(1);
+    #1;
+    foreach (dying[k]) begin
+      last_toggle[k] = heartbeat_toggled[dying[k]];
+      marked[k] = -1;
+    end
+    $display("core6 and link1 stop their heartbeats, last toggles in cycles %0d and %0d", last_toggle[0],
+             last_toggle[1]);
+    watch_end = cycle + COUNTERS_HB_LIMIT + TIMEOUT_LATENCY + 2 * HEARTBEAT_INTERVAL;
+    while (cycle < watch_end) begin
+      @(negedge clk_noc);
+      #1;
+      foreach (dying[k])
+        if (marked[k] < 0 && ready[dying[k]] !== 1'b1)
+          marked[k] = cycle;
+      foreach (ready[port])
+        if (port != dying[0] && port != dying[1] && ready[port] !== 1'b1 && !reported[port]) begin
+          fail($sformatf("%s went down with core6 and link1", port_name(port)));
+          reported[port] = 1'b1;
+        end
+    end
+    foreach (dying[k]) begin
+      delay = marked[k] - last_toggle[k];
+      if (marked[k] < 0)
+        fail($sformatf("%s not marked dead %0d cycles after its last toggle", port_name(dying[k]),
+                       watch_end - last_toggle[k]));
+      else if (delay < COUNTERS_HB_LIMIT || delay > COUNTERS_HB_LIMIT + TIMEOUT_LATENCY)
+        fail($sformatf("%s ready fell %0d cycles after its last toggle, expected %0d to %0d", port_name(dying[k]),
+                       delay, COUNTERS_HB_LIMIT, COUNTERS_HB_LIMIT + TIMEOUT_LATENCY));
+      else
+        $display("%s ready fell %0d cycles after its last toggle (HB_LIMIT %0d)", port_name(dying[k]), delay,
+                 COUNTERS_HB_LIMIT);
+    end
+    timed_out = (20'(1) << port_global(dying[0])) | (20'(1) << port_global(dying[1]));
+    dead_ports |= timed_out;
+    check_dead("core6 and link1 heartbeat timeouts");
+    expect_register(ADDR_IRQ_STAT, 32'h1, 32'h1, "IRQ_STAT after the heartbeat timeouts");
+    wait_cfg_cycles(8);
+    if (cfg_irq !== 1'b1)
+      fail("cfg_irq low after the heartbeat timeouts with IRQ_EN bit 0 set");
+
+    // Revived once their heartbeats run again
+    // A count held at HB_LIMIT marks the port again until a toggle restarts it.
+    foreach (dying[k])
+      heartbeat_stop[dying[k]] = 1'b0;
+    wait_cycles(2 * HEARTBEAT_INTERVAL);
+    mark_alive(timed_out);
+    check_dead("core6 and link1 revived");
+    cfg_write(ADDR_IRQ_STAT, 32'h1);
+    wait_ports_up();
+    wait_cycles(20);
+    disruption_end();
+    take_baseline();
+    for (int vc = 0; vc < 2; vc++) begin
+      void'(make_packet(dying[0], vc, 4, 2));
+      void'(make_packet(dying[1], vc, 1, 2));
+      void'(make_packet(4, vc, dying[0], 2));
+      void'(make_packet(5, vc, dying[1], 2));
+    end
+    drain();
+    check_events_quiet("after core6 and link1 revived");
+    cfg_write(ADDR_CONTROL, 32'h0);
+    check_dead("end of counters");
+    check_linkerr_zero("end of counters");
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -2597,7 +2733,7 @@
     start_bench();
     run_go = 1'b1;
     if (!(test_name inside {"throughput", "workload", "reach", "faults", "config", "resets", "bist", "revive",
-                            "random", "latency"})) begin
+                            "random", "latency", "counters"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2685,5 +2821,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    wait (run_go);
+    if (test_name == "counters") begin
+      run_counters();
+      finish_bench();
+    end
+  end
 
 endmodule
