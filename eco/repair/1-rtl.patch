--- a/rtl/rtr_cfg.sv
+++ b/rtl/rtr_cfg.sv
@@ -6,6 +6,7 @@
   input  logic        cfg_clk,
   input  logic        core_reset_sync,
   input  logic        cfg_reset_sync,
+  input  logic        cfg_reset_n,       // pin, for the response valids
   input  logic        scan_en,
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -58,6 +59,7 @@
   rtr_cfg_axi u_axi (
     .clk             (cfg_clk),
     .reset_sync      (cfg_reset_sync),
+    .reset_n         (cfg_reset_n),
     .axi_awvalid     (axi_awvalid),
     .axi_awready     (axi_awready),
     .axi_awaddr      (axi_awaddr[11:2]),
--- a/rtl/rtr_cfg_axi.sv
+++ b/rtl/rtr_cfg_axi.sv
@@ -4,6 +4,7 @@
 (
   input  logic        clk,
   input  logic        reset_sync,
+  input  logic        reset_n,           // pin, asynchronous
 
   input  logic        axi_awvalid,
   output logic        axi_awready,
@@ -187,6 +188,15 @@
       end else if (axi_rready) begin
         axi_rvalid <= 1'b0;
       end
+
+      // The valids also fall at the first edge that samples the pin low,
+      // because the master shares the pin and leaves reset before this
+      // unit. The synchronizer holds them low when the pin rises, so the
+      // pin is sampled here only while it falls.
+      if (!reset_n || reset_sync) begin
+        axi_bvalid <= 1'b0;
+        axi_rvalid <= 1'b0;
+      end
     end
   end
 
--- a/rtl/rtr_core.sv
+++ b/rtl/rtr_core.sv
@@ -954,6 +954,7 @@
     .cfg_clk         (cfg_clk),
     .core_reset_sync (core_reset_sync),
     .cfg_reset_sync  (cfg_reset_sync),
+    .cfg_reset_n     (cfg_rst_n),
     .scan_en         (scan_en),
     .axi_awvalid     (axi_awvalid),
     .axi_awready     (axi_awready),
--- a/rtl/rtr_rx_buffer.sv
+++ b/rtl/rtr_rx_buffer.sv
@@ -70,12 +70,14 @@
   logic       filling;
   logic [4:0] left;                     // flits still due in the current packet
   logic       packet_vc;
+  logic       refusing;                 // inside a refused packet
 
   logic       link_open;
   logic       taken;
   logic       head_bit;
   logic       headless;
   logic       framed;
+  logic       refused;
   logic       fill;
   logic       head_now;
   logic       flit_vc;
@@ -106,10 +108,12 @@
   // While a VC of the link owes credits for moved flits, the sender may hold more credits than
   // that VC has room, so every head is refused: it is taken as a headless flit, and so is the rest
   // of its packet. Both VCs are blocked, since selecting by the VC bit would lengthen the path from
-  // the head bit into the buffer's count.
-  assign head_bit = in_side[SIDE_HEAD] && !(head_now && |debt_now);
+  // the head bit into the buffer's count. A refused packet is counted off by its head's length, and
+  // a head bit inside it is dropped too, so that no head is taken inside it once the debt is paid.
+  assign head_bit = in_side[SIDE_HEAD] && !(head_now && |debt_now) && !refusing;
   assign headless = taken && head_now && !head_bit;
   assign framed   = taken && !headless;
+  assign refused  = headless && in_side[SIDE_HEAD] && !refusing;
 
   assign framing_error = head_bit != head_now
                          || in_side[SIDE_TAIL] != tail_due
@@ -138,6 +142,21 @@
         left      <= left - 5'd1;
         in_packet <= left != 5'd1;
       end
+    end else if (refused) begin
+      left      <= length - 5'd1;
+    end else if (taken && refusing) begin
+      left      <= left - 5'd1;
+    end
+  end
+
+  // The count of a refused packet uses the framing's flit count, which is free outside a packet.
+  always_ff @(posedge clk) begin
+    if (reset || !in_up) begin
+      refusing <= 1'b0;
+    end else if (refused) begin
+      refusing <= length != 5'd1;
+    end else if (taken && refusing) begin
+      refusing <= left != 5'd1;
     end
   end
 
--- a/rtl/rtr_slice.sv
+++ b/rtl/rtr_slice.sv
@@ -243,11 +243,17 @@
   end
 
   // CONTENDED LANES
-  // A VC that holds an output for which a head of another input waits takes its buffer's pop
-  // first, so that output never idles inside the packet. Only registered terms feed the choice,
-  // which keeps it off the path from the ready terms to the pop.
+  // A VC that holds a link output for which a head of another input waits takes its buffer's pop
+  // first, so that link never idles inside the packet. Next comes a head whose input is next in
+  // the round robin of a free output among the inputs with a waiting head, so that a lane that is
+  // not picked never loses its turn at a packet boundary. Then a VC that holds the turn queue with
+  // a head of another input waiting. Only registered terms feed the choice, which keeps it off
+  // the path from the ready terms to the pop.
   logic [OUTPUTS-1:0][PORTS-1:0] waiting;
+  logic [OUTPUTS-1:0][PORTS-1:0] due;
   logic [3:0]                    contended;
+  logic [3:0]                    streaming;
+  logic [3:0]                    claiming;
   logic [1:0]                    favour_now;
 
   always_comb begin
@@ -260,19 +266,47 @@
       end
     end
 
+    // An input is due at an output when no other input with a waiting head comes before it in
+    // the round-robin order.
+    for (int out = 0; out < OUTPUTS; out++) begin
+      for (int port = 0; port < PORTS; port++) begin
+        due[out][port] = 1'b1;
+        for (int other = 0; other < PORTS; other++) begin
+          if (other != port && waiting[out][other]
+              && ((priority_mask[out][other] && !priority_mask[out][port])
+                  || (priority_mask[out][other] == priority_mask[out][port] && other < port))) begin
+            due[out][port] = 1'b0;
+          end
+        end
+      end
+    end
+
     for (int lane = 0; lane < 4; lane++) begin
       contended[lane] = 1'b0;
+      streaming[lane] = 1'b0;
+      claiming[lane]  = 1'b0;
       for (int out = 0; out < OUTPUTS; out++) begin
         for (int port = 0; port < PORTS; port++) begin
           if (port != lane / 2 && holds[out][lane] && waiting[out][port]) begin
             contended[lane] = 1'b1;
+            if (out != OUT_Q) begin
+              streaming[lane] = 1'b1;
+            end
           end
         end
+        if (CONNECT[out][lane] && lane_valid[lane] && lane_head[lane] && head_output[lane][out]
+            && !busy[out] && due[out][lane / 2]) begin
+          claiming[lane] = 1'b1;
+        end
       end
     end
 
     for (int buffer = 0; buffer < 2; buffer++) begin
-      if (contended[2*buffer] != contended[2*buffer + 1]) begin
+      if (streaming[2*buffer] != streaming[2*buffer + 1]) begin
+        favour_now[buffer] = streaming[2*buffer + 1];
+      end else if (claiming[2*buffer] != claiming[2*buffer + 1]) begin
+        favour_now[buffer] = claiming[2*buffer + 1];
+      end else if (contended[2*buffer] != contended[2*buffer + 1]) begin
         favour_now[buffer] = contended[2*buffer + 1];
       end else begin
         favour_now[buffer] = favour_vc1[buffer];
@@ -290,7 +324,10 @@
   assign pick[LANE_TURN] = ready[LANE_TURN];
 
   // OUTPUT ARBITRATION
-  // A held output has one requester, its owner, so the round robin acts only on new heads.
+  // A held output has one requester, its owner, so the round robin acts only on new heads. A free
+  // turn queue takes a head only from the input that is due at it, and stays free while that
+  // input's head waits for its buffer's pop, so that a link that the other VC of that buffer
+  // holds never leaves the head behind at every packet boundary of the queue.
   logic [OUTPUTS-1:0][LANES-1:0] request;
   logic [OUTPUTS-1:0][PORTS-1:0] port_request;
   logic [OUTPUTS-1:0][PORTS-1:0] port_grant;
@@ -310,6 +347,9 @@
       port_request[out] = {request[out][LANE_TURN],
                            request[out][3] || request[out][2],
                            request[out][1] || request[out][0]};
+      if (out == OUT_Q && !busy[out]) begin
+        port_request[out] = port_request[out] & due[out];
+      end
       port_grant[out] = round_robin(port_request[out], priority_mask[out]);
       for (int lane = 0; lane < LANES; lane++) begin
         grant[out][lane] = request[out][lane] && port_grant[out][lane / 2];
--- a/rtl/rtr_turn_buffer.sv
+++ b/rtl/rtr_turn_buffer.sv
@@ -168,20 +168,25 @@
   end
 
   // WRITE DATA
+  // The select is kept as a net, so that a later change of the grant has a cut point ahead of the
+  // data multiplexers and an ECO copies no multiplexer.
+  (* keep *) logic [SOURCES-1:0] select;
   logic [127:0] write_flit;
   logic         write_head;
   logic         write_tail;
   logic [4:0]   write_length;
   route_t       write_route;
 
+  assign select = grant;
+
   always_comb begin
     write_flit   = '0;
     write_length = '0;
     write_route  = '0;
     for (int source = 0; source < SOURCES; source++) begin
-      write_flit   = write_flit | ({128{grant[source]}} & source_flit[source]);
-      write_length = write_length | ({5{grant[source]}} & source_length[source]);
-      write_route  = write_route | ({$bits(route_t){grant[source]}} & source_route[source]);
+      write_flit   = write_flit | ({128{select[source]}} & source_flit[source]);
+      write_length = write_length | ({5{select[source]}} & source_length[source]);
+      write_route  = write_route | ({$bits(route_t){select[source]}} & source_route[source]);
     end
   end
 
