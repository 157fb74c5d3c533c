--- a/tb/rtr_ref_cfg.sv
+++ b/tb/rtr_ref_cfg.sv
@@ -190,17 +190,20 @@ package rtr_ref_cfg;
       bit tail_due;
       bit framing_error;
       bit overrun;
+      bit head_bit;
 
       for (int link = 0; link < LINKS; link++) begin
         rx = core.rx[link];
         taken = rx.in_valid && rx.in_up && !rx.filling && !rx.reset;
         fill = rx.in_packet && (!rx.in_up || rx.filling) && !rx.reset;
         head_now = !rx.in_packet;
+        // A head is refused, and so counted as a headless flit, while either VC is in debt.
+        head_bit = rx.in_side[1] && !(head_now && (rx.owed[0] < 0 || rx.moved[0] || rx.owed[1] < 0 || rx.moved[1]));
         flit_vc = head_now ? rx.in_side[2] : rx.packet_vc;
         length_field = rx.in_flit[36:32];
         length = framed_length(rx.in_flit);
         tail_due = head_now ? length == 1 : rx.left == 1;
-        framing_error = rx.in_side[1] != head_now || rx.in_side[0] != tail_due ||
+        framing_error = head_bit != head_now || rx.in_side[0] != tail_due ||
                         (!head_now && rx.in_side[2] != rx.packet_vc) ||
                         (head_now && (length_field == 0 || length_field > MAX_LENGTH));
         overrun = rx.queue.held[flit_vc] == VC_CREDITS;
@@ -214,7 +217,10 @@ package rtr_ref_cfg;
       length = framed_length(core.host.in_flit);
       tail_due = head_now ? length == 1 : core.host.left == 1;
       observed[CNT_INJ_FLITS] = taken;
-      observed[CNT_INJ_ERRORS] = taken && core.host.in_type != {head_now, tail_due};
+      length_field = core.host.in_flit[36:32];
+      observed[CNT_INJ_ERRORS] = taken && (core.host.in_type != {head_now, tail_due}
+                                           || (head_now && core.host.in_type[1]
+                                               && (length_field == 0 || length_field > MAX_LENGTH)));
       observed[CNT_EJ_FLITS] = core.eject.queue.popped[0];
     endfunction
 
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -604,8 +604,11 @@ package rtr_ref_model;
     bit filling;
     bit [4:0] left;
     bit packet_vc;
-    int owed[2];
+    int owed[2];                        // below zero while the VC is in debt
     bit dropped[2];
+    bit moved[2];                       // a body flit of this VC named the other one
+    int owed_least[2];                  // deepest debt seen, as a negative count
+    int owed_most[2];
     bit [1:0] credit;                   // rx_<link>_credit
 
     function new(int link);
@@ -616,6 +619,9 @@ package rtr_ref_model;
       reset = 1;
       owed = '{VC_CREDITS, VC_CREDITS};
       dropped = '{0, 0};
+      moved = '{0, 0};
+      owed_least = '{VC_CREDITS, VC_CREDITS};
+      owed_most = '{VC_CREDITS, VC_CREDITS};
       credit = 0;
       in_packet = 0;
       filling = 0;
@@ -630,10 +636,14 @@ package rtr_ref_model;
       bit flit_vc;
       bit [4:0] length;
       bit headless;
+      bit refused;
       bit framed;
       bit overrun;
       bit store[2];
       bit freed[2];
+      bit debt_now[2];
+      bit returned[2];
+      bit due[2];
       bit credit_next[2];
       int held_before[2];
 
@@ -643,8 +653,11 @@ package rtr_ref_model;
       head_now = !in_packet;
       flit_vc = head_now ? in_side[2] : packet_vc;
       length = framed_length(in_flit);
+      for (int vc = 0; vc < 2; vc++)
+        debt_now[vc] = owed[vc] < 0 || moved[vc];
       headless = taken && head_now && !in_side[1];
-      framed = taken && !headless;
+      refused = taken && head_now && in_side[1] && (debt_now[0] || debt_now[1]);
+      framed = taken && !headless && !refused;
       overrun = queue.held[flit_vc] == VC_CREDITS;
       for (int vc = 0; vc < 2; vc++) begin
         store[vc] = (framed && !overrun && flit_vc == vc) || (fill && packet_vc == vc && queue.held[vc] != VC_CREDITS);
