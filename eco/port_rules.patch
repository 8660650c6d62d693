--- a/rtl/noc_input_unit.v
+++ b/rtl/noc_input_unit.v
@@ -2,9 +2,10 @@
 // E1 registers the pins, and the flit is corrected on its way to its VC buffer
 // at E2, where a head also starts its route lookup. Each VC keeps triplicated
 // pointers, packet state and a count of free entries not yet announced, which
-// is refilled from the free entries while the port is down and paid out as
-// credit pulses once it is up. When the port goes down with a packet open, the
-// VC closes it with a synthetic poisoned tail behind the flits it already holds.
+// is taken from the buffer until the port has been up for a cycle and then
+// paid out as credit pulses. When the port goes down with a packet open, the
+// VC closes it with a synthetic poisoned tail, marked on the packet's last
+// stored entry or at the front, and later packets queue behind it as usual.
 // The entry at the front of each VC is mirrored in registers, with its route
 // word corrected on the way in, so that allocation starts from flops.
 module noc_input_unit #(
@@ -47,7 +48,8 @@
     output wire [1:0]  front_damaged,
     output wire [21:0] front_route,
     input  wire [5:0]  pop,
-    input  wire        route_discard,
+    input  wire [1:0]  route_discard,
+    input  wire        tail_cut,
 
     output wire [38:0] read_flit,
     output wire        read_uncorrectable,
@@ -59,8 +61,8 @@
 );
 
     localparam COUNT_WIDTH  = (DEPTH <= 3) ? 2 : (DEPTH <= 7) ? 3 : 4;
-    localparam STATE_WIDTH  = 2*DEPTH + 3*COUNT_WIDTH + 3;
-    localparam DEPART_WIDTH = DEPTH + 3*COUNT_WIDTH + 2;
+    localparam STATE_WIDTH  = 3*DEPTH + 2*COUNT_WIDTH + 2;
+    localparam DEPART_WIDTH = DEPTH + 2*COUNT_WIDTH + 1;
     localparam FRONT_WIDTH  = 7;
 
     localparam [DEPTH-1:0]       FIRST = 1;
@@ -177,13 +179,13 @@
             wire [COUNT_WIDTH-1:0] count;
             wire                   open;
             wire                   dropping;
-            wire                   pending;
-            wire [COUNT_WIDTH-1:0] remaining;
+            wire [DEPTH-1:0]       closing;
             wire [COUNT_WIDTH-1:0] owed;
 
             reg  [DEPTH-1:0]       write_pointer_next;
             reg                    open_next;
             reg                    dropping_next;
+            reg  [DEPTH-1:0]       closing_next;
 
             // Front copy
             wire        front_is_valid;
@@ -198,7 +200,7 @@
             // Arrival
             wire here      = accept && (e1_vc == v);
             wire full      = (count == FULL);
-            wire head_ok   = here && e1_head && !double_error && !full && !pending;
+            wire head_ok   = here && e1_head && !double_error && !full;
             wire head_drop = here && e1_head && !head_ok;
             wire body_ok   = here && !e1_head && open && !dropping && !full;
             wire body_drop = here && !e1_head && !body_ok;
@@ -215,6 +217,14 @@
                             : open;
             wire close_now  = (!up && open_after) || tail_lost;
 
