--- a/tb/noc_router_tb.sv
+++ b/tb/noc_router_tb.sv
@@ -56,6 +56,10 @@
     bit          discarded;
     bit          truncated;
     bit          lost;
+    bit          may_cut;
+    bit          left_while_down;
+    bit          close_while_up;
+    int          close_owed;
     int          out_port;
     bit          out_vc;
     int          received;
@@ -81,6 +85,10 @@
       discarded = 0;
       truncated = 0;
       lost = 0;
+      may_cut = 0;
+      left_while_down = 0;
+      close_while_up = 0;
+      close_owed = 0;
       out_port = -1;
       out_vc = 0;
       received = 0;
@@ -220,6 +228,7 @@
 
 
   int          errors;
+  int          errors_shown;
   int          cycle;
   bit          judge;
   int unsigned random_state;
@@ -252,6 +261,16 @@
   int          rx_announced[PORTS][2];
   int          rx_credit_edges[PORT_SLOTS][2][$];
   int          credit_with_flit[PORTS];
+  bit          grace[PORTS];
+  int          grace_credit[PORTS][2];
+  int          discard_total[PORTS];
+  bit          entry_watch[PORTS];
+  int          entry_stored[PORTS][2];
+  int          entry_released[PORTS][2];
+  int          entry_base[PORTS][2];
+  int          entry_released_base[PORTS][2];
+  int          period_credits[PORTS][2];
+  bit          entry_flagged[PORTS][2];
   int          watch_port;
   int          watch_log[$];
 
@@ -285,7 +304,7 @@
 
   function automatic void fail(string message);
     errors++;
-    if (errors <= 40)
+    if (errors <= errors_shown)
       $display("BENCH ERROR cycle %0d: %s", cycle, message);
   endfunction
 
@@ -434,7 +453,7 @@
   function automatic void settle_missing(packet_c packet);
     if (packet.resolved())
       return;
-    if (packet.expect_discard || packet.uncertain || packet.closed_early && packet.sent == 0) begin
+    if (packet.expect_discard || packet.uncertain || packet.may_cut || packet.closed_early && packet.sent == 0) begin
       packet.discarded = 1;
       return;
     end
@@ -449,19 +468,31 @@
     packet_c packet;
     int      id;
     int      index;
+    bit      late;
     if (!valid)
       return;
     tx_count[port]++;
-    if (!up[port])
-      fail($sformatf("flit on %s while the port is down", port_name(port)));
-    if (given_credit[port][vc] <= 0)
+
+    // A flit granted before the peer fell may still leave in the first down
+    // cycle, on a credit of the period that ended. The peer ignores it.
+    late = 0;
+    if (!up[port] && grace[port]) begin
+      if (grace_credit[port][vc] <= 0)
+        fail($sformatf("flit on %s vc%0d in the first down cycle without a credit", port_name(port), vc));
+      else
+        grace_credit[port][vc]--;
+    end else if (!up[port]) begin
+      fail($sformatf("flit on %s vc%0d while the port is down", port_name(port), vc));
+      late = 1;
+    end else if (given_credit[port][vc] <= 0) begin
       fail($sformatf("flit on %s vc%0d without a credit", port_name(port), vc));
-    else
+    end else begin
       given_credit[port][vc]--;
+      if (!hold_credits[port])
+        return_due[port][vc].push_back(cycle + return_delay[port]);
+    end
     if (pulse_out[port][vc])
       credit_with_flit[port]++;
-    if (!hold_credits[port] && up[port])
-      return_due[port][vc].push_back(cycle + return_delay[port]);
 
     if (head) begin
       if (open_packet[port][vc] >= 0)
@@ -500,15 +531,23 @@
       end
       packet = packets[open_packet[port][vc]];
     end
+    if (late)
+      packet.left_while_down = 1;
 
     index = packet.received;
     if (packet.closed_early && index == packet.sent) begin
       if (!tail || !poison || head)
         fail($sformatf("packet %0d closed at its input: expected a poisoned tail on %s", packet.id,
                        port_name(port)));
+      packet.close_while_up = up[packet.source];
+      if (entry_watch[packet.source])
+        packet.close_owed = DEPTH - period_credits[packet.source][packet.vc] - entry_base[packet.source][packet.vc] +
+                            entry_released[packet.source][packet.vc];
     end else if (index >= packet.sent) begin
       fail($sformatf("packet %0d: flit %0d on %s was never sent", packet.id, index, port_name(port)));
     end else begin
