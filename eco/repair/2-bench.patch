--- a/tb/rtr_ref_cfg.sv
+++ b/tb/rtr_ref_cfg.sv
@@ -195,9 +195,10 @@
       for (int link = 0; link < LINKS; link++) begin
         rx = core.rx[link];
         taken = rx.in_valid && rx.in_up && !rx.filling && !rx.reset;
-        fill = rx.in_packet && (!rx.in_up || rx.filling) && !rx.reset;
+        fill = rx.in_packet && !rx.refusing && (!rx.in_up || rx.filling) && !rx.reset;
         head_now = !rx.in_packet;
-        // A head is refused, and so counted as a headless flit, while either VC is in debt.
+        // A head is refused, and so counted as a headless flit, while either VC is in debt. Every
+        // later flit of its packet counts one error.
         head_bit = rx.in_side[1] && !(head_now && (rx.owed[0] < 0 || rx.moved[0] || rx.owed[1] < 0 || rx.moved[1]));
         flit_vc = head_now ? rx.in_side[2] : rx.packet_vc;
         length_field = rx.in_flit[36:32];
@@ -208,7 +209,8 @@
                         (head_now && (length_field == 0 || length_field > MAX_LENGTH));
         overrun = rx.queue.held[flit_vc] == VC_CREDITS;
         observed[CNT_RX_FLITS + link] = taken;
-        observed[CNT_RX_ERRORS + link] = (taken && (framing_error || overrun)) || (fill && !rx.filling);
+        observed[CNT_RX_ERRORS + link] = (taken && (framing_error || overrun || rx.refusing)) ||
+                                         (fill && !rx.filling);
         observed[CNT_TX_FLITS + link] = core.tx_valid(link);
       end
 
@@ -377,14 +379,19 @@
           held[CHANNEL_AR] = 0;
         end
 
-        // responses
-        if (done && request_write) begin
+        // Responses. The valids fall from the first edge that samples the pin low, since the
+        // master shares the pin, and stay low while the synchronizer holds the reset.
+        if (!cfg_rst_n || cfg_sync) begin
+          bvalid = 0;
+        end else if (done && request_write) begin
           bvalid = 1;
           bresp = response;
         end else if (bready) begin
           bvalid = 0;
         end
-        if (done && !request_write) begin
+        if (!cfg_rst_n || cfg_sync) begin
+          rvalid = 0;
+        end else if (done && !request_write) begin
           rvalid = 1;
           rresp = response;
         end else if (rready) begin
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -604,6 +604,7 @@
     bit filling;
     bit [4:0] left;
     bit packet_vc;
+    bit refusing;                       // inside a refused packet, framed by its head
     int owed[2];                        // below zero while the VC is in debt
     bit dropped[2];
     bit moved[2];                       // a body flit of this VC named the other one
@@ -625,6 +626,7 @@
       credit = 0;
       in_packet = 0;
       filling = 0;