@@ -653,18 +666,28 @@ package rtr_ref_model;
       end
 
       // credits
+      // A moved flit takes the credit that its packet's VC would send in the next cycle, or one
+      // from its count, and the VC that the sender charged gets one back like a headless flit's.
+      for (int vc = 0; vc < 2; vc++)
+        returned[vc] = dropped[vc] || moved[1 - vc];
       for (int vc = 0; vc < 2; vc++) begin
-        credit_next[vc] = link_open && enabled && !reset && !reset_sync && (owed[vc] != 0 || freed[vc] || dropped[vc]);
+        due[vc] = link_open && enabled && !reset && !reset_sync && (owed[vc] != 0 || freed[vc] || returned[vc]);
+        credit_next[vc] = due[vc] && owed[vc] >= 0 && !moved[vc];
         if (reset)
           owed[vc] = VC_CREDITS;
         else if (!link_open)
           owed[vc] = VC_CREDITS - (held_before[vc] + int'(store[vc]) - int'(freed[vc]));
         else
-          owed[vc] = owed[vc] + int'(freed[vc]) + int'(dropped[vc]) - int'(credit_next[vc]);
+          owed[vc] = owed[vc] + int'(freed[vc]) + int'(returned[vc]) - int'((due[vc] && owed[vc] >= 0) || moved[vc]);
+        owed_least[vc] = (owed[vc] < owed_least[vc]) ? owed[vc] : owed_least[vc];
+        owed_most[vc] = (owed[vc] > owed_most[vc]) ? owed[vc] : owed_most[vc];
       end
       credit = {credit_next[1], credit_next[0]};