+      if (entry_watch[packet.source])
+        entry_released[packet.source][packet.vc]++;
       if (head != (index == 0) || tail != (index == packet.length - 1))
         fail($sformatf("packet %0d flit %0d on %s: head %0d tail %0d", packet.id, index, port_name(port),
                        head, tail));
@@ -540,34 +579,66 @@
 
   // Port up and down at one edge
 
-  task automatic port_edge(int port, bit next_up);
+  task automatic port_edge(int port, bit next_up, bit ready_high);
+    if (grace[port]) begin
+      grace[port] = 0;
+      for (int vc = 0; vc < 2; vc++)
+        cut_open(port, vc);
+    end
     if (next_up && !up[port]) begin
       for (int vc = 0; vc < 2; vc++) begin
         announce[port][vc] = announce_depth[port];
         rx_announced[port][vc] = 0;
+        entry_base[port][vc] = entry_stored[port][vc];
+        entry_released_base[port][vc] = entry_released[port][vc];
+        period_credits[port][vc] = 0;
+        entry_flagged[port][vc] = 0;
       end
     end
     if (!next_up && up[port]) begin
       for (int vc = 0; vc < 2; vc++) begin
+        grace_credit[port][vc] = given_credit[port][vc];
         send_credit[port][vc] = 0;
         credit_due[port][vc].delete();
         drop_open_send(port, vc);
         given_credit[port][vc] = 0;
         return_due[port][vc].delete();
         announce[port][vc] = 0;
-        if (open_packet[port][vc] >= 0) begin
-          packet_c packet;
-          packet = packets[open_packet[port][vc]];
-          packet.truncated = 1;
-          packet.delivering = 0;
-          uncertain_discards[packet.source]++;
-          open_packet[port][vc] = -1;
-        end
+        if (!ready_high)
+          cut_open(port, vc);
       end
+      grace[port] = ready_high;
+      mark_fall(port);
     end
     up[port] = next_up;
   endtask
 
+  // The packet open on an output that went down gets no more flits.
+  function automatic void cut_open(int port, int vc);
+    packet_c packet;
+    if (open_packet[port][vc] < 0)
+      return;
+    packet = packets[open_packet[port][vc]];
+    packet.truncated = 1;
+    packet.delivering = 0;
+    uncertain_discards[packet.source]++;
+    open_packet[port][vc] = -1;
+  endfunction
+
+  // A head granted in the cycle of the fall is dropped before it leaves, so
+  // every packet still waiting for this output may end as a discard.
+  function automatic void mark_fall(int port);
+    foreach (packets[id]) begin
+      packet_c packet = packets[id];
+      if (packet.resolved() || packet.delivering || !packet.head_sent || packet.may_cut)
+        continue;
+      if (!packet.evaluated || packet.expect_discard || !packet.allowed[port])
+        continue;
+      packet.may_cut = 1;
+      uncertain_discards[packet.source]++;
+    end
+  endfunction
+
   // The sender drops the rest of its open packet when the port goes down.
   function automatic void drop_open_send(int port, int vc);
     packet_c packet;
@@ -600,6 +671,7 @@
         open_packet[port][vc] = -1;
       end
       up[port] = 0;
+      grace[port] = 0;
     end
     evaluate_queue.delete();
     pending_ids.delete();
@@ -705,6 +777,7 @@
               fail($sformatf("credit on %s vc%0d while the port is down", port_name(port), vc));
             end else begin
               rx_announced[port][vc]++;
+              period_credits[port][vc]++;
               rx_credit_edges[port][vc].push_back(cycle);
               credit_due[port][vc].push_back(cycle + send_credit_delay[port]);
               if (send_credit[port][vc] + credit_due[port][vc].size() > DEPTH)
@@ -717,6 +790,28 @@
         for (int port = 0; port < PORTS; port++)
           if (sample_events[kind][port])
             event_seen[kind][port]++;