+      refusing = 0;
     endfunction
 
     function void step(bit reset_sync, bit rx_valid, flit_t rx_flit, bit [2:0] rx_side, bit rx_up,
@@ -649,7 +651,7 @@
 
       link_open = in_up && !filling;
       taken = in_valid && link_open && !reset;
-      fill = in_packet && (!in_up || filling) && !reset;
+      fill = in_packet && !refusing && (!in_up || filling) && !reset;
       head_now = !in_packet;
       flit_vc = head_now ? in_side[2] : packet_vc;
       length = framed_length(in_flit);
@@ -660,7 +662,7 @@
       framed = taken && !headless && !refused;
       overrun = queue.held[flit_vc] == VC_CREDITS;
       for (int vc = 0; vc < 2; vc++) begin
-        store[vc] = (framed && !overrun && flit_vc == vc) || (fill && packet_vc == vc && queue.held[vc] != VC_CREDITS);
+        store[vc] = (framed && !refusing && !overrun && flit_vc == vc) || (fill && packet_vc == vc && queue.held[vc] != VC_CREDITS);
         freed[vc] = queue.popped[vc];
         held_before[vc] = queue.held[vc];
       end
@@ -684,9 +686,10 @@
       end
       credit = {credit_next[1], credit_next[0]};
 
+      // Every flit of a refused packet is dropped and returns its credit on the VC that it names.
       for (int vc = 0; vc < 2; vc++) begin
-        dropped[vc] = (headless || refused) && flit_vc == vc;
-        moved[vc] = taken && !head_now && packet_vc == vc && in_side[2] != vc;
+        dropped[vc] = (headless || refused || (taken && refusing)) && in_side[2] == vc;
+        moved[vc] = taken && !head_now && !refusing && packet_vc == vc && in_side[2] != vc;
       end
 
       // queue and the route of each loaded head
@@ -699,12 +702,17 @@
           queue.lane[vc].minus[dim] = minus;
         end
 
-      // framing
+      // Framing. A refused packet ends at its framed tail, or without fillers when the link goes
+      // down.
       if (reset) begin
         in_packet = 0;
         filling = 0;
         left = 0;
         packet_vc = 0;
+        refusing = 0;
+      end else if (refusing && !in_up) begin
+        in_packet = 0;
+        refusing = 0;
       end else if (fill) begin
         left = left - 5'd1;
         in_packet = left != 0;
@@ -717,7 +725,12 @@
         end else begin
           left = left - 5'd1;
           in_packet = left != 0;
+          refusing = refusing && left != 0;
         end
+      end else if (refused) begin
+        left = length - 5'd1;
+        in_packet = length != 1;
+        refusing = length != 1;
       end
 
       in_valid = rx_valid;
@@ -1009,6 +1022,15 @@
       endcase
     endfunction
 
+    // Ports after the last head's port come first, each group from the lowest port up.
+    function bit round_robin_before(int out, int first, int second);
+      bit first_after;
+      bit second_after;
+      first_after = first > last_port[out];
+      second_after = second > last_port[out];
+      return (first_after && !second_after) || (first_after == second_after && first < second);
+    endfunction
+
     function int turn_target(lane_t lane);
       for (int step = 0; step < targets - 1; step++)
         if (lane.move[dim + 1 + step])
@@ -1020,7 +1042,10 @@
       bit ready[5];
       bit holds[3][5];
       bit waiting[3][3];
+      bit due[3][3];
       bit contended[4];
+      bit streaming[4];
+      bit claiming[4];
       bit favour_now[2];
       bit pick[5];
       bit request[3][5];
@@ -1042,23 +1067,53 @@
                       (holds[OUT_P][lane] || holds[OUT_M][lane] || (holds[OUT_Q][lane] && queue_ready)));
       end
 
-      // The VC that holds an output for which a head of another input waits
-      // takes its buffer's pop, else the VCs alternate.
+      // When both VCs of a buffer can move, its pop goes first to the VC that holds a link output
+      // for which a head of another input waits, then to a head that is due at a free output, then
+      // to the VC that holds the turn queue with a head of another input waiting. Otherwise the
+      // VCs alternate.
       for (int o = 0; o < 3; o++) begin
         waiting[o] = '{0, 0, 0};
         for (int lane = 0; lane < 5; lane++)
           if (connects(o, lane) && lanes[lane].valid && lanes[lane].head && head_output(lanes[lane], lane) == o)
             waiting[o][lane / 2] = 1;
       end
+
+      // An input is due at an output when no other input with a waiting head comes before it in
+      // the round robin, which starts after the last port granted a head.
+      for (int o = 0; o < 3; o++)
+        for (int p = 0; p < 3; p++) begin
+          due[o][p] = 1;
+          for (int other = 0; other < 3; other++)
+            if (other != p && waiting[o][other] && round_robin_before(o, other, p))
+              due[o][p] = 0;
+        end
+
       for (int lane = 0; lane < 4; lane++) begin
         contended[lane] = 0;
-        for (int o = 0; o < 3; o++)
+        streaming[lane] = 0;
+        claiming[lane] = 0;
+        for (int o = 0; o < 3; o++) begin
           for (int p = 0; p < 3; p++)
-            if (p != lane / 2 && holds[o][lane] && waiting[o][p])
+            if (p != lane / 2 && holds[o][lane] && waiting[o][p]) begin
               contended[lane] = 1;
