--- a/rtl/rtr_cfg.sv
+++ b/rtl/rtr_cfg.sv
@@ -32,6 +32,7 @@
   output logic [31:0] ring_size,
   output logic [31:0] dateline,
   output logic        enable,
+  output logic        reserve,
   input  logic [7:0]  rx_flit_event,
   input  logic        inj_flit_event,
   input  logic [7:0]  tx_flit_event,
@@ -110,6 +111,7 @@
     .ring_size       (ring_size),
     .dateline        (dateline),
     .enable          (enable),
+    .reserve         (reserve),
     .rx_flit_event   (rx_flit_event),
     .inj_flit_event  (inj_flit_event),
     .tx_flit_event   (tx_flit_event),
--- a/rtl/rtr_cfg_regs.sv
+++ b/rtl/rtr_cfg_regs.sv
@@ -22,6 +22,7 @@
   output logic [31:0] ring_size,
   output logic [31:0] dateline,
   output logic        enable,            // CONTROL bit 0
+  output logic        reserve,           // INJ_RESERVE bit 0
 
   input  logic [7:0]  rx_flit_event,
   input  logic        inj_flit_event,
@@ -83,7 +84,7 @@
   logic [COUNTERS-1:0] counter_write;    // write enables, one cycle after the request
   logic [ROUTING-1:0]  routing_write;
   logic                control_hit;
-  logic                control_write;
+  logic                control_write;    // CONTROL or INJ_RESERVE, told apart by address bit 2
   logic                reserve_hit;
   logic                mapped;
   logic [31:0]         selected;
@@ -131,7 +132,7 @@
     end else begin
       counter_write <= counter_hit;
       routing_write <= routing_hit;
-      control_write <= control_hit;
+      control_write <= control_hit || reserve_hit;
     end
   end
 
@@ -165,10 +166,18 @@
   always_ff @(posedge clk) begin
     if (reset)
       enable <= 1'b0;
-    else if (control_write && request_strobe[0])
+    else if (control_write && request_strobe[0] && !request_address[2])
       enable <= request_data[0];
   end
 