-      for (int vc = 0; vc < 2; vc++)
-        dropped[vc] = headless && !overrun && flit_vc == vc;
+
+      for (int vc = 0; vc < 2; vc++) begin
+        dropped[vc] = (headless || refused) && flit_vc == vc;
+        moved[vc] = taken && !head_now && packet_vc == vc && in_side[2] != vc;
+      end
 
       // queue and the route of each loaded head
       queue.step(reset, store, fill ? '0 : in_flit, pop);
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -1273,10 +1273,7 @@ module rtr_tb;
     end
 
     // A body flit on the other VC, alone and together with a wrong head bit
-    // (one error a cycle). Each moves one of the partner's credits to the
-    // head's VC, so only their sum is checked on this link. The per-VC
-    // counts are checked in directed_errors.
-    rx_credit_sum_only[LINK_XP] = 1;
+    // (one error a cycle). The sender's counts stay exact on each VC.
     p = build(LINK_XP, LINK_XM, 3);
     p.sent_vc[1] = !p.sent_vc[1];
     error_packet(p, 1);
@@ -1291,6 +1288,8 @@ module rtr_tb;
     dropped_packet(p);
     p = build(HOST, HOST, 4);
     p.sent_type[1][1] = 1;
+    p.data[1][36:32] = 5'd0;
+    p.expect_data[1] = p.data[1];
     error_packet(p, 1);
     p = build(HOST, LINK_WM, 5);
     p.sent_type[2][0] = 1;
@@ -1355,6 +1354,12 @@ module rtr_tb;
     wait_idle();
     check_counters();
 
+    // rx_wm is in debt by 16 when the core resets, which clears the debt.
+    block_output(LINK_WP);
+    p = moved_packet(LINK_WM, LINK_WP, MAX_LENGTH, 0, 1, MAX_LENGTH - 1);
+    wait_sent(p);
+    repeat (10) @(posedge core_clk);
+
     // The host stops after 5 flits of a 17-flit packet and the core resets,
     // which also ends the overrun. The host then goes on with flits 6 to 17,
     // which the router drops, and every link carries traffic again.
--- a/tb/rtr_tb_directed.svh
+++ b/tb/rtr_tb_directed.svh
@@ -29,14 +29,13 @@
     wait_done(next, 300);
   endtask
 
-  // The injection port checks the type bits alone. A bad length typed as head and tail counts
-  // nothing, and one typed as the head of a longer packet counts the head's missing tail bit and
+  // The injection port counts one error for the head, typed as head and tail or not, and one for
   // each dropped flit.
   task automatic bad_length_injection(int dst, int flits, bit [4:0] length_field);
     packet p;
     packet next;
     p = bad_length_packet(HOST, dst, flits, length_field);
-    repeat (flits > 1 ? flits : 0)
+    repeat (flits)
       count_event(CNT_INJ_ERRORS);
     queue_packet(p);
     next = build(HOST, dst, 2);
@@ -61,52 +60,237 @@
   endtask
 
   // BODY FLIT ON THE OTHER VC
-  // The flit is kept on its head's VC and its credit returns there when it leaves, while the
-  // sender took it from the VC of the sideband. The sender then holds 65 credits on the head's VC
-  // and 63 on the other until the link goes down and up again, which advertises 64 on each.
-  task automatic vc_error_credits(int src, int dst, int vc);
+  // A moved flit stays with its packet, its credit comes back at once on the VC that the sender
+  // charged, and the packet's VC goes into debt by one. While a VC is in debt, heads on either VC
+  // are refused and dropped with their packets. The sender's counts are checked against the free
+  // entries that the bench works out for each step, with the output blocked so that nothing leaves.
+  function automatic packet lane_packet(int src, int dst, int length, int vc);
     packet p;
-    int expected[2];
-    rx_credit_sum_only[src] = 1;
-    p = build(src, dst, 5, vc);
+    p = build(src, dst, length, vc);
     force_vc(p, vc);
-    p.sent_vc[2] = !p.sent_vc[2];
-    count_event(CNT_RX_ERRORS + src);
     queue_packet(p);
-    wait_done(p, 300);
-    repeat (12) @(posedge core_clk);
-    expected[vc] = VC_CREDITS + 1;
-    expected[1 - vc] = VC_CREDITS - 1;
-    $display("vc error on rx_%s VC%0d: sender holds %0d VC0 and %0d VC1 credits", port_name(src), vc,
+    return p;
+  endfunction
+
+  // Flits first to last name the other VC, one error each.
+  function automatic packet moved_packet(int src, int dst, int length, int vc, int first, int last);
+    packet p;
+    p = build(src, dst, length, vc);
+    force_vc(p, vc);
+    for (int i = first; i <= last; i++) begin
+      p.sent_vc[i] = !p.sent_vc[i];
+      count_event(CNT_RX_ERRORS + src);
+    end
+    queue_packet(p);
+    return p;
+  endfunction
+
+  // Every flit of a refused packet is dropped with one error, as a headless flit is.
+  function automatic packet refused_packet(int src, int dst, int length, int vc);
+    packet p;
+    p = build(src, dst, length, vc);
+    force_vc(p, vc);
+    p.headless = 1;
+    queue_packet(p);
+    return p;
+  endfunction
+
+  task automatic wait_sent(packet p);
+    int waited;
+    waited = 0;
+    while (p.in_cycles.size() < p.data.size() && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (p.in_cycles.size() < p.data.size())
+      fail($sformatf("bench: packet %0d from %s not all sent", p.id, port_name(p.src)));
+  endtask
+
+  task automatic expect_sender(int src, int vc0, int vc1, string step);
+    int expected[2];
+    expected = '{vc0, vc1};
+    repeat (30) @(posedge core_clk);
+    $display("moved flits on rx_%s, %s: sender holds %0d VC0 and %0d VC1 credits", port_name(src), step,
              rx_credits_seen[src][0], rx_credits_seen[src][1]);
-    for (int c = 0; c < 2; c++)
-      if (rx_credits_seen[src][c] != expected[c])
-        fail($sformatf("rx_%s: sender holds %0d VC%0d credits after a body flit on the other VC, expected %0d",
-                       port_name(src), rx_credits_seen[src][c], c, expected[c]));
+    for (int vc = 0; vc < 2; vc++)
+      if (rx_credits_seen[src][vc] != expected[vc])
+        fail($sformatf("rx_%s: sender holds %0d VC%0d credits %s, expected %0d", port_name(src),
+                       rx_credits_seen[src][vc], vc, step, expected[vc]));
+  endtask
 
-    // link down and up between packets
+  task automatic block_output(int dst);
+    tx_up_request[dst] = 0;
+    repeat (12) @(posedge core_clk);
+  endtask
+
+  task automatic release_output(int dst);
+    tx_up_request[dst] = 1;
+    wait_idle();
+  endtask
+
+  // A moved flit fills VC0 to its last entry. The sender's spare VC0 credit is spent on a head that
+  // is refused, so the VC takes no flit beyond its 64 entries.
+  task automatic moved_into_full_vc(int src, int dst);
+    packet p;
+    block_output(dst);
+    for (int i = 0; i < 3; i++)
+      void'(lane_packet(src, dst, 16, 0));
+    p = lane_packet(src, dst, 12, 0);
+    wait_sent(p);
+    p = moved_packet(src, dst, 4, 0, 2, 2);
+    wait_sent(p);
+    expect_sender(src, 1, VC_CREDITS, "with VC0 full and one flit moved into it");
+    p = refused_packet(src, dst, 1, 0);
+    wait_sent(p);
+    expect_sender(src, 0, VC_CREDITS, "after the refused head");
+    release_output(dst);
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after VC0 drained");
+  endtask
+
+  // Two moved flits in a row, then a packet at once behind them, refused, whose dropped flits pay
+  // the debt, so the packet right behind it is taken. A moved tail refuses the head right behind it.
+  // A 17-flit packet whose body flits all name VC1 leaves VC0 in debt by 16. A refused packet with
+  // a head bit inside is refused again there, and the flits pay back the rest as they leave while
+  // ENABLE is 0.
+  task automatic moved_in_sequence(int src, int dst);
+    packet p;
+    block_output(dst);
+    void'(moved_packet(src, dst, 6, 0, 2, 3));
+    void'(refused_packet(src, dst, 3, 0));
+    p = lane_packet(src, dst, 2, 0);
+    wait_sent(p);
+    expect_sender(src, 56, VC_CREDITS, "after two moved flits and a refused packet");
+    void'(moved_packet(src, dst, 3, 0, 2, 2));
+    p = refused_packet(src, dst, 1, 0);
+    wait_sent(p);
+    expect_sender(src, 53, VC_CREDITS, "after a moved tail and a refused head");
+    p = moved_packet(src, dst, MAX_LENGTH, 0, 1, MAX_LENGTH - 1);
+    wait_sent(p);
+    expect_sender(src, 52, VC_CREDITS, "in debt by 16");
+    p = build(src, dst, 5, 0);
+    force_vc(p, 0);
+    p.sent_type[3][1] = 1;
+    p.headless = 1;
+    queue_packet(p);
+    wait_sent(p);
+    expect_sender(src, 47, VC_CREDITS, "after a refused packet with a head bit inside");
+    set_enable(0);
+    release_output(dst);
+    expect_sender(src, 47, VC_CREDITS, "after VC0 drained while ENABLE is 0");
+    set_enable(1);
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after ENABLE is set again");
+  endtask
+
+  // VC1 is full and in debt, so the sender holds VC1 credits with no VC1 entry free. A VC0 packet
+  // is refused too, and VC1 packets whose flits find VC1 full pay the debt. VC0 is then filled to
+  // its last credit.
+  task automatic spend_in_debt(int src, int dst);
+    packet p;
+    block_output(dst);
+    void'(lane_packet(src, dst, 16, 1));
+    void'(lane_packet(src, dst, 16, 1));
+    p = lane_packet(src, dst, 15, 1);
+    wait_sent(p);
+    p = moved_packet(src, dst, MAX_LENGTH, 1, 1, MAX_LENGTH - 1);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS, 16, "with VC1 full and in debt by 16");
+    p = refused_packet(src, dst, MAX_LENGTH, 0);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS, 16, "after a refused VC0 packet");
+    p = refused_packet(src, dst, 12, 1);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS, 4, "after a refused packet into the full VC1");
+    p = refused_packet(src, dst, 4, 1);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS, 0, "after the VC1 debt was paid");
+    for (int i = 0; i < 3; i++)
+      void'(lane_packet(src, dst, MAX_LENGTH, 0));
+    p = lane_packet(src, dst, 13, 0);
+    wait_sent(p);
+    expect_sender(src, 0, 0, "with both VCs filled to the last credit");
+    release_output(dst);
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after both VCs drained");
+  endtask
+
+  // Link down and up clears a debt, and the sender then gets the free entries advertised.
+  task automatic debt_at_link_down(int src, int dst);
+    packet p;
+    block_output(dst);
+    p = moved_packet(src, dst, MAX_LENGTH, 1, 1, MAX_LENGTH - 1);
+    wait_sent(p);
+    expect_sender(src, VC_CREDITS, VC_CREDITS - 1, "in debt by 16");
     rx_up_request[src] = 0;
     repeat (12) @(posedge core_clk);
