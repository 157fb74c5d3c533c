diff --git a/rtl/rtr_host_buffer.sv b/rtl/rtr_host_buffer.sv
index ed513b0..04514d5 100644
--- a/rtl/rtr_host_buffer.sv
+++ b/rtl/rtr_host_buffer.sv
@@ -61,6 +61,7 @@ module rtr_host_buffer
   logic       framed;
   logic       head_now;
   logic [4:0] length_field;
+  logic       length_bad;
   logic [4:0] length;
   logic       tail_due;
 
@@ -69,7 +70,8 @@ module rtr_host_buffer
   assign framed       = taken && !headless;
   assign head_now     = !in_packet;
   assign length_field = in_flit[LENGTH_MSB:LENGTH_LSB];
-  assign length       = (length_field == 5'd0 || length_field > 5'(MAX_LENGTH)) ? 5'd1 : length_field;
+  assign length_bad   = length_field == 5'd0 || length_field > 5'(MAX_LENGTH);
+  assign length       = length_bad ? 5'd1 : length_field;
   assign tail_due     = head_now ? length == 5'd1 : left == 5'd1;
 
   always_ff @(posedge clk) begin
@@ -90,7 +92,7 @@ module rtr_host_buffer
   // EVENTS
   always_ff @(posedge clk) begin
     event_flit  <= taken;
-    event_error <= taken && in_type != {head_now, tail_due};
+    event_error <= taken && (in_type != {head_now, tail_due} || (head_now && in_type[SIDE_HEAD] && length_bad));
   end
 
   // QUEUE
diff --git a/rtl/rtr_rx_buffer.sv b/rtl/rtr_rx_buffer.sv
index 7750417..53b3a6a 100644
--- a/rtl/rtr_rx_buffer.sv
+++ b/rtl/rtr_rx_buffer.sv
@@ -73,6 +73,7 @@ module rtr_rx_buffer
 
   logic       link_open;
   logic       taken;
+  logic       head_bit;
   logic       headless;
   logic       framed;
   logic       fill;
@@ -85,6 +86,9 @@ module rtr_rx_buffer
   logic       framing_error;
   logic       overrun;
   logic [1:0][7:0] held;
+  logic [1:0]      moved;
+  logic [1:0]      in_debt;
+  logic [1:0]      debt_now;
 
   assign link_open = in_up && !filling;
   assign taken     = in_valid && link_open && !reset;
@@ -99,10 +103,15 @@ module rtr_rx_buffer
 
   // A body flit where a head is due is the rest of a packet that lost its head. It is dropped,
   // counted as an error and its credit returned, so that no data word is taken for a route.
-  assign headless = taken && head_now && !in_side[SIDE_HEAD];
+  // While a VC of the link owes credits for moved flits, the sender may hold more credits than
+  // that VC has room, so every head is refused: it is taken as a headless flit, and so is the rest
+  // of its packet. Both VCs are blocked, since selecting by the VC bit would lengthen the path from
+  // the head bit into the buffer's count.
+  assign head_bit = in_side[SIDE_HEAD] && !(head_now && |debt_now);
+  assign headless = taken && head_now && !head_bit;
   assign framed   = taken && !headless;
 
-  assign framing_error = in_side[SIDE_HEAD] != head_now
+  assign framing_error = head_bit != head_now
                          || in_side[SIDE_TAIL] != tail_due
                          || (!head_now && in_side[SIDE_VC] != packet_vc)
                          || (head_now && length_bad);
@@ -210,23 +219,42 @@ module rtr_rx_buffer
   // While the link is closed the sender's counters are zero, so each VC owes its free entries.
   // Once open, a credit leaves for each flit that leaves or is dropped headless, one a VC a cycle.
   // While ENABLE is low the credits are kept owed.
+  // A body flit whose sideband names the other VC is moved: it stays with its packet, but the
+  // sender paid on the VC that it named. That VC gets the credit back at once, like a headless
+  // flit's, and the packet's VC takes one from its count in the next cycle, which can go below
+  // zero. A VC takes debt only from the moved flits of the one packet that it accepted last, since
+  // heads are refused while it is in debt, so the count stays within -16 to 64 and its top two
+  // bits mark the debt.
+  // No credit leaves a VC in debt. A headless flit takes no entry, so its credit is returned
+  // even where its VC is full, which a sender in debt can meet.
   logic [1:0][6:0] owed;
+  logic [1:0]      credit_base;
+  logic [1:0]      credit_taken;
   logic [1:0]      credit_next;
   logic [1:0]      dropped;
+  logic [1:0]      moved_next;
+
+  assign moved_next[0] = taken && in_packet && !packet_vc && in_side[SIDE_VC];
+  assign moved_next[1] = taken && in_packet && packet_vc && !in_side[SIDE_VC];
 
   always_ff @(posedge clk) begin
-    dropped[0] <= headless && !overrun && !flit_vc;
-    dropped[1] <= headless && !overrun && flit_vc;
+    dropped[0] <= (headless && !flit_vc) || moved_next[1];
+    dropped[1] <= (headless && flit_vc) || moved_next[0];
+    moved      <= moved_next;
   end
 
   for (genvar vc = 0; vc < 2; vc++) begin : gen_credit
     logic [7:0] held_next;
     logic [6:0] free_next;
 
-    assign held_next       = held[vc] + 8'(store[vc]) - 8'(freed[vc]);
-    assign free_next       = 7'(VC_FREE - held_next);
-    assign credit_next[vc] = link_open && enabled && !reset && !reset_sync
-                             && (owed[vc] != 7'd0 || freed[vc] || dropped[vc]);
+    assign held_next        = held[vc] + 8'(store[vc]) - 8'(freed[vc]);
+    assign free_next        = 7'(VC_FREE - held_next);
+    assign in_debt[vc]      = owed[vc][6:5] == 2'b11;
+    assign debt_now[vc]     = in_debt[vc] || moved[vc];
+    assign credit_base[vc]  = link_open && enabled && !reset && !reset_sync
+                              && (owed[vc] != 7'd0 || freed[vc] || dropped[vc]);
+    assign credit_taken[vc] = (credit_base[vc] && !in_debt[vc]) || moved[vc];
+    assign credit_next[vc]  = credit_base[vc] && !in_debt[vc] && !moved[vc];
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -234,7 +262,7 @@ module rtr_rx_buffer
       end else if (!link_open) begin
         owed[vc] <= free_next;
       end else begin
-        owed[vc] <= owed[vc] + 7'(freed[vc]) + 7'(dropped[vc]) - 7'(credit_next[vc]);
+        owed[vc] <= owed[vc] + 7'(freed[vc]) + 7'(dropped[vc]) - 7'(credit_taken[vc]);
       end
     end
   end