+              if (o != OUT_Q)
+                streaming[lane] = 1;
+            end
+          if (connects(o, lane) && lanes[lane].valid && lanes[lane].head && head_output(lanes[lane], lane) == o &&
+              !busy[o] && due[o][lane / 2])
+            claiming[lane] = 1;
+        end
+      end
+      for (int buffer = 0; buffer < 2; buffer++) begin
+        if (streaming[2*buffer] != streaming[2*buffer + 1])
+          favour_now[buffer] = streaming[2*buffer + 1];
+        else if (claiming[2*buffer] != claiming[2*buffer + 1])
+          favour_now[buffer] = claiming[2*buffer + 1];
+        else if (contended[2*buffer] != contended[2*buffer + 1])
+          favour_now[buffer] = contended[2*buffer + 1];
+        else
+          favour_now[buffer] = favour_vc1[buffer];
       end
-      for (int buffer = 0; buffer < 2; buffer++)
-        favour_now[buffer] = (contended[2*buffer] != contended[2*buffer + 1]) ? contended[2*buffer + 1] : favour_vc1[buffer];
       pick[0] = ready[0] && (!ready[1] || !favour_now[0]);
       pick[1] = ready[1] && (!ready[0] || favour_now[0]);
       pick[2] = ready[2] && (!ready[3] || !favour_now[1]);
@@ -1072,6 +1127,13 @@
           request[o][lane] = connects(o, lane) && pick[lane] &&
                              (lanes[lane].head ? head_output(lanes[lane], lane) == o : holds[o][lane]);
         port_request[o] = '{request[o][0] || request[o][1], request[o][2] || request[o][3], request[o][TURN_LANE]};
+
+        // A free turn queue waits for the input that is due at it, even while that input's buffer
+        // pops its other VC, so that a link held by the other VC cannot keep the head out for good.
+        if (o == OUT_Q && !busy[OUT_Q])
+          for (int p = 0; p < 3; p++)
+            port_request[o][p] = port_request[o][p] && due[o][p];
+
         granted_port[o] = -1;
         for (int i = 1; i <= 3 && granted_port[o] < 0; i++) begin
           port = last_port[o] + i;
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -270,10 +270,13 @@
     output_names[18] = "scan_out";
   end
 
+  // Only the first difference of each output is counted, so that the checks of a directed case
+  // still print once the model and the design have parted.
   function automatic void model_difference(int port, string text);
-    if (first_difference[port] == 0)
+    if (first_difference[port] == 0) begin
       first_difference[port] = cycle - 1;
-    fail($sformatf("model: %s", text));
+      fail($sformatf("model: %s", text));
+    end
   endfunction
 
   function automatic void compare_model();
@@ -311,9 +314,10 @@
   int axi_compared = 0;
 
   function automatic void axi_difference(int index, logic [31:0] seen, bit [31:0] expected);
-    if (axi_first_difference[index] == 0)
+    if (axi_first_difference[index] == 0) begin
       axi_first_difference[index] = cycle - 1;
-    fail($sformatf("model: %s %0h, model %0h", axi_names[index], seen, expected));
+      fail($sformatf("model: %s %0h, model %0h", axi_names[index], seen, expected));
+    end
   endfunction
 
   function automatic void compare_axi();
@@ -385,8 +389,10 @@
   // Edges follow the reset table of the interface. k is the first edge that
   // samples the pin low and m the first that samples it high again. Ready
   // outputs are low from k + 3 to m + 3. Logic is cleared at k + 3, so other
-  // outputs are low from k + 4 to m + 3. ENABLE is cleared with the logic,
-  // and inj_ready follows it from the second edge after it changes.
+  // outputs are low from k + 4 to m + 3. The AXI response valids are low
+  // from k + 1, since they fall at the edge that first samples the pin low.
+  // ENABLE is cleared with the logic, and inj_ready follows it from the
+  // second edge after it changes.
   always @(posedge core_clk) begin
     if (judge && inj_ready === 1'b1 && !(enabled && cycle >= enable_edge + 3) &&
         !(!enabled && cycle <= disable_edge + 2))