-    rx_credit_sum_only[src] = 0;
     rx_up_request[src] = 1;
     repeat (80) @(posedge core_clk);
-    for (int c = 0; c < 2; c++)
-      if (rx_credits_seen[src][c] != VC_CREDITS)
-        fail($sformatf("rx_%s: sender holds %0d VC%0d credits after the link came up again, expected %0d",
-                       port_name(src), rx_credits_seen[src][c], c, VC_CREDITS));
-    for (int c = 0; c < 2; c++) begin
-      p = build(src, dst, MAX_LENGTH, c);
-      force_vc(p, c);
-      queue_packet(p);
-    end
+    expect_sender(src, VC_CREDITS, VC_CREDITS - MAX_LENGTH, "after the link came up again");
+    release_output(dst);
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after VC1 drained");
+  endtask
+
+  // The link goes down in the cycle after a moved flit, for one or two cycles, and the packet is
+  // completed with fillers. The moved flit's credit is not returned, and the advertisement gives
+  // each VC its free entries.
+  task automatic moved_at_link_down(int src, int dst, int down_cycles);
+    packet p;
+    block_output(dst);
+    p = moved_packet(src, dst, 9, 0, 3, 3);
+    while (p.in_cycles.size() < 4)
+      @(negedge core_clk);
+    rx_up_request[src] = 0;
+    repeat (down_cycles)
+      @(negedge core_clk);
+    rx_up_request[src] = 1;
+    repeat (80) @(posedge core_clk);
+    expect_sender(src, VC_CREDITS - 9, VC_CREDITS, $sformatf("after %0d cycles down", down_cycles));
+    release_output(dst);
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after VC0 drained");
+  endtask
+
+  // VC0 drains its backlog while a VC1 packet moves 16 credits to it, so that its freed entries and
+  // the moved flits' credits meet.
+  task automatic moved_while_draining(int src, int dst);
+    packet p;
+    block_output(dst);
+    void'(lane_packet(src, dst, MAX_LENGTH, 0));
+    p = lane_packet(src, dst, MAX_LENGTH, 0);
+    wait_sent(p);
+    tx_up_request[dst] = 1;
+    repeat (4) @(posedge core_clk);
+    void'(moved_packet(src, dst, MAX_LENGTH, 1, 1, MAX_LENGTH - 1));
     wait_idle();