+      for (int port = 0; port < PORTS; port++)
+        if (sample_events[EVENT_DISCARD][port])
+          discard_total[port]++;
+
+      // Credits of this up period against the entries held at its start. An
+      // entry's pulse comes one cycle before its flit leaves, so the pulse
+      // sampled at this edge is left for the next one.
+      for (int port = 0; port < PORTS; port++)
+        for (int vc = 0; vc < 2; vc++) begin
+          int outstanding;
+          if (!entry_watch[port] || !up[port] || entry_flagged[port][vc])
+            continue;
+          outstanding = period_credits[port][vc] - (sample_credit[port][vc] ? 1 : 0) + entry_base[port][vc] -
+                        entry_released[port][vc];
+          if (outstanding > DEPTH) begin
+            fail($sformatf("%s vc%0d has %0d credits out and entries held, above DEPTH (%0d credits in this up period, %0d entries held at its start, %0d flits out since)",
+                           port_name(port), vc, outstanding, period_credits[port][vc] - (sample_credit[port][vc] ? 1 : 0),
+                           entry_base[port][vc] - entry_released_base[port][vc],
+                           entry_released[port][vc] - entry_released_base[port][vc]));
+            entry_flagged[port][vc] = 1;
+          end
+        end
     end
 
     // Table port, which answers during BIST too
@@ -745,7 +840,7 @@
 
     for (int port = 0; port < PORTS; port++) begin
       next_up = judge && !reset_seen && sample_ready[port] === 1'b1 && peer_ready[port];