@@ -412,9 +418,10 @@
       if (cfg_cycle >= cfg_k + 3 && (cfg_m == 0 || cfg_cycle <= cfg_m + 3) &&
           {axi_awready, axi_wready, axi_arready} !== 3'b000)
         fail($sformatf("AXI ready high at cfg edge k+%0d of a cfg reset", cfg_cycle - cfg_k));
-      if (cfg_cycle >= cfg_k + 4 && (cfg_m == 0 || cfg_cycle <= cfg_m + 3) &&
+      if (cfg_cycle >= cfg_k + 1 && (cfg_m == 0 || cfg_cycle <= cfg_m + 3) &&
           {axi_bvalid, axi_rvalid} !== 2'b00)
-        fail("AXI response valid in cfg reset");
+        fail($sformatf("AXI response valid after cfg edge k+%0d of a cfg reset (bvalid %b, rvalid %b)",
+                       cfg_cycle - 1 - cfg_k, axi_bvalid, axi_rvalid));
       if (cfg_m != 0 && cfg_cycle == cfg_m + 4 && {axi_awready, axi_wready, axi_arready} !== 3'b111)
         fail($sformatf("AXI readies %b at cfg edge m+4 after a cfg reset, expected 111",
                        {axi_awready, axi_wready, axi_arready}));
@@ -1025,9 +1032,39 @@
         axi_write_expect(ADDR_COORD, CONFIG_C.coord, 4'hF, RESP_OKAY);
       end
     join
+    wait_idle();
+    stale_response(1);
+    stale_response(0);
     finish_run();
   endtask
 
+  // RESPONSE ACROSS A SHORT CFG RESET
+  // A response waits with its ready low when the pin is sampled low at edges k and k + 1 only. The
+  // master shares the pin, so it drops the transaction and drives bready and rready high from m.
+  // It must see no response until it issues a transaction again.
+  task automatic stale_response(bit write);
+    string kind;
+    int taken;
+    kind = write ? "write" : "read";
+    u_axi.leave_unanswered(write, ADDR_COORD, cfg.coord);
+    assert_cfg_reset();
+    u_axi.abandon();
+    wait_cfg_edge(cfg_k + 1);
+    release_cfg_reset();
+    if (cfg_m != cfg_k + 2)
+      fail($sformatf("bench: short cfg reset from edge %0d to %0d", cfg_k, cfg_m));
+    u_axi.ready_idle = 1;
+    taken = write ? u_axi.stray_writes : u_axi.stray_reads;
+    wait_cfg_edge(cfg_m + 12);
+    taken = (write ? u_axi.stray_writes : u_axi.stray_reads) - taken;
+    u_axi.ready_idle = 0;
+    $display("cfg reset at two edges: the master took %0d %s responses with no transaction open", taken, kind);
+    if (taken != 0)
+      fail($sformatf("cfg reset at two edges: the master took %0d %s responses after m with no transaction open",
+                     taken, kind));
+    axi_read_expect(ADDR_COORD, cfg.coord, RESP_OKAY);
+  endtask
+
   // LINK DOWN AND UP
   // Receive side: the partner drops rx_up inside a packet. The router must
   // complete it with zero fillers and count one error.
@@ -1855,9 +1892,257 @@
     starved_lane_sustained();
     tied_read_slot();
     turn_buffers_contended();
+    link_shared_with_turn();
+    turn_queue_shared_with_link();
     finish_run();
   endtask
 
+  // LINK OUTPUT SHARED WITH THE TURN QUEUE
+  // Every ring has 8 nodes, with this node at 3 and the datelines at 6, and the neighbours return
+  // each credit 1 to 4 cycles after the flit. The host keeps tx_xp backlogged, while rx_xm VC1 and
+  // rx_xp VC0 keep the X slice's turn queue busy with packets that turn into Y. From cycle 600 on,
+  // three 5-flit VC0 packets arrive on rx_xm for tx_xp. The head of each must win tx_xp after at most
+  // one more host packet, and tx_xp must move a flit every cycle. The lengths are those of the host,
+  // rx_xm VC1 and rx_xp packets.
+  localparam config_t CONFIG_RING8 = '{coord: 32'h03_03_03_03, ring_size: 32'h08_08_08_08, dateline: 32'h06_06_06_06};
+  localparam int SHARED_LINK_LIMIT = 2000;
+
+  task automatic shared_link_case(int host_length, int turn_length, int single_length, output int span);
+    packet hosted[$];
+    packet claims[3];
+    bit feeding;
+    int ready_at;
+    int passed;
+    int most_passed;
+    int waited;
+    int left;
+    int unsigned start;
+    int moved;
+    int window;
+    span = 0;
+    most_passed = 0;
+    feeding = 1;
+    fork
+      while (feeding) begin
+        @(posedge core_clk);
+        keep_lane_fed(LINK_XM, LINK_YP, 1, 40, turn_length);
+        keep_lane_fed(LINK_XP, LINK_YP, 0, 40, single_length);
+        while (queued_flits(HOST) < 40)
+          hosted.push_back(send(HOST, LINK_XP, host_length));
+      end
+      begin
+        repeat (600) @(posedge core_clk);
+        for (int i = 0; i < 3; i++) begin
+          claims[i] = build(LINK_XM, LINK_XP, 5, 0);
+          force_vc(claims[i], 0);
+          queue_packet(claims[i]);
+        end
+        start = out_flits[LINK_XP];
+        waited = 0;
+        while ((claims[2].state != DONE || waited < 300) && waited < SHARED_LINK_LIMIT) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        moved = int'(out_flits[LINK_XP] - start);
+        window = waited;
+        feeding = 0;
+      end
+    join
+
+    left = 0;
+    foreach (claims[i])
+      if (claims[i].state == DONE)
+        left++;
+    if (left != 3) begin
+      fail($sformatf("shared link: %0d of 3 rx_xm VC0 packets for tx_xp left in %0d cycles (lengths %0d/%0d/%0d)",
+                     left, waited, host_length, turn_length, single_length));
+      wait_idle();
+      return;
+    end
+
+    // Host heads that left tx_xp while a VC0 head could have taken it, from its straight-through
+    // time or the cycle after the VC0 packet ahead of it left.
+    for (int i = 0; i < 3; i++) begin
+      ready_at = claims[i].in_cycle + 3;
+      if (i > 0 && claims[i - 1].out_cycles[4] + 1 > ready_at)
+        ready_at = claims[i - 1].out_cycles[4] + 1;
+      passed = 0;
+      foreach (hosted[j])
+        if (hosted[j].out_cycles.size() != 0 && hosted[j].out_cycles[0] >= ready_at &&
+            hosted[j].out_cycles[0] < claims[i].out_cycles[0])
+          passed++;
+      if (passed > most_passed)
+        most_passed = passed;
+    end
+    span = claims[2].out_cycles[4] - claims[0].in_cycle + 1;
+    $display("shared link, lengths %0d/%0d/%0d: VC0 packets out %0d cycles after the first head arrived, at most %0d host packets ahead of a waiting head, tx_xp %0d flits in %0d cycles",
+             host_length, turn_length, single_length, span, most_passed, moved, window);
+    if (most_passed > 1)
+      fail($sformatf("shared link: %0d host packets took tx_xp while an rx_xm VC0 head waited (lengths %0d/%0d/%0d)",
+                     most_passed, host_length, turn_length, single_length));
+    if (moved != window)
+      fail($sformatf("shared link: tx_xp moved %0d flits in %0d cycles with two backlogged sources (lengths %0d/%0d/%0d)",
+                     moved, window, host_length, turn_length, single_length));
+    wait_idle();
+  endtask
+
+  task automatic link_shared_with_turn();
+    int lengths[5][3];
+    int span;
+    int longest;
+    lengths = '{'{MAX_LENGTH, 16, 1}, '{3, 2, 1}, '{9, 8, 1}, '{16, 15, 1}, '{MAX_LENGTH, 8, 9}};
+    for (int link = 0; link < LINKS; link++) begin
+      tx_credit_delay[link] = 1;
+      tx_credit_jitter[link] = 3;
+    end
+    configure(CONFIG_RING8);
+    longest = 0;
+    foreach (lengths[i]) begin
+      shared_link_case(lengths[i][0], lengths[i][1], lengths[i][2], span);
+      if (span > longest)
+        longest = span;
+    end
+    $display("FIGURE shared_link_vc0_cycles %0d", longest);
+  endtask
+
+  // TURN QUEUE SHARED WITH A HELD LINK
+  // Same rings, credits and checks as above. The host and rx_xm VC1 share tx_xp, so VC1 holds tx_xp
+  // with a host head waiting most of the time and takes the pop of rx_xm at each of its packet
+  // boundaries. rx_xp VC0 keeps the X turn queue busy with packets that turn into Y, from a few
+  // cycles after the others. From cycle 600 on, three 5-flit VC0 packets arrive on rx_xm for the
+  // turn queue, and the head of each must take it after at most one rx_xp packet. Only the X slice
+  // feeds turn buffer Y and tx_yp, so the order on tx_yp is the order into the turn queue.
+  localparam int TURN_QUEUE_LIMIT = 2000;
+
+  task automatic turn_queue_case(int host_length, int held_length, int queue_length, int offset, output int span);
+    packet claims[3];
+    packet turning[$];
+    bit feeding;
+    int fed;
+    int first_id;
+    int ready_at;
+    int passed;
+    int most_passed;
+    int bound;
+    int waited;
+    int left;
+    int turned;
+    int unsigned start;
+    int moved;
+    int window;
+    string lengths;
+    lengths = $sformatf("%0d/%0d/%0d", host_length, held_length, queue_length);
+    span = 0;
+    most_passed = 0;
+    first_id = next_id;
+    feeding = 1;
+    fed = 0;
+    fork
+      while (feeding) begin
+        @(posedge core_clk);
+        fed++;
+        keep_lane_fed(LINK_XM, LINK_XP, 1, 40, held_length);
+        if (fed > offset)
+          keep_lane_fed(LINK_XP, LINK_YP, 0, 40, queue_length);
+        while (queued_flits(HOST) < 40)
+          void'(send(HOST, LINK_XP, host_length));
+      end
+      begin
+        repeat (600) @(posedge core_clk);
+        for (int i = 0; i < 3; i++) begin
+          claims[i] = build(LINK_XM, LINK_YP, 5, 0);
+          force_vc(claims[i], 0);
+          queue_packet(claims[i]);
+        end
+        start = out_flits[LINK_XP];
+        waited = 0;
+        while ((claims[2].state != DONE || waited < 300) && waited < TURN_QUEUE_LIMIT) begin
+          @(posedge core_clk);
+          waited++;
+        end
+        moved = int'(out_flits[LINK_XP] - start);
+        window = waited;
+        feeding = 0;
+      end
+    join
+
+    // rx_xp packets on tx_yp, in the order they entered the turn queue
+    foreach (packets[id])
+      if (id >= first_id && packets[id].src == LINK_XP && packets[id].out_cycles.size() != 0)
+        turning.push_back(packets[id]);
+    turned = 0;
+    foreach (turning[j])
+      if (turning[j].out_cycles[0] > claims[0].in_cycle)
+        turned++;
+
+    left = 0;
+    foreach (claims[i])
+      if (claims[i].state == DONE)
+        left++;
+    if (left != 3) begin
+      $display("turn queue, lengths %s: %0d rx_xp packets through the X turn queue and tx_xp %0d flits in %0d cycles",
+               lengths, turned, moved, window);
+      fail($sformatf("turn queue, lengths %s: %0d of 3 rx_xm VC0 packets for the X turn queue left in %0d cycles",
+                     lengths, left, waited));
+      wait_idle();
+      return;
+    end
+
+    // rx_xp heads that left tx_yp while a VC0 head could have, from its straight-through time or
+    // the cycle after the VC0 packet ahead of it left
+    for (int i = 0; i < 3; i++) begin
+      ready_at = claims[i].in_cycle + latency(LINK_XM, claims[i].hop);
+      if (i > 0 && claims[i - 1].out_cycles[4] + 1 > ready_at)
+        ready_at = claims[i - 1].out_cycles[4] + 1;
+      passed = 0;
+      foreach (turning[j])
+        if (turning[j].out_cycles[0] >= ready_at && turning[j].out_cycles[0] < claims[i].out_cycles[0])
+          passed++;
+      if (passed > most_passed)
+        most_passed = passed;
+    end
+
+    // Each VC0 head waits for at most one rx_xp packet and one VC1 packet on tx_xp. The queue
+    // then idles for at most one more VC1 packet between any two flits of the VC0 packet, since
+    // VC1 takes the pop of rx_xm while it streams tx_xp. The first head adds its straight-through
+    // latency.
+    bound = latency(LINK_XM, claims[0].hop) + 3 * (queue_length + held_length + 5 + 4 * held_length);
+    span = claims[2].out_cycles[4] - claims[0].in_cycle + 1;
+    $display("turn queue, lengths %s, offset %0d: VC0 packets out %0d cycles after the first head arrived (bound %0d), at most %0d rx_xp packets ahead of a waiting head, tx_xp %0d flits in %0d cycles",
+             lengths, offset, span, bound, most_passed, moved, window);
+    if (span > bound)
+      fail($sformatf("turn queue, lengths %s: rx_xm VC0 packets out %0d cycles after the first head arrived, bound %0d",
+                     lengths, span, bound));
+    if (most_passed > 1)
+      fail($sformatf("turn queue, lengths %s: %0d rx_xp packets took the X turn queue while an rx_xm VC0 head waited",
+                     lengths, most_passed));
+    if (moved != window)
+      fail($sformatf("turn queue, lengths %s: tx_xp moved %0d flits in %0d cycles with two backlogged sources",
+                     lengths, moved, window));
+    wait_idle();
+  endtask
+
+  // Each row gives the host, rx_xm VC1 and rx_xp lengths and the start of rx_xp after the others.
+  // A queue without its wait starves rx_xm VC0 at these starts, though not at every start.
+  task automatic turn_queue_shared_with_link();
+    int cases[5][4];
+    int span;
+    int longest;
+    cases = '{'{1, 4, 5, 3}, '{1, 8, 9, 3}, '{1, 16, 17, 3}, '{2, 15, 17, 3}, '{3, 14, 17, 3}};
+    for (int link = 0; link < LINKS; link++) begin
+      tx_credit_delay[link] = 1;
+      tx_credit_jitter[link] = 3;
+    end
+    configure(CONFIG_RING8);
+    longest = 0;
+    foreach (cases[i]) begin
+      turn_queue_case(cases[i][0], cases[i][1], cases[i][2], cases[i][3], span);
+      if (span > longest)
+        longest = span;
+    end
+    $display("FIGURE turn_queue_vc0_cycles %0d", longest);
+  endtask
+
   // STARVED LANE
   // rx_xm carries VC0 flits for tx_xp between VC1 flits for tx_yp, in the order of the string below,
   // one character a cycle ('.' for none). tx_yp is down and its turn path full, so VC1 is never
--- a/tb/rtr_tb_axi.sv
+++ b/tb/rtr_tb_axi.sv
@@ -54,6 +54,10 @@
   int order_mode = 0;                   // 0 together, 1 address first, 2 data first, 3 random
   bit monitor_on = 0;                   // off from a cfg reset until it has acted
   bit hold[3] = '{0, 0, 0};             // AW, W, AR valid held high regardless of commands
+  bit response_hold = 0;                // bready and rready low, whatever the command
+  bit ready_idle = 0;                   // bready and rready high while no transaction is open
+  int stray_writes = 0;                 // responses taken with no transaction open
+  int stray_reads = 0;
 
   // QUEUE AND RESULTS
   command_t commands[$];
@@ -92,6 +96,10 @@
 
   always @(posedge cfg_clk) begin
     // handshakes at this edge
+    if (!active && bready && bvalid === 1'b1)
+      stray_writes++;
+    if (!active && rready && rvalid === 1'b1)
+      stray_reads++;
     if (active) begin
       if (aw_left && awvalid && awready === 1'b1)
         aw_left = 0;
@@ -184,10 +192,10 @@
       w_wait--;
 
     // response ready, early or after a wait once the response shows
-    bready <= active && b_left && (b_wait == 0);
+    bready <= (active && b_left && b_wait == 0 && !response_hold) || (!active && ready_idle);
     if (active && b_left && bvalid === 1'b1 && b_wait > 0)
       b_wait--;
-    rready <= active && r_left && (r_wait == 0);
+    rready <= (active && r_left && r_wait == 0 && !response_hold) || (!active && ready_idle);
     if (active && r_left && rvalid === 1'b1 && r_wait > 0)
       r_wait--;
   end
@@ -242,6 +250,33 @@
     rresp_out = result.rresp;
   endtask
 
+  // A transaction whose response is left waiting with its ready low. The task returns once the
+  // response is raised.
+  task automatic leave_unanswered(bit write, bit [11:0] addr, bit [31:0] data);
+    command_t command;
+    command = '{write: write, read: !write, waddr: addr, data: data, strobes: 4'hF, raddr: addr,
+                address_delay: 0, data_delay: 0};
+    response_hold = 1;
+    issued++;
+    commands.push_back(command);
+    do
+      @(posedge cfg_clk);
+    while (!(active && (write ? (!aw_left && !w_left && bvalid === 1'b1) : (!ar_left && rvalid === 1'b1))));
+  endtask
+
+  // A reset of the master drops its open transaction.
+  function automatic void abandon();
+    if (active)
+      completed++;
+    active = 0;
+    aw_left = 0;
+    w_left = 0;
+    b_left = 0;
+    ar_left = 0;
+    r_left = 0;
+    response_hold = 0;
+  endfunction
+
   // A valid held on one channel across a reset, and taken back.
   function automatic void offer(int channel, bit [11:0] addr, bit [31:0] data);
     current.waddr = addr;
--- a/tb/rtr_tb_directed.svh
+++ b/tb/rtr_tb_directed.svh
@@ -212,6 +212,56 @@
     expect_sender(src, VC_CREDITS, VC_CREDITS, "after both VCs drained");
   endtask
 
+  // LATE HEAD ON THE OTHER VC
+  // VC1 holds 63 flits and VC0 is in debt by one moved flit, so the next VC0 packet is refused. Its
+  // fifth flit has the head bit, names VC1 and frames 3 flits. The sender charges that flit to VC1
+  // and the rest to VC0, and the router must drop the whole packet by its head's length: taken as
+  // a late head on VC1, the two flits behind it would overrun VC1. A refused packet cut by the link
+  // going down then ends without fillers, so each VC advertises the same free entries, and the
+  // next packet is taken. It runs on every receive link, since each buffer has its own count.
+  function automatic packet late_head_packet(int src, int dst);
+    packet p;
+    p = build(src, dst, 8, 0);
+    force_vc(p, 0);
+    p.sent_vc[4] = 1;
+    p.sent_type[4][1] = 1;
+    p.data[4][36:32] = 5'd3;
+    p.headless = 1;
+    queue_packet(p);
+    return p;
+  endfunction
+
+  task automatic late_head_other_vc(int src, int dst);
+    packet p;
+    block_output(dst);
+    for (int i = 0; i < 3; i++)
+      void'(lane_packet(src, dst, MAX_LENGTH, 1));
+    p = lane_packet(src, dst, 12, 1);
+    wait_sent(p);
+    p = moved_packet(src, dst, 4, 0, 2, 2);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS - 3, 1, "with VC1 holding 63 flits and VC0 in debt by one");
+    p = late_head_packet(src, dst);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS - 4, 1, "after a refused packet with a VC1 head bit inside");
+
+    p = moved_packet(src, dst, 3, 0, 1, 1);
+    wait_sent(p);
+    p = late_head_packet(src, dst);
+    while (p.in_cycles.size() < 3)
+      @(negedge core_clk);
+    rx_up_request[src] = 0;
+    repeat (12) @(posedge core_clk);
+    rx_up_request[src] = 1;
+    repeat (80) @(posedge core_clk);
+    expect_sender(src, VC_CREDITS - 7, 1, "after a refused packet cut by the link going down");
+    release_output(dst);
+    p = lane_packet(src, dst, 3, 0);
+    wait_done(p, 300);
+    wait_idle();
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after both VCs drained");
+  endtask
+
   // Link down and up clears a debt, and the sender then gets the free entries advertised.
   task automatic debt_at_link_down(int src, int dst);
     packet p;
@@ -286,6 +336,14 @@
     moved_into_full_vc(LINK_YM, LINK_YP);
     moved_in_sequence(LINK_YM, LINK_YP);
     spend_in_debt(LINK_ZM, LINK_ZP);
+    late_head_other_vc(LINK_WM, LINK_WP);
+    late_head_other_vc(LINK_WP, LINK_WM);
+    late_head_other_vc(LINK_XM, LINK_XP);
+    late_head_other_vc(LINK_XP, LINK_XM);
+    late_head_other_vc(LINK_YM, LINK_YP);
+    late_head_other_vc(LINK_YP, LINK_YM);
+    late_head_other_vc(LINK_ZM, LINK_ZP);
+    late_head_other_vc(LINK_ZP, LINK_ZM);
     debt_at_link_down(LINK_WP, LINK_WM);
     moved_at_link_down(LINK_XM, LINK_XP, 1);
     moved_at_link_down(LINK_XM, LINK_XP, 2);