+            // The close goes out after the youngest stored flit, which is the
+            // open packet's last one, or at the front when none is left
+            wire             stored_any = write || (count != {COUNT_WIDTH{1'b0}});
+            wire [DEPTH-1:0] youngest   = write ? write_pointer
+                                        : {write_pointer[0], write_pointer[DEPTH-1:1]};
+            wire             mark_entry = close_now && stored_any;
+            wire             mark_front = close_now && !stored_any;
+
             wire [2:0] write_marks = {e1_head, e1_tail, e1_poison || double_error};
 
             assign head_written[v] = head_ok;
@@ -236,10 +246,19 @@
                 else if (here && dropping && e1_tail)
                     dropping_next = 1'b0;
 
+                // A mark left on an entry that has gone out is cleared when
+                // the entry is written again
+                closing_next = closing;
+                if (write)
+                    closing_next = closing_next & ~write_pointer;
+                if (mark_entry)
+                    closing_next = closing_next | youngest;
+
                 if (hold) begin
                     write_pointer_next = FIRST;
                     open_next          = 1'b0;
                     dropping_next      = 1'b0;
+                    closing_next       = {DEPTH{1'b0}};
                 end
             end
 
@@ -303,23 +322,28 @@
 
             // Departure state, worked out for both outcomes of the grant so
             // that the late grant only picks one in a kept select
-            wire synthetic = pending && (remaining == {COUNT_WIDTH{1'b0}});
+            wire front_closes = |(closing_next & read_pointer);
             wire [DEPART_WIDTH+FRONT_WIDTH-1:0] depart_idle;
             wire [DEPART_WIDTH+FRONT_WIDTH-1:0] depart_pop;
             wire [15:0] word_idle;
             wire [15:0] word_pop;
 
             for (a = 0; a < 2; a = a + 1) begin : g_outcome
-                wire pop_buffer = (a == 1) && !synthetic;
-                wire pop_close  = (a == 1) && synthetic;
+                wire pop_buffer = (a == 1) && !front_is_synthetic;
+                wire pop_close  = (a == 1) && front_is_synthetic;
 
+                // A close takes no entry, so only a stored flit frees one
+                // up_next comes late from the peer's ready pin, so it only
+                // picks between results worked out without it
                 wire [1:0] freed = {1'b0, pop_buffer} + {1'b0, returned};
-                wire       pay   = up_next && ((freed != 2'd0) || (owed != {COUNT_WIDTH{1'b0}}));
+                wire       due   = up && ((freed != 2'd0) || (owed != {COUNT_WIDTH{1'b0}}));
+                wire       pay   = up_next && due;
 
                 reg [DEPTH-1:0]       read_pointer_next;
                 reg [COUNT_WIDTH-1:0] count_next;
-                reg                   pending_next;
-                reg [COUNT_WIDTH-1:0] remaining_next;
+                reg                   synthetic_next;
+                reg [COUNT_WIDTH-1:0] owed_recount;
+                reg [COUNT_WIDTH-1:0] owed_paid;
                 reg [COUNT_WIDTH-1:0] owed_next;
 
                 always @(*) begin
@@ -328,45 +352,45 @@
                         read_pointer_next = behind;
                     count_next = count + {{(COUNT_WIDTH-1){1'b0}}, write} - {{(COUNT_WIDTH-1){1'b0}}, pop_buffer};
 
-                    pending_next   = pending;
-                    remaining_next = remaining;
-                    if (close_now) begin
-                        pending_next   = 1'b1;
-                        remaining_next = count_next;
-                    end else if (pop_close) begin
-                        pending_next = 1'b0;
-                    end else if (pending && pop_buffer && (remaining != {COUNT_WIDTH{1'b0}})) begin
-                        remaining_next = remaining - 1'b1;
-                    end
+                    if (pop_buffer)
+                        synthetic_next = front_closes;
+                    else if (pop_close)
+                        synthetic_next = mark_front;
+                    else
+                        synthetic_next = front_is_synthetic || mark_front;
 
+                    // The flit that E1 held when the port fell is stored one
+                    // edge later, so the free entries are counted again until
+                    // the port has been up for a cycle
+                    owed_recount = FULL - count_next;
+                    if (up)
+                        owed_paid = owed + {{(COUNT_WIDTH-2){1'b0}}, freed} - {{(COUNT_WIDTH-1){1'b0}}, due};
+                    else
+                        owed_paid = owed_recount;
                     if (up_next)
-                        owed_next = owed + {{(COUNT_WIDTH-2){1'b0}}, freed} - {{(COUNT_WIDTH-1){1'b0}}, pay};
+                        owed_next = owed_paid;
                     else
-                        owed_next = FULL - count_next;
+                        owed_next = owed_recount;
 
                     if (hold) begin
                         read_pointer_next = FIRST;
                         count_next        = {COUNT_WIDTH{1'b0}};
-                        pending_next      = 1'b0;
-                        remaining_next    = {COUNT_WIDTH{1'b0}};
+                        synthetic_next    = 1'b0;
                         owed_next         = FULL;
                     end
                 end
 
                 // Front copy after this edge
-                wire synthetic_next = pending_next && (remaining_next == {COUNT_WIDTH{1'b0}});
                 wire valid_next     = synthetic_next || (count_next != {COUNT_WIDTH{1'b0}});
                 wire [FRONT_WIDTH-1:0] front_next = pop_buffer
                     ? {valid_next, synthetic_next, next_marks, next_ready, next_unusable}
                     : {valid_next, synthetic_next, stay_marks, stay_ready, stay_unusable};
 
                 if (a == 1) begin : g_pop
-                    assign depart_pop = {read_pointer_next, count_next, pending_next,
-                                         remaining_next, owed_next, front_next, pay};
+                    assign depart_pop = {read_pointer_next, count_next, owed_next, front_next, pay};
                     assign word_pop   = pop_buffer ? next_word : stay_word;
                 end else begin : g_idle
-                    assign depart_idle = {read_pointer_next, count_next, pending_next,
-                                          remaining_next, owed_next, front_next, pay};
+                    assign depart_idle = {read_pointer_next, count_next, owed_next, front_next, pay};
                     assign word_idle   = stay_word;
                 end
             end
@@ -378,8 +402,6 @@
             for (k = 0; k < 3; k = k + 1) begin : g_copy
                 wire [DEPTH-1:0]       read_pointer_next;
                 wire [COUNT_WIDTH-1:0] count_next;
-                wire                   pending_next;
-                wire [COUNT_WIDTH-1:0] remaining_next;
                 wire [COUNT_WIDTH-1:0] owed_next;
                 wire [FRONT_WIDTH-1:0] front_next;
 
@@ -389,8 +411,7 @@
                     .a(depart_idle),
                     .b(depart_pop),
                     .pick_b(pop[2*k + v]),
-                    .y({read_pointer_next, count_next, pending_next, remaining_next, owed_next,
-                        front_next, pulse[2*k + v]})
+                    .y({read_pointer_next, count_next, owed_next, front_next, pulse[2*k + v]})
                 );
 
                 noc_tmr_copy #(
@@ -401,9 +422,9 @@
                     .rst_n(rst_n),
                     .enable(1'b1),
                     .d({write_pointer_next, read_pointer_next, count_next, open_next,
-                        dropping_next, pending_next, remaining_next, owed_next}),
+                        dropping_next, closing_next, owed_next}),
                     .voted({write_pointer, read_pointer, count, open,
-                            dropping, pending, remaining, owed}),
+                            dropping, closing, owed}),
                     .q(state_copy[k])
                 );
 
@@ -427,7 +448,7 @@
                 .b(state_copy[1]),
                 .c(state_copy[2]),
                 .y({write_pointer, read_pointer, count, open,
-                    dropping, pending, remaining, owed})
+                    dropping, closing, owed})
             );
 
             noc_vote #(
@@ -507,7 +528,7 @@
                 .read_flit(buffer_flits[39*v +: 39])
             );
 
-            // Front of the VC, where a pending close goes ahead of newer flits
+            // Front of the VC, where a waiting close goes ahead of newer flits
             assign front_valid[v]       = front_is_valid;
             assign front_head[v]        = !front_is_synthetic && front_marks[2];
             assign front_tail[v]        = front_is_synthetic || front_marks[1];
@@ -603,6 +624,28 @@
         .error_uncorrectable(read_uncorrectable)
     );
 
+    // Discards owed
+    // Up to four discards can meet in one cycle, and event_discard pays out
+    // one per cycle. The count is single, like the event counters, and
+    // saturates at 15. A tail cut at an output arrives one edge after the cut.
+    reg  [3:0] discards_owed;
+
+    wire [2:0] discards_new = {1'b0, route_discard} + {2'b00, counted_drop[0]}
+                            + {2'b00, counted_drop[1]} + {2'b00, tail_cut};
+    wire [4:0] discards_due = {1'b0, discards_owed} + {2'b00, discards_new};
+    wire       discard_paid = discards_due != 5'd0;
+    wire [4:0] discards_left = discards_due - {4'd0, discard_paid};
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            discards_owed <= 4'd0;
+        end else if (hold) begin
+            discards_owed <= 4'd0;
+        end else begin
+            discards_owed <= (discards_left > 5'd15) ? 4'd15 : discards_left[3:0];
+        end
+    end
+
     // Events
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -613,7 +656,7 @@
         end else begin
             event_corrected     <= !hold && accept && !e1_poison && single_error;
             event_uncorrectable <= !hold && accept && !e1_poison && double_error;
-            event_discard       <= !hold && ((|counted_drop) || route_discard);
+            event_discard       <= !hold && discard_paid;
             event_table         <= !hold && table_error;
         end
     end
--- a/rtl/noc_output_unit.v
+++ b/rtl/noc_output_unit.v
@@ -1,11 +1,13 @@
 // Output side of one router port.
 // The E6 register takes the flit of the input that the registered grant
 // names, with poison added when the second correction found the stored flit
-// uncorrectable. Two triplicated credit counters follow the peer's pulses
-// while the port is up and drop to zero when it goes down. A grant is taken
-// off its counter one edge late, from the grant register, while a separate
-// triplicated flag tells the allocator at the grant edge whether a credit is
-// left for the next cycle.
+// uncorrectable, but only while the port is up and stays up. A grant that
+// meets a falling port is cancelled there, and a cancelled tail is reported
+// to its input as a discard. Two triplicated credit counters follow the peer's
+// pulses while the port is up and drop to zero when it goes down. A grant is
+// taken off its counter one edge late, from the grant register, while a
+// separate triplicated flag tells the allocator at the grant edge whether a
+// credit is left for the next cycle.
 module noc_output_unit #(
     parameter DEPTH = 5
 ) (
@@ -34,7 +36,8 @@
     output wire         tx_head,
     output wire         tx_tail,
     output wire         tx_poison,
-    output reg  [38:0]  tx_flit
+    output reg  [38:0]  tx_flit,
+    output wire [4:0]   cut_source
 );
 
     localparam COUNT_WIDTH = (DEPTH <= 3) ? 2 : (DEPTH <= 7) ? 3 : 4;
@@ -57,6 +60,30 @@
         end
     end
 
+    // A grant made with the credit flag of the last cycle up would leave in a
+    // down cycle or without a credit, so it is dropped here. Its packet is cut,
+    // and only a cut tail needs its own discard, because the allocator drops
+    // and counts the rest of a packet that stays open. The granted tail and
+    // its source are registered without the port's state, and a tail that E6
+    // did not take is reported one edge later, so that the report starts at
+    // flops and not at the peer's ready pin.
+    wire send = grant_valid && up && up_next;
+
+    reg       tail_granted;
+    reg [4:0] tail_source;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            tail_granted <= 1'b0;
+            tail_source  <= 5'd0;
+        end else begin
+            tail_granted <= !hold && grant_valid && grant_tail;
+            tail_source  <= grant_source;
+        end
+    end
+
+    assign cut_source = (tail_granted && !tx_valid) ? tail_source : 5'd0;
+
     // E6 register, control voted at the pins
     noc_tmr_reg #(
         .WIDTH(5)
@@ -64,7 +91,7 @@
         .clk(clk),
         .rst_n(rst_n),
         .enable(1'b1),
-        .d(hold ? 5'd0 : {grant_valid, grant_vc, grant_head, grant_tail, grant_poison || damaged}),
+        .d(hold ? 5'd0 : {send, grant_vc, grant_head, grant_tail, grant_poison || damaged}),
         .q({tx_valid, tx_vc, tx_head, tx_tail, tx_poison})
     );
 
--- a/rtl/noc_allocator.v
+++ b/rtl/noc_allocator.v
@@ -26,7 +26,7 @@
     input  wire [9:0]   available,
 
     output wire [29:0]  pop,
-    output wire [4:0]   route_discard,
+    output wire [9:0]   route_discard,
     output wire [29:0]  consume,
 
     output wire [4:0]   out_valid,
@@ -50,7 +50,7 @@
     wire [9:0]  drain_end;
     wire [9:0]  lost;
     wire [9:0]  blocked;
-    wire [4:0]  discarded;
+    wire [9:0]  discarded;
     wire [9:0]  in_packet;
     wire [9:0]  draining;
     wire [29:0] owned_port;
@@ -347,10 +347,10 @@
         end
     endgenerate
 
-    // Discard events
+    // Discard counts
     // A discard has no target, so it is granted whenever its input picks it.
-    // The event therefore follows the picks, which settle well before the
-    // grants.
+    // The count therefore follows the picks, which settle well before the
+    // grants. Each input passes on how many of its packets were discarded.
     wire [4:0] pick_voted;
 
     noc_vote #(
@@ -367,20 +367,21 @@
             wire low_discard  = head_bad[2*i] && !blocked[2*i];
             wire high_discard = head_bad[2*i+1] && !blocked[2*i+1];
 
-            assign discarded[i] = (pick_voted[i] ? high_discard : low_discard)
-                               || lost[2*i] || lost[2*i+1];
+            wire head_discard = pick_voted[i] ? high_discard : low_discard;
+
+            assign discarded[2*i +: 2] = {1'b0, head_discard} + {1'b0, lost[2*i]} + {1'b0, lost[2*i+1]};
         end
     endgenerate
 
-    reg [4:0] discard_event;
+    reg [9:0] discard_count;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
-            discard_event <= 5'd0;
+            discard_count <= 10'd0;
         else
-            discard_event <= hold ? 5'd0 : discarded;
+            discard_count <= hold ? 10'd0 : discarded;
     end
 
-    assign route_discard = discard_event;
+    assign route_discard = discard_count;
 
 endmodule
--- a/rtl/noc_router.v
+++ b/rtl/noc_router.v
@@ -187,6 +187,10 @@
     wire [4:0]  dead;
     wire [1:0]  far_dead;
     wire [4:0]  dead_pins;
+    wire [14:0] sampled_copy;
+    wire [4:0]  dead_sampled;
+    wire [14:0] delay_copy;
+    wire [4:0]  dead_delayed;
 
     genvar k;
     generate
@@ -201,6 +205,31 @@
                 .voted({far_dead, dead}),
                 .q({far_copy[2*k +: 2], dead_copy[5*k +: 5]})
             );
+
+            // P_ready's dead mask is two registers from the pins, kept apart
+            // from the fault copies, whose only load stays the vote that
+            // feeds the allocation path
+            noc_tmr_copy #(
+                .WIDTH(5)
+            ) u_ready_pin (
+                .clk(clk_noc),
+                .rst_n(rst_n),
+                .enable(1'b1),
+                .d(fault_dead[5*k +: 5]),
+                .voted(dead_sampled),
+                .q(sampled_copy[5*k +: 5])
+            );
+
+            noc_tmr_copy #(
+                .WIDTH(5)
+            ) u_delay (
+                .clk(clk_noc),
+                .rst_n(rst_n),
+                .enable(1'b1),
+                .d(sampled_copy[5*k +: 5]),
+                .voted(dead_delayed),
+                .q(delay_copy[5*k +: 5])
+            );
         end
     endgenerate
 
@@ -213,9 +242,10 @@
         .y({far_dead, dead})
     );
 
-    // A dead mark stops new grants to its output one edge before P_ready falls,
-    // so the last granted flit leaves while the peer still counts the port as
-    // up. A port that is already low after reset stays low on the pins alone.
+    // A dead mark stops new grants to its output two edges after the pins
+    // change and lowers P_ready one edge later, so the last granted flit
+    // leaves while both ends of a mesh link still count it as up. A port that
+    // is already low after reset stays low on the pins alone.
     noc_vote #(
         .WIDTH(5)
     ) u_dead_pin_vote (
@@ -225,6 +255,24 @@
         .y(dead_pins)
     );
 
+    noc_vote #(
+        .WIDTH(5)
+    ) u_sampled_vote (
+        .a(sampled_copy[4:0]),
+        .b(sampled_copy[9:5]),
+        .c(sampled_copy[14:10]),
+        .y(dead_sampled)
+    );
+
+    noc_vote #(
+        .WIDTH(5)
+    ) u_delay_vote (
+        .a(delay_copy[4:0]),
+        .b(delay_copy[9:5]),
+        .c(delay_copy[14:10]),
+        .y(dead_delayed)
+    );
+
     // BIST collar
     wire        hold;
     wire        bist_recent;
@@ -324,7 +372,8 @@
     wire [9:0]   front_damaged;
     wire [109:0] front_route;
     wire [29:0]  pop;
-    wire [4:0]   route_discard;
+    wire [9:0]   route_discard;
+    wire [4:0]   tail_cut;
     wire [194:0] read_flit;
     wire [4:0]   read_uncorrectable;
 
@@ -338,7 +387,7 @@
                 .rst_n(rst_n),
                 .test_mode(test_mode),
                 .hold(hold),
-                .ready_allow(!hold && !dead[p] && !(dead_pins[p] && !ready[p])),
+                .ready_allow(!hold && !dead_delayed[p] && !(dead_pins[p] && !ready[p])),
                 .rx_valid(rx_valid[p]),
                 .rx_vc(rx_vc[p]),
                 .rx_head(rx_head[p]),
@@ -367,7 +416,8 @@
                 .front_damaged(front_damaged[2*p +: 2]),
                 .front_route(front_route[22*p +: 22]),
                 .pop({pop[20 + 2*p +: 2], pop[10 + 2*p +: 2], pop[2*p +: 2]}),
-                .route_discard(route_discard[p]),
+                .route_discard(route_discard[2*p +: 2]),
+                .tail_cut(tail_cut[p]),
                 .read_flit(read_flit[39*p +: 39]),
                 .read_uncorrectable(read_uncorrectable[p]),
                 .event_corrected(event_corrected[p]),
@@ -554,6 +604,8 @@
     );
 
     // Output units
+    wire [24:0] cut_source;
+
     generate
         for (p = 0; p < 5; p = p + 1) begin : g_output
             noc_output_unit #(
@@ -581,9 +633,18 @@
                 .tx_head(tx_head[p]),
                 .tx_tail(tx_tail[p]),
                 .tx_poison(tx_poison[p]),
-                .tx_flit(tx_flit[39*p +: 39])
+                .tx_flit(tx_flit[39*p +: 39]),
+                .cut_source(cut_source[5*p +: 5])
             );
         end
     endgenerate
 
+    // Tails cut at an output, by input
+    generate
+        for (p = 0; p < 5; p = p + 1) begin : g_cut
+            assign tail_cut[p] = cut_source[p] || cut_source[5 + p] || cut_source[10 + p]
+                              || cut_source[15 + p] || cut_source[20 + p];
+        end
+    endgenerate
+
 endmodule