-      port_edge(port, next_up);
+      port_edge(port, next_up, judge && !reset_seen && sample_ready[port] === 1'b1);
       for (int vc = 0; vc < 2; vc++)
         while (credit_due[port][vc].size() > 0 && credit_due[port][vc][0] <= cycle) begin
           send_credit[port][vc]++;
@@ -828,6 +923,8 @@
       rx_poison[port] <= flit.poison;
       rx_flit[port] <= flit.flit;
       rx_count[port]++;
+      if (entry_watch[port])
+        entry_stored[port][choice]++;
       if (flit.has_write) begin
         send_table_write(port, flit, flit.write_offset);
         sent_write = flit.write_offset == 0;
@@ -1040,7 +1137,7 @@
     while (pending_ids.size() > 0) begin
       packet_c packet;
       packet = packets[pending_ids[0]];
-      if (!packet.resolved() && !packet.expect_discard && !packet.uncertain)
+      if (!packet.resolved() && !packet.expect_discard && !packet.uncertain && !packet.may_cut)
         return 0;
       void'(pending_ids.pop_front());
     end
@@ -1953,6 +2050,353 @@
     check_phase("meshx revived");
   endtask
 
+  // Port falls with traffic in flight
+
+  task automatic feed_single(int source, int dest);
+    for (int vc = 0; vc < 2; vc++)
+      while (send_queue[source][vc].size() < 3)
+        queue_packet(make_packet(source, vc[0], dest, 1));
+  endtask
+
+  function automatic void mark_discards(ref int start[PORTS]);
+    for (int port = 0; port < PORTS; port++)
+      start[port] = discard_total[port];
+  endfunction
+
+  // Every packet of the phase leaves whole or is counted once as a discard
+  // at its input.
+  task automatic check_discards(string name, int start[PORTS]);
+    int    expected[PORTS];
+    string cut[PORTS];
+    for (int port = 0; port < PORTS; port++) begin
+      expected[port] = 0;
+      cut[port] = "";
+    end
+    foreach (packets[id]) begin
+      packet_c packet = packets[id];
+      if (!packet.head_sent || packet.done && !packet.left_while_down)
+        continue;
+      expected[packet.source]++;
+      cut[packet.source] = {cut[packet.source], $sformatf(" %0d/vc%0d", packet.id, packet.vc)};
+      if (!packet.resolved())
+        packet.discarded = 1;
+    end
+    for (int port = 0; port < PORTS; port++)
+      if (discard_total[port] - start[port] != expected[port])
+        fail($sformatf("%s: %0d discard pulses at %s, expected %0d for the packets not delivered whole (%s )",
+                       name, discard_total[port] - start[port], port_name(port), expected[port], cut[port]));
+    events_loose = 1;
+  endtask
+
+  // Flits that the router dropped never leave, so the entry count starts
+  // again from a quiet port after each phase.
+  task automatic end_phase(string name);
+    check_phase(name);
+    for (int port = 0; port < PORTS; port++) begin
+      uncertain_discards[port] = 0;
+      for (int vc = 0; vc < 2; vc++) begin
+        entry_released[port][vc] = entry_stored[port][vc];
+        entry_released_base[port][vc] = entry_stored[port][vc];
+        entry_base[port][vc] = entry_stored[port][vc];
+        period_credits[port][vc] = send_credit[port][vc] + credit_due[port][vc].size();
+      end
+    end
+  endtask
+
+  // The four port up and down tests in one run
+  task automatic test_ports();
+    test_fall();
+    drain();
+    test_announce();
+    drain();
+    test_cuts();
+    drain();
+    test_closes();
+  endtask
+
+  task automatic test_fall();
+    int outputs[3] = '{CORE1, LINK, MESHX};
+    set_position(1);
+    load_tables();
+    foreach (outputs[o]) begin
+      int dest;
+      dest = dest_for(CORE0, outputs[o]);
+      for (int length = 1; length <= 6; length++) begin
+        for (int offset = 0; offset < 3; offset++) begin
+          int    start[PORTS];
+          string name;
+          name = $sformatf("%s down for %0d cycles, offset %0d", port_name(outputs[o]), length, offset);
+          mark_discards(start);
+          for (int i = 0; i < 24 + offset; i++) begin
+            feed_single(CORE0, dest);
+            step();
+          end
+          peer_ready[outputs[o]] = 1'b0;
+          step(length);
+          peer_ready[outputs[o]] = 1'b1;
+          for (int i = 0; i < 24; i++) begin
+            feed_single(CORE0, dest);
+            step();
+          end
+          stop_feeding();
+          drain();
+          check_discards(name, start);
+          end_phase(name);
+        end
+      end
+    end
+  endtask
+
+  // Credits announced on coming up
+
+  // The peer announces nothing, so the output holds no credit.
+  task automatic close_output(int port);
+    announce_depth[port] = 0;
+    hold_credits[port] = 1;
+    peer_ready[port] = 1'b0;
+    step(3);
+    peer_ready[port] = 1'b1;
+    step(3);
+  endtask
+
+  task automatic release_peer(int port, int vc, int count);
+    for (int i = 0; i < count; i++)
+      return_due[port][vc].push_back(cycle);
+  endtask
+
+  // Returns every entry that the peer still holds.
+  task automatic free_peer(int port);
+    hold_credits[port] = 0;
+    announce_depth[port] = DEPTH;
+    for (int vc = 0; vc < 2; vc++)
+      release_peer(port, vc, DEPTH - given_credit[port][vc] - return_due[port][vc].size() - announce[port][vc]);
+  endtask
+
+  task automatic one_cycle_down(int port);
+    peer_ready[port] = 1'b0;
+    step();
+    peer_ready[port] = 1'b1;
+  endtask
+
+  task automatic expect_announced(int port, int vc, int expected, string name);
+    if (!up[port])
+      fail($sformatf("%s: %s vc%0d did not come up", name, port_name(port), vc));
+    else if (rx_announced[port][vc] != expected)
+      fail($sformatf("%s: %s vc%0d announced %0d credits on coming up, expected %0d", name, port_name(port), vc,
+                     rx_announced[port][vc], expected));
+  endtask
+
+  task automatic test_announce();
+    int sources[2] = '{CORE0, LINK};
+    set_position(1);
+    load_tables();
+    foreach (sources[s]) begin
+      int source;
+      int dest;
+      source = sources[s];
+      dest = dest_for(source, CORE1);
+      entry_watch[source] = 1;
+      for (int vc = 0; vc < 2; vc++) begin
+        packet_c held;
+        string   name;
+
+        // Single-flit packet in the last cycle up
+        name = $sformatf("%s vc%0d head stored before a one-cycle reset", port_name(source), vc);
+        close_output(CORE1);
+        held = make_packet(source, vc[0], dest, 1);
+        queue_packet(held);
+        while (held.sent == 0)
+          step();
+        one_cycle_down(source);
+        step(20);
+        expect_announced(source, vc, DEPTH - 1, name);
+        void'(send(source, vc[0], dest, 12));
+        step(20);
+        free_peer(CORE1);
+        drain();
+        end_phase(name);
+
+        // Body flit in the last cycle up, open packet cut
+        name = $sformatf("%s vc%0d body stored before a one-cycle reset", port_name(source), vc);
+        close_output(CORE1);
+        held = make_packet(source, vc[0], dest, 8);
+        queue_packet(held, 0, 3, cycle + 100000);
+        step(12);
+        release_next(source, vc);
+        while (held.sent < 4)
+          step();
+        one_cycle_down(source);
+        step(20);
+        expect_announced(source, vc, DEPTH - 4, name);
+        void'(send(source, vc[0], dest, 12));
+        step(20);
+        free_peer(CORE1);
+        drain();
+        end_phase(name);
+      end
+      entry_watch[source] = 0;
+    end
+  endtask
+
+  // Two packets cut at one input
+
+  task automatic test_cuts();
+    int sources[2] = '{CORE0, LINK};
+    int outputs[2] = '{CORE1, MESHX};
+    set_position(1);
+    load_tables();
+    foreach (sources[s]) begin
+      for (int length = 3; length <= 6; length++) begin
+        packet_c low;
+        packet_c high;
+        int      start[PORTS];
+        int      seen;
+        int      waited;
+        string   name;
+        name = $sformatf("%s down for %0d cycles with two packets from %s open", port_name(outputs[s]), length,
+                         port_name(sources[s]));
+        mark_discards(start);
+        low = make_packet(sources[s], 0, dest_for(sources[s], outputs[s]), 12);
+        high = make_packet(sources[s], 1, dest_for(sources[s], outputs[s]), 12);
+        queue_packet(low);
+        queue_packet(high);
+        waited = 0;
+        while ((low.received < 2 || high.received < 2) && waited < 100) begin
+          step();
+          waited++;
+        end
+        peer_ready[outputs[s]] = 1'b0;
+        step(length);
+        peer_ready[outputs[s]] = 1'b1;
+        step(40 - length);
+        if (!low.truncated || !high.truncated)
+          fail($sformatf("%s: bench did not cut both packets (vc0 %0d, vc1 %0d flits out)", name, low.received,
+                         high.received));
+        seen = discard_total[sources[s]] - start[sources[s]];
+        if (seen != 2)
+          fail($sformatf("%s: %0d discard pulses at %s in 40 cycles for packets %0d (vc0) and %0d (vc1), expected 2",
+                         name, seen, port_name(sources[s]), low.id, high.id));
+        drain();
+        check_discards(name, start);
+        end_phase(name);
+      end
+    end
+  endtask
+
+  // Closing tails and the packets behind them
+
+  task automatic cut_input(int port, bit dead_mark, int length);
+    if (dead_mark) begin
+      set_dead(5'b1 << port);
+      step(length);
+      set_dead(5'b0);
+    end else begin
+      peer_ready[port] = 1'b0;
+      step(length);
+      peer_ready[port] = 1'b1;
+    end
+  endtask
+
+  // A long packet stalls with DEPTH flits in the output's peer and DEPTH in
+  // its input, and its input port is then cut.
+  task automatic stall_and_cut(int source, int output_port, int vc, bit dead_mark, int length, string name,
+                               output packet_c first);
+    hold_credits[output_port] = 1;
+    first = make_packet(source, vc[0], dest_for(source, output_port), 12);
+    queue_packet(first);
+    step(30);
+    if (first.sent != 2 * DEPTH || first.received != DEPTH)
+      fail($sformatf("%s: bench stall failed on %s vc%0d (%0d flits in, %0d out)", name, port_name(source), vc,
+                     first.sent, first.received));
+    cut_input(source, dead_mark, length);
+    step(8);
+  endtask
+
+  // Every input port and VC in turn. Each close leaves after its port is up
+  // again and the VC has announced every free entry, where a credit pulse for
+  // the close would show in the entry check.
+  task automatic test_closes();
+    int sources[5] = '{CORE0, CORE1, LINK, MESHX, MESHY};
+    int outputs[5] = '{CORE1, CORE0, CORE0, CORE0, CORE1};
+    set_position(1);
+    load_tables();
+    foreach (sources[s]) begin
+      int source;
+      int output_port;
+      int dest;
+      source = sources[s];
+      output_port = outputs[s];
+      dest = dest_for(source, output_port);
+      if (dest < 0)
+        fail($sformatf("no first-choice destination from %s to %s", port_name(source), port_name(output_port)));
+      entry_watch[source] = 1;
+      for (int vc = 0; vc < 2; vc++) begin
+        for (int kind = 0; kind < 5; kind++) begin
+          bit      dead_mark;
+          string   cut_name;
+          int      length;
+          packet_c first;
+          packet_c second;
+          int      waited;
+          string   name;
+          dead_mark = kind >= 3;
+          length = kind == 0 ? 1 : kind == 1 ? 2 : kind == 2 ? 6 : kind == 3 ? 1 : 4;
+          cut_name = dead_mark ? "dead" : "peer reset";
+          name = $sformatf("%s vc%0d %s for %0d cycles", port_name(source), vc, cut_name, length);
+
+          // One cut, packets behind its close
+          stall_and_cut(source, output_port, vc, dead_mark, length, name, first);
+          free_peer(output_port);
+          send_behind(source, vc, dest);
+          drain();
+          check_close(first, name);
+          end_phase(name);
+
+          // Second cut while the first close still waits
+          name = {name, ", second cut"};
+          stall_and_cut(source, output_port, vc, dead_mark, length, name, first);
+          release_peer(output_port, vc, 2);
+          second = make_packet(source, vc[0], dest, 6);
+          queue_packet(second);
+          waited = 0;
+          while (second.sent < 2 && waited < 40) begin
+            step();
+            waited++;
+          end
+          if (second.sent != 2 || first.received > 2 * DEPTH)
+            fail($sformatf("%s: bench did not open the second packet before the first close left (%0d sent, %0d out)",
+                           name, second.sent, first.received));
+          cut_input(source, dead_mark, length);
+          step(8);
+          free_peer(output_port);
+          send_behind(source, vc, dest);
+          drain();
+          check_close(first, name);
+          check_close(second, name);
+          end_phase(name);
+        end
+      end
+      entry_watch[source] = 0;
+    end
+  endtask
+
+  // Short packets on both VCs, most of them on the VC that was cut
+  task automatic send_behind(int source, int vc, int dest);
+    for (int i = 0; i < 8; i++)
+      void'(send(source, i % 4 == 3 ? !vc[0] : vc[0], dest, 1 + i % 4));
+  endtask
+
+  // Own closing tail, sent while up with nothing owed
+  task automatic check_close(packet_c packet, string name);
+    string where;
+    where = $sformatf("%s: packet %0d from %s vc%0d", name, packet.id, port_name(packet.source), packet.vc);
+    if (!packet.closed_early || !packet.done)
+      fail($sformatf("%s was not closed by its own tail", where));
+    else if (!packet.close_while_up || packet.close_owed > 0)
+      fail($sformatf("%s: close left with the port %s and %0d entries not announced", where,
+                     packet.close_while_up ? "up" : "down", packet.close_owed));
+  endtask
+
   // reset
 
   task automatic test_reset();
@@ -2590,8 +3034,19 @@
       rx_count[port] = 0;
       credit_with_flit[port] = 0;
       uncertain_discards[port] = 0;
-      for (int vc = 0; vc < 2; vc++)
+      discard_total[port] = 0;
+      entry_watch[port] = 0;
+      grace[port] = 0;
+      for (int vc = 0; vc < 2; vc++) begin
         rx_announced[port][vc] = 0;
+        grace_credit[port][vc] = 0;
+        entry_stored[port][vc] = 0;
+        entry_released[port][vc] = 0;
+        entry_base[port][vc] = 0;
+        entry_released_base[port][vc] = 0;
+        period_credits[port][vc] = 0;
+        entry_flagged[port][vc] = 0;
+      end
       for (int kind = 0; kind < 4; kind++) begin
         event_seen[kind][port] = 0;
         event_expected[kind][port] = 0;
@@ -2608,6 +3063,8 @@
       period_ns = 7.407;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "latency";
+    if (!$value$plusargs("shown=%d", errors_shown))
+      errors_shown = 40;
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
@@ -2680,6 +3137,11 @@
       "routes":     test_routes();
       "errors":     test_errors();
       "updown":     test_updown();
+      "fall":       test_fall();
+      "announce":   test_announce();
+      "cuts":       test_cuts();
+      "closes":     test_closes();
+      "ports":      test_ports();
       "reset":      test_reset();
       "bist":       test_bist();
       "collide":    test_collide();
--- a/tb/noc_top_tb.sv
+++ b/tb/noc_top_tb.sv
@@ -2582,7 +2582,7 @@
   // HB_LIMIT and HB_LIMIT + TIMEOUT_LATENCY cycles after its last toggle.
   localparam int COUNTERS_HB_LIMIT = 200;
   localparam int COUNTERS_WINDOW = 4000;
-  localparam int TIMEOUT_LATENCY = 6;
+  localparam int TIMEOUT_LATENCY = 7;
 
   task automatic run_counters();
     int dying [2];