+  // INJECTION RESERVE
+  always_ff @(posedge clk) begin
+    if (reset)
+      reserve <= 1'b1;
+    else if (control_write && request_strobe[0] && request_address[2])
+      reserve <= request_data[0];
+  end
+
   // COUNTERS
   // An event in the cycle of a write is added to the written value.
   assign counter_event = {inj_error_event, rx_error_event, ej_flit_event,
@@ -204,7 +213,7 @@
       selected |= counter[n] & {32{counter_hit[n]}};
     for (int r = 0; r < ROUTING; r++)
       selected |= routing[r] & {32{routing_hit[r]}};
-    selected |= {31'h0, enable && control_hit};
+    selected |= {31'h0, (enable && control_hit) || (reserve && reserve_hit)};
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/rtr_core.sv
+++ b/rtl/rtr_core.sv
@@ -157,6 +157,7 @@
   logic [31:0] ring_size;
   logic [31:0] dateline;
   logic        enable;
+  logic        reserve;
 
   // RECEIVE BUFFER LANES, BY LINK NUMBER
   logic [LINKS-1:0][1:0]        lane_valid;
@@ -813,6 +814,7 @@
     .clk           (core_clk),
     .reset_sync    (core_reset_sync),
     .scan_en       (scan_en),
+    .reserve       (reserve),
     .request       (injection_request[0]),
     .source_flit   (host_flit),
     .source_head   (host_head),
@@ -836,6 +838,7 @@
     .clk           (core_clk),
     .reset_sync    (core_reset_sync),
     .scan_en       (scan_en),
+    .reserve       (reserve),
     .request       ({queue_x_request[0], injection_request[1]}),
     .source_flit   ({queue_flit[0], host_flit}),
     .source_head   ({queue_head[0], host_head}),
@@ -859,6 +862,7 @@
     .clk           (core_clk),
     .reset_sync    (core_reset_sync),
     .scan_en       (scan_en),
+    .reserve       (reserve),
     .request       ({queue_y_request[0], queue_x_request[1], injection_request[2]}),
     .source_flit   ({queue_flit[1:0], host_flit}),
     .source_head   ({queue_head[1:0], host_head}),
@@ -882,6 +886,7 @@
     .clk           (core_clk),
     .reset_sync    (core_reset_sync),
     .scan_en       (scan_en),
+    .reserve       (reserve),
     .request       ({queue_z_request[0], queue_y_request[1], queue_x_request[2], injection_request[3]}),
     .source_flit   ({queue_flit[2:0], host_flit}),
     .source_head   ({queue_head[2:0], host_head}),
@@ -905,6 +910,7 @@
     .clk           (core_clk),
     .reset_sync    (core_reset_sync),
     .scan_en       (scan_en),
+    .reserve       (1'b0),
     .request       ({queue_w_request[0], queue_z_request[1], queue_y_request[2], queue_x_request[3]}),
     .source_flit   (queue_flit),
     .source_head   (queue_head),
@@ -976,6 +982,7 @@
     .ring_size       (ring_size),
     .dateline        (dateline),
     .enable          (enable),
+    .reserve         (reserve),
     .rx_flit_event   (rx_flit_event),
     .inj_flit_event  (inj_flit_event),
     .tx_flit_event   (tx_flit_event),
--- a/rtl/rtr_turn_buffer.sv
+++ b/rtl/rtr_turn_buffer.sv
@@ -9,6 +9,7 @@
   input  logic                       clk,
   input  logic                       reset_sync,
   input  logic                       scan_en,
+  input  logic                       reserve,           // INJ_RESERVE bit 0
 
   input  logic [SOURCES-1:0]         request,
   input  logic [SOURCES-1:0][127:0]  source_flit,
@@ -69,7 +70,8 @@
   assign free_enough = free != '0;
 
   // Injection has a term of its own, so that a reserve for network traffic can be added here alone.
-  assign free_enough_injection = free_enough;
+  // Under the reserve an injected flit needs two free entries, which leaves the last one to the network.
+  assign free_enough_injection = reserve ? free > COUNT_BITS'(1) : free_enough;
 
   // ARBITER
   // A source holds the buffer from head to tail, and the round robin moves at packet boundaries. The round
@@ -78,6 +80,7 @@
   logic [SOURCES-1:0] owner;
   logic [SOURCES-1:0] source_free;
   logic [SOURCES-1:0] eligible;
+  logic [SOURCES-1:0] contending;
   logic               granted;
   logic               granted_head;
   logic               granted_tail;
@@ -91,6 +94,11 @@
 
   assign eligible = request & source_free & (locked ? owner : '1);
 
+  // The order between sources counts an injected head as soon as one entry is free. When the reserve
+  // keeps it back, the sources behind it in the round robin are held too, and it goes first once two
+  // entries are free. Only the injection grant sees the reserve, so the network requests gain no gate.
+  assign contending = request & {SOURCES{free_enough}} & (locked ? owner : '1);
+
   if (SOURCES == 1) begin : gen_single
     assign grant = eligible;
   end else begin : gen_order
@@ -103,10 +111,10 @@
       for (int source = 0; source < SOURCES; source++) begin
         grant[source] = eligible[source];
         for (int other = 0; other < SOURCES; other++) begin
-          if (other < source && first_wins[pair(other, source)] && eligible[other]) begin
+          if (other < source && first_wins[pair(other, source)] && contending[other]) begin
             grant[source] = 1'b0;
           end
-          if (other > source && !first_wins[pair(source, other)] && eligible[other]) begin
+          if (other > source && !first_wins[pair(source, other)] && contending[other]) begin
             grant[source] = 1'b0;
           end
         end