+    expect_sender(src, VC_CREDITS, VC_CREDITS, "after VC0 drained with moved credits");
+  endtask
+
+  // The receive buffer keeps the count in 7 bits and reads the debt from its top bits, which holds
+  // only while the count stays within -16 to 64, as the refusal of heads in debt ensures.
+  task automatic check_debt_range();
+    int deepest;
+    deepest = 0;
+    for (int link = 0; link < 8; link++)
+      for (int vc = 0; vc < 2; vc++) begin
+        if (model.rx[link].owed_least[vc] < deepest)
+          deepest = model.rx[link].owed_least[vc];
+        if (model.rx[link].owed_least[vc] < 1 - MAX_LENGTH || model.rx[link].owed_most[vc] > VC_CREDITS)
+          fail($sformatf("rx_%s VC%0d: owed credits ranged from %0d to %0d, outside %0d to %0d", port_name(link), vc,
+                         model.rx[link].owed_least[vc], model.rx[link].owed_most[vc], 1 - MAX_LENGTH, VC_CREDITS));
+      end
+    $display("moved flits: deepest debt %0d credits", -deepest);
+    if (deepest != 1 - MAX_LENGTH)
+      fail($sformatf("bench: the deepest debt is %0d credits, expected %0d", -deepest, MAX_LENGTH - 1));
   endtask
 
   task automatic directed_errors();
     wait_idle();
     bad_lengths();
-    vc_error_credits(LINK_YM, LINK_YP, 0);
-    vc_error_credits(LINK_WP, HOST, 1);
+    moved_into_full_vc(LINK_YM, LINK_YP);
+    moved_in_sequence(LINK_YM, LINK_YP);
+    spend_in_debt(LINK_ZM, LINK_ZP);
+    debt_at_link_down(LINK_WP, LINK_WM);
+    moved_at_link_down(LINK_XM, LINK_XP, 1);
+    moved_at_link_down(LINK_XM, LINK_XP, 2);
+    moved_while_draining(LINK_WP, LINK_WM);
+    check_debt_range();
     check_credits();
     check_counters();
   endtask
