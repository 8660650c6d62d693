--- a/rtl/noc_fault_map.v
+++ b/rtl/noc_fault_map.v
@@ -3,6 +3,9 @@
 // whose error count has reached the threshold, and cleared only by DEAD_CLR.
 // The two ends of a mesh link always move together. Each router gets the three
 // copies of its own five bits and of the two onward links it routes around.
+// Each link error count carries an even parity bit, and a count whose parity is
+// wrong reaches no threshold and restarts from zero, so that one upset never
+// marks a link dead.
 module noc_fault_map (
     input  wire        clk,
     input  wire        rst_n,
@@ -28,6 +31,7 @@
     localparam [19:0] ONWARD_H = {5'd3, 5'd3, 5'd13, 5'd13};
 
     wire [63:0] error_count;
+    wire [7:0]  count_damaged;
     reg  [19:0] set_mask;
     reg  [19:0] clear_mask;
     reg  [3:0]  link_named;
@@ -51,8 +55,9 @@
         for (k = 0; k < 4; k = k + 1) begin
             link_named[k] = dead_set[LINK_LOWER[5*k +: 5]] | dead_set[LINK_UPPER[5*k +: 5]] |
                             dead_clear[LINK_LOWER[5*k +: 5]] | dead_clear[LINK_UPPER[5*k +: 5]];
-            link_reached[k] = ((error_count[16*k +: 8] >= threshold) ||
-                               (error_count[16*k+8 +: 8] >= threshold)) && !link_named[k];
+            link_reached[k] = (((error_count[16*k +: 8] >= threshold) && !count_damaged[2*k]) ||
+                               ((error_count[16*k+8 +: 8] >= threshold) && !count_damaged[2*k+1])) &&
+                              !link_named[k];
             link_set = dead_set[LINK_LOWER[5*k +: 5]] | dead_set[LINK_UPPER[5*k +: 5]] | link_reached[k];
             link_clear = dead_clear[LINK_LOWER[5*k +: 5]] | dead_clear[LINK_UPPER[5*k +: 5]];
             set_mask[LINK_LOWER[5*k +: 5]]   = link_set;
@@ -119,18 +124,36 @@
     genvar l;
     generate
         for (l = 0; l < 8; l = l + 1) begin : g_direction
-            reg [7:0] count;
+            reg  [7:0] count;
+            reg        count_parity;
+            reg        ones_even;
+            wire       damaged = ^{count_parity, count};
+            integer    n;
+
+            // An increment flips the trailing ones and the zero above them,
+            // so the parity changes when the number of trailing ones is even.
+            always @(*) begin
+                ones_even = 1'b1;
+                for (n = 7; n >= 0; n = n - 1)
+                    if (!count[n])
+                        ones_even = (n % 2 == 0);
+            end
 
             always @(posedge clk or negedge rst_n) begin
-                if (!rst_n)
-                    count <= 8'd0;
-                else if (link_named[l / 2])
-                    count <= 8'd0;
-                else if (link_error[l] && count != 8'hff)
-                    count <= count + 8'd1;
+                if (!rst_n) begin
+                    count        <= 8'd0;
+                    count_parity <= 1'b0;
+                end else if (link_named[l / 2] || damaged) begin
+                    count        <= 8'd0;
+                    count_parity <= 1'b0;
+                end else if (link_error[l] && count != 8'hff) begin
+                    count        <= count + 8'd1;
+                    count_parity <= count_parity ^ ones_even;
+                end
             end
 
             assign error_count[8*l +: 8] = count;
+            assign count_damaged[l] = damaged;
         end
     endgenerate
 
--- a/rtl/noc_heartbeat.v
+++ b/rtl/noc_heartbeat.v
@@ -1,4 +1,7 @@
-// Heartbeat timeout monitor of one core or link controller
+// Heartbeat timeout monitor of one core or link controller. The count carries
+// an even parity bit. A count whose parity is wrong has been hit by an upset:
+// it reaches no limit and restarts from zero at the next edge, so an upset
+// can delay a timeout by at most HB_LIMIT + 1 cycles but never cause one.
 module noc_heartbeat (
     input  wire        clk,
     input  wire        rst_n,
@@ -11,30 +14,54 @@
 
     reg        heartbeat_q;
     reg        heartbeat_last;
+    reg        heartbeat_earlier;
     reg [23:0] count;
+    reg        count_parity;
 
-    wire toggled = heartbeat_q ^ heartbeat_last;
-    wire reached = (count >= limit);
+    wire [23:0] count_next = count + 24'd1;
+    reg         ones_even;
+    integer     k;
+    wire        damaged = ^{count_parity, count};
+    wire        toggled = (heartbeat_q ^ heartbeat_last) | (heartbeat_last ^ heartbeat_earlier);
+    wire        restart = !enable || clear || toggled || damaged;
+    wire        reached = (count >= limit) && !damaged;
+
+    // An increment flips the trailing ones and the zero above them, so the
+    // parity changes when the number of trailing ones is even.
+    always @(*) begin
+        ones_even = 1'b1;
+        for (k = 23; k >= 0; k = k - 1)
+            if (!count[k])
+                ones_even = (k % 2 == 0);
+    end
 
     // Pin register and toggle detect
+    // A toggle is seen in two cycles, first between the first two registers
+    // and then between the last two, so that one upset cannot hide it.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            heartbeat_q    <= 1'b0;
-            heartbeat_last <= 1'b0;
+            heartbeat_q       <= 1'b0;
+            heartbeat_last    <= 1'b0;
+            heartbeat_earlier <= 1'b0;
         end else begin
-            heartbeat_q    <= heartbeat;
-            heartbeat_last <= heartbeat_q;
+            heartbeat_q       <= heartbeat;
+            heartbeat_last    <= heartbeat_q;
+            heartbeat_earlier <= heartbeat_last;
         end
     end
 
     // Cycles since the last toggle, held at the limit
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
-            count <= 24'd0;
-        else if (!enable || clear || toggled)
-            count <= 24'd0;
-        else if (!reached)
-            count <= count + 24'd1;
+        if (!rst_n) begin
+            count        <= 24'd0;
+            count_parity <= 1'b0;
+        end else if (restart) begin
+            count        <= 24'd0;
+            count_parity <= 1'b0;
+        end else if (!reached) begin
+            count        <= count_next;
+            count_parity <= count_parity ^ ones_even;
+        end
     end
 
     assign expired = enable && reached;
