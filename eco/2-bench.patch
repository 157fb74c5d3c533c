--- a/design.json
+++ b/design.json
@@ -69,9 +69,9 @@
       "+test=backpressure",
       "+test=axi",
       "+test=odd_lengths",
-      "+test=turns",
       "+test=ready_reset",
-      "+test=shared_lanes"
+      "+test=shared_lanes",
+      "+test=reserve_fairness"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/rtr_ref_model.sv
+++ b/tb/rtr_ref_model.sv
@@ -40,6 +40,7 @@ package rtr_ref_model;
   localparam bit [31:0] ID_VALUE         = 32'h5254_0001;
   localparam bit [31:0] RING_SIZE_RESET  = 32'h0101_0101;
   localparam bit [31:0] CONTROL_ENABLE   = 32'h0000_0001;
+  localparam bit [31:0] INJ_RESERVE_RESET = 32'h0000_0001;
 
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
@@ -222,8 +223,8 @@ package rtr_ref_model;
     bit [11:0] word;
     word = {addr[11:2], 2'b00};
     case (word)
-      ADDR_ID, ADDR_STATUS, ADDR_INJ_RESERVE: return REG_RO;
-      ADDR_COORD, ADDR_RING_SIZE, ADDR_DATELINE, ADDR_CONTROL: return REG_RW;
+      ADDR_ID, ADDR_STATUS: return REG_RO;
+      ADDR_COORD, ADDR_RING_SIZE, ADDR_DATELINE, ADDR_INJ_RESERVE, ADDR_CONTROL: return REG_RW;
       ADDR_INJ_FLITS, ADDR_EJ_FLITS, ADDR_INJ_ERRORS: return REG_RW;
       default: ;
     endcase
@@ -821,6 +822,7 @@ package rtr_ref_model;
   // the request.
   class turn_buffer_model;
     int sources;
+    bit injection;                      // source 0 is the injection lane
     lane_t entries[$];
     int free;
     bit pop_seen;
@@ -830,9 +832,21 @@ package rtr_ref_model;
     bit reset;
     int grant;                          // source granted in this cycle, or -1
 
-    function new(int sources);
+    // RESERVE CASES REACHED
+    // Counted over the whole run, so that a run can show that it reached the case it checks.
+    int held_heads;                     // an injected head won with one entry free
+    int held_sources;                   // the same with a network source held behind it
+    int held_flits;                     // an injected owner waited for a second free entry
+    int passed_owner;                   // a network owner took the last entry with an injected head waiting
+
+    function new(int sources, bit injection);
       this.sources = sources;
+      this.injection = injection;
       reset = 1;
+      held_heads = 0;
+      held_sources = 0;
+      held_flits = 0;
+      passed_owner = 0;
       clear();
     endfunction
 
@@ -854,20 +868,46 @@ package rtr_ref_model;
       return entries[0];
     endfunction
 
-    function void arbitrate(bit request[4]);
+    // Under the injection reserve an injected flit needs two free entries.
+    function int entries_needed(int source, bit reserve);
+      return (injection && source == 0 && reserve) ? 2 : 1;
+    endfunction
+
+    function bit network_requests(bit request[4]);
+      for (int source = 1; source < sources; source++)
+        if (request[source])
+          return 1;
+      return 0;
+    endfunction
+
+    // At a packet boundary the injected head takes part in the round robin
+    // with one free entry. When it wins with fewer free than it needs,
+    // nothing is granted and the order stays, which holds every source
+    // behind it.
+    function void arbitrate(bit request[4], bit reserve);
       int source;
       grant = -1;
       if (reset || free == 0)
         return;
       if (locked) begin
-        if (request[owner])
+        if (request[owner] && free >= entries_needed(owner, reserve))
           grant = owner;
+        else if (request[owner])
+          held_flits++;
+        if (grant > 0 && injection && request[0] && free < entries_needed(0, reserve))
+          passed_owner++;
         return;
       end
       for (int i = 1; i <= sources; i++) begin
         source = (last_winner + i) % sources;
         if (request[source]) begin
-          grant = source;
+          if (free >= entries_needed(source, reserve)) begin
+            grant = source;
+          end else begin
+            held_heads++;
+            if (network_requests(request))
+              held_sources++;
+          end
           return;
         end
       end
@@ -1188,6 +1228,7 @@ package rtr_ref_model;
     bit ej_ready;
     config_t cfg;
     bit enable;                         // CONTROL.ENABLE as applied in the core
+    bit reserve;                        // INJ_RESERVE.RESERVE as applied in the core
 
     rx_model rx[8];
     host_model host;
@@ -1205,9 +1246,10 @@ package rtr_ref_model;
       for (int dim = 0; dim < DIMS; dim++) begin
         slices[dim] = new(dim);
         queues[dim] = new();
-        turns[dim] = new(dim + 1);
+        turns[dim] = new(dim + 1, 1);
       end
-      turns[DIMS] = new(DIMS);
+      turns[DIMS] = new(DIMS, 0);
+      reserve = 1;
       eject = new();
       sync_first = 1;
       reset_sync = 1;
@@ -1279,7 +1321,7 @@ package rtr_ref_model;
           else
             request[source] = queues[slice_index].requests(turn - slice_index - 1);
         end
-        turns[turn].arbitrate(request);
+        turns[turn].arbitrate(request, reserve);
         if (turns[turn].grant >= 0) begin
           slice_index = source_slice(turn, turns[turn].grant);
           if (slice_index < 0) begin
--- a/tb/rtr_tb.sv
+++ b/tb/rtr_tb.sv
@@ -378,6 +378,7 @@ module rtr_tb;
     model.ej_ready = ej_ready === 1'b1;
     model.cfg = cfg;
     model.enable = enabled;
+    model.reserve = reserve_on;
     model.step();
   end
 
@@ -435,6 +436,7 @@ module rtr_tb;
       cfg = CONFIG_RESET;
       enabled = 0;
       disable_edge = cycle;
+      reserve_on = 1;
       for (int link = 0; link < 8; link++) begin
         rx_credit_sum_only[link] = 0;
         rx_undefined[link] = 0;
@@ -456,6 +458,11 @@ module rtr_tb;
       end
       control_write_edge = 0;
     end
+    if (reserve_write_edge != 0 && cycle == reserve_write_edge + 4) begin
+      if (!core_in_reset && reserve_write_edge + 3 >= core_run_edge)
+        reserve_on = reserve_write_value;
+      reserve_write_edge = 0;
+    end
   end
 
   initial begin
@@ -601,7 +608,7 @@ module rtr_tb;
     axi_read_expect(ADDR_COORD, 32'h0, RESP_OKAY);
     axi_read_expect(ADDR_RING_SIZE, RING_SIZE_RESET, RESP_OKAY);
     axi_read_expect(ADDR_DATELINE, 32'h0, RESP_OKAY);
-    axi_read_expect(ADDR_INJ_RESERVE, 32'h0, RESP_OKAY);
+    axi_read_expect(ADDR_INJ_RESERVE, INJ_RESERVE_RESET, RESP_OKAY);
     axi_read_expect(ADDR_CONTROL, 32'h0, RESP_OKAY);
     check_counters();
   endtask
@@ -737,6 +744,7 @@ module rtr_tb;
       "turns":        test_turns();
       "ready_reset":  test_ready_reset();
       "shared_lanes": test_shared_lanes();
+      "reserve_fairness": test_reserve_fairness();
       default: begin
         fail($sformatf("unknown test %s", test));
         report();
@@ -770,6 +778,7 @@ module rtr_tb;
     string line;
     least = 1 << 30;
     start_up(CONFIG_A);
+    expect_reserve(1);
     for (int phase = 0; phase < 2; phase++) begin
       if (phase == 0)
         flows = '{LINK_XM, LINK_YP, LINK_YM, LINK_ZP, LINK_ZM, LINK_WP, LINK_WM, HOST, LINK_XP};
@@ -884,6 +893,7 @@ module rtr_tb;
 
   task automatic test_latency();
     start_up(CONFIG_C);
+    expect_reserve(1);
     for (int src = 0; src < PORTS; src++)
       for (int dst = 0; dst < PORTS; dst++) begin
         if (!path_exists(src, dst))
@@ -910,6 +920,7 @@ module rtr_tb;
     int taken_at;
     bit [1:0] resp;
     start_up(CONFIG_B);
+    write_reserve(0);
     all_flows(flows, ANY);
     run_traffic(300, flows, 30, MAX_LENGTH);
 
@@ -984,6 +995,7 @@ module rtr_tb;
       fail("bench: no head on offer at the host while ENABLE is 0");
 
     configure(CONFIG_D);
+    expect_reserve(1);
     foreach (waiting[i])
       wait_done(waiting[i], 300);
     wait_idle();
@@ -1001,6 +1013,7 @@ module rtr_tb;
     bit [31:0] data;
     bit [1:0] resp;
     start_up(CONFIG_C);
+    write_reserve(0);
     all_flows(flows, ANY);
     fork
       run_traffic(900, flows, 30, MAX_LENGTH);
@@ -1022,6 +1035,7 @@ module rtr_tb;
         axi_read_expect(ADDR_DATELINE, CONFIG_C.dateline, RESP_OKAY);
         axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
         axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
+        expect_reserve(0);
         axi_write_expect(ADDR_COORD, CONFIG_C.coord, 4'hF, RESP_OKAY);
       end
     join
@@ -1417,6 +1431,7 @@ module rtr_tb;
       end
     join
     ej_ready_percent = 100;
+    reserve_entry();
     finish_run();
   endtask
 
@@ -1502,7 +1517,7 @@ module rtr_tb;
     axi_write_expect(ADDR_INJ_RESERVE, 32'h1, 4'hF, RESP_OKAY);
     axi_read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
     axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
-    axi_read_expect(ADDR_INJ_RESERVE, 32'h0, RESP_OKAY);
+    axi_read_expect(ADDR_INJ_RESERVE, INJ_RESERVE_RESET, RESP_OKAY);
     foreach (unmapped[i]) begin
       axi_read_expect(unmapped[i], 32'h0, expected_resp(unmapped[i], 0));
       axi_write_expect(unmapped[i], $urandom, 4'hF, expected_resp(unmapped[i], 0));
@@ -1612,6 +1627,7 @@ module rtr_tb;
     configure(CONFIG_A);
     run_traffic(300, flows, 30, MAX_LENGTH);
     directed_routing_writes();
+    reserve_register();
     finish_run();
   endtask
 
@@ -1974,6 +1990,12 @@ module rtr_tb;
   // has its own turn buffer and output. After the first two packets of a
   // flow its flits must leave on consecutive cycles.
   task automatic test_turns();
+    start_up(CONFIG_A);
+    turns_at_full_rate();
+    finish_run();
+  endtask
+
+  task automatic turns_at_full_rate();
     int groups[5][PORTS];
     packet sent[$];
     int cycles[$];
@@ -1983,7 +2005,6 @@ module rtr_tb;
     groups[2] = '{LINK_WP, IDLE, HOST, IDLE, IDLE, IDLE, IDLE, IDLE, LINK_ZP};
     groups[3] = '{HOST, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, LINK_WM};
     groups[4] = '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, HOST};
-    start_up(CONFIG_A);
     for (int group = 0; group < 5; group++) begin
       sent.delete();
       for (int src = 0; src < PORTS; src++)
@@ -2011,7 +2032,6 @@ module rtr_tb;
                          port_name(groups[group][src]), cycles[gap_at] - cycles[gap_at - 1] - 1, gap_at));
       end
     end
-    finish_run();
   endtask
 
   // READY PORTS IN RESET
@@ -2048,6 +2068,9 @@ module rtr_tb;
       wait_idle();
       configure(CONFIG_A);
     end
+    reserve_at_core_reset_end(3);
+    reserve_at_core_reset_end(2);
+    write_reserve(0);
 
     for (int channel = 0; channel < 3; channel++)
       for (int offset = 0; offset < 2; offset++) begin
@@ -2067,10 +2090,12 @@ module rtr_tb;
           fail($sformatf("COORD after cfg reset: %h response %b", data, resp));
         axi_write_expect(ADDR_DATELINE, cfg.dateline, 4'hF, RESP_OKAY);
       end
+    reserve_after_cfg_reset();
     finish_run();
   endtask
 
   `include "rtr_tb_directed.svh"
   `include "rtr_tb_tied_read.svh"
+  `include "rtr_tb_reserve.svh"
 
 endmodule
--- a/tb/rtr_tb_axi.sv
+++ b/tb/rtr_tb_axi.sv
@@ -103,6 +103,10 @@ module rtr_tb_axi (
           control_write_edge = cycle;
           control_write_value = current.data[0];
         end
+        if ({current.waddr[11:2], 2'b00} == ADDR_INJ_RESERVE && current.strobes[0]) begin
+          reserve_write_edge = cycle;
+          reserve_write_value = current.data[0];
+        end
       end
       if (ar_left && arvalid && arready === 1'b1) begin
         ar_left = 0;
--- a/tb/rtr_tb_env.sv
+++ b/tb/rtr_tb_env.sv
@@ -78,6 +78,12 @@ package rtr_tb_env;
   int control_write_edge = 0;
   bit control_write_value = 0;
 
+  // INJ_RESERVE bit 0 as applied in the core domain. A write takes effect 4
+  // edges after its last handshake, and a core reset sets the bit.
+  bit reserve_on = 1;
+  int reserve_write_edge = 0;
+  bit reserve_write_value = 0;
+
   // LINK PARTNER KNOBS
   bit rx_up_request[8] = '{default: 0};
   bit tx_up_request[8] = '{default: 0};
--- /dev/null
+++ b/tb/rtr_tb_reserve.svh
@@ -0,0 +1,454 @@
+  // INJECTION RESERVE
+
+  function automatic string turn_name(int dim);
+    string names[4] = '{"X", "Y", "Z", "W"};
+    return names[dim];
+  endfunction
+
+  // REGISTER ACCESS
+  task automatic expect_reserve(bit value);
+    if (reserve_on != value)
+      fail($sformatf("bench: INJ_RESERVE is %0d in the bench's model, expected %0d", reserve_on, value));
+    axi_read_expect(ADDR_INJ_RESERVE, {31'h0, value}, RESP_OKAY);
+  endtask
+
+  // The write response may come before the edge at which the bit changes, so the bench waits for
+  // that edge before it reads the register back.
+  task automatic write_reserve(bit value);
+    axi_write_expect(ADDR_INJ_RESERVE, {31'h0, value}, 4'hF, RESP_OKAY);
+    wait_core_edge(u_axi.write_edge + 5);
+    expect_reserve(value);
+  endtask
+
+  // Bit 0 alone is stored, under strobe 0, and CONTROL and INJ_RESERVE share one write enable that
+  // address bit 2 splits, so a write to either leaves the other as it is.
+  task automatic reserve_register();
+    bit [31:0] data;
+    bit [1:0] bresp;
+    bit [1:0] rresp;
+    expect_reserve(1);
+    axi_write_expect(ADDR_INJ_RESERVE, 32'hFFFF_FFFE, 4'hF, RESP_OKAY);
+    expect_reserve(0);
+    axi_write_expect(ADDR_INJ_RESERVE, 32'hFFFF_FFFF, 4'hE, RESP_OKAY);
+    expect_reserve(0);
+    axi_write_expect(ADDR_INJ_RESERVE | 12'h2, 32'h0000_0001, 4'h1, RESP_OKAY);
+    expect_reserve(1);
+    axi_write_expect(ADDR_INJ_RESERVE, 32'h0000_0000, 4'hE, RESP_OKAY);
+    expect_reserve(1);
+
+    axi_write_expect(ADDR_INJ_RESERVE, 32'h0, 4'hF, RESP_OKAY);
+    axi_write_expect(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, RESP_OKAY);
+    axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
+    expect_reserve(0);
+    axi_write_expect(ADDR_INJ_RESERVE, 32'h1, 4'hF, RESP_OKAY);
+    axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
+    expect_reserve(1);
+
+    // a write and a read offered together: the write goes first
+    u_axi.write_and_read(ADDR_INJ_RESERVE, 32'h0, ADDR_INJ_RESERVE, bresp, data, rresp);
+    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h0)
+      fail($sformatf("write and read of INJ_RESERVE together: read %h, responses %b %b", data, bresp, rresp));
+    u_axi.write_and_read(ADDR_INJ_RESERVE, 32'h1, ADDR_CONTROL, bresp, data, rresp);
+    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== CONTROL_ENABLE)
+      fail($sformatf("write INJ_RESERVE with read of CONTROL: read %h, responses %b %b", data, bresp, rresp));
+    expect_reserve(1);
+  endtask
+
+  // A core reset placed so that the core side takes an INJ_RESERVE write of 0 at edge m + offset. At
+  // m + 3, the first edge at which the logic runs, the write is applied. At m + 2 the logic is still
+  // cleared, so the write gets SLVERR and the bit keeps its reset value.
+  task automatic reserve_at_core_reset_end(int offset);
+    bit [1:0] resp;
+    int planned_m;
+    int taken_at;
+    wait_idle();
+    assert_core_reset();
+    links_down();
+    wait_core_edge(core_k + 10);
+    wait_cfg_edge(cfg_cycle + 1);
+    planned_m = cycle + 9 - offset;
+    fork
+      begin
+        @(negedge core_clk);
+        u_axi.write(ADDR_INJ_RESERVE, 32'h0, 4'hF, resp);
+        taken_at = u_axi.write_edge + 3;
+        $display("reserve: INJ_RESERVE write taken at edge m + %0d, response %b", taken_at - core_m, resp);
+        if (taken_at != core_m + offset)
+          fail($sformatf("bench: INJ_RESERVE write taken at edge m + %0d, meant for m + %0d", taken_at - core_m,
+                         offset));
+        if (resp !== ((taken_at <= core_m + 2) ? RESP_SLVERR : RESP_OKAY))
+          fail($sformatf("INJ_RESERVE write taken at edge m + %0d: response %b", taken_at - core_m, resp));
+        axi_read_expect(ADDR_INJ_RESERVE, (taken_at <= core_m + 2) ? INJ_RESERVE_RESET : 32'h0, RESP_OKAY);
+      end
+      begin
+        wait_core_edge(planned_m - 1);
+        release_core_reset();
+      end
+    join
+    wait_core_edge(core_m + 3);
+    links_up(4);
+    repeat (10) @(posedge core_clk);
+    expect_reserve(offset <= 2);
+    configure(CONFIG_A);
+    write_reserve(1);
+  endtask
+
+  // The bit is a core register, so a lone cfg reset keeps it. The first access after the reset, at
+  // cfg edge m + 4, reaches it: a read in the first round and a write in the second.
+  task automatic reserve_after_cfg_reset();
+    bit [1:0] resp;
+    bit [31:0] data;
+    write_reserve(0);
+    for (int round = 0; round < 2; round++) begin
+      @(negedge core_clk);
+      assert_cfg_reset();
+      repeat (8) @(posedge cfg_clk);
+      release_cfg_reset();
+      wait_cfg_edge(cfg_m + 2);
+      @(negedge core_clk);
+      if (round == 0) begin
+        u_axi.read(ADDR_INJ_RESERVE, data, resp);
+        if (u_axi.read_edge != cfg_run_core_edge)
+          fail("first AXI read after cfg reset, of INJ_RESERVE, not taken at cfg edge m+4");
+        if (resp !== RESP_OKAY || data !== 32'h0)
+          fail($sformatf("INJ_RESERVE after cfg reset: %h response %b, expected 0", data, resp));
+      end else begin
+        u_axi.write(ADDR_INJ_RESERVE, 32'h1, 4'hF, resp);
+        if (u_axi.write_edge != cfg_run_core_edge)
+          fail("first AXI write after cfg reset, of INJ_RESERVE, not taken at cfg edge m+4");
+        if (resp !== RESP_OKAY)
+          fail($sformatf("INJ_RESERVE write after cfg reset: response %b", resp));
+        wait_core_edge(u_axi.write_edge + 5);
+        expect_reserve(1);
+      end
+    end
+  endtask
+
+  // FAIRNESS
+  // Network sources keep turn buffer D (Y, Z or W) busy with 17-flit packets for tx_dp, while the
+  // partner of tx_dp holds its credits now and then, long enough for the router to spend all it has.
+  // Each hold fills the turn buffer, and once the credits come back the slices take every freed
+  // entry, so one entry stays free. An injected packet is offered once the router holds its credits
+  // again, and the reserve keeps it back. When round robin reaches it, the turn buffer must grant no
+  // network head until two entries are free and then grant it. Every injected packet therefore leaves
+  // after at most one packet of each network source that left after its arrival, and tx_dp sends a
+  // flit in every cycle from 80 cycles after a hold, when the credits it owed have come back, until
+  // the next hold begins.
+  task automatic reserve_fairness_case(int dim, int sources[$]);
+    localparam int ROUNDS = 5;
+    packet injected[$];
+    packet network[$];
+    int released[$];
+    int stalled[$];
+    int sent_at[$];
+    int out;
+    int ahead[PORTS];
+    int total;
+    int worst_total;
+    int held;
+    int first;
+    int idle;
+    int windows;
+    bit feeding;
+    out = 2 * dim;
+    feeding = 1;
+    wait_idle();
+    held = model.turns[dim].held_sources;
+    fork
+      while (feeding) begin
+        @(posedge core_clk);
+        foreach (sources[s])
+          while (queued_flits(sources[s]) < 40)
+            network.push_back(send(sources[s], out, MAX_LENGTH));
+      end
+      begin
+        repeat (120) @(posedge core_clk);
+        repeat (ROUNDS) begin
+          tx_credit_hold[out] = 1;
+          repeat ($urandom_range(100, 140)) @(posedge core_clk);
+          tx_credit_hold[out] = 0;
+          released.push_back(cycle + 80);
+          repeat ($urandom_range(80, 120)) @(posedge core_clk);
+          injected.push_back(send(HOST, out, $urandom_range(1, MAX_LENGTH)));
+          repeat (100) @(posedge core_clk);
+          stalled.push_back(cycle);
+        end
+        feeding = 0;
+      end
+    join
+    wait_idle();
+
+    // order at the turn buffer
+    worst_total = 0;
+    foreach (injected[i]) begin
+      ahead = '{default: 0};
+      total = 0;
+      foreach (network[j])
+        if (network[j].out_cycles.size() != 0 && network[j].out_cycles[0] > injected[i].in_cycle &&
+            network[j].out_cycles[0] < injected[i].out_cycles[0]) begin
+          ahead[network[j].src]++;
+          total++;
+        end
+      if (total > worst_total)
+        worst_total = total;
+      foreach (sources[s])
+        if (ahead[sources[s]] > 1)
+          fail($sformatf("reserve fairness: injected packet %0d for %s left after %0d packets from %s that came later",
+                         injected[i].id, port_name(out), ahead[sources[s]], port_name(sources[s])));
+    end
+
+    // no idle cycle at the output between the holds
+    foreach (network[j])
+      foreach (network[j].out_cycles[k])
+        sent_at.push_back(network[j].out_cycles[k]);
+    foreach (injected[i])
+      foreach (injected[i].out_cycles[k])
+        sent_at.push_back(injected[i].out_cycles[k]);
+    sent_at.sort();
+    idle = 0;
+    windows = 0;
+    foreach (released[r]) begin
+      first = -1;
+      foreach (sent_at[k])
+        if (first < 0 && sent_at[k] >= released[r])
+          first = k;
+      if (first < 0 || sent_at[first] >= stalled[r])
+        continue;
+      windows++;
+      for (int k = first + 1; k < sent_at.size() && sent_at[k] < stalled[r]; k++)
+        if (sent_at[k] != sent_at[k - 1] + 1) begin
+          idle += sent_at[k] - sent_at[k - 1] - 1;
+          fail($sformatf("reserve fairness: %s idles %0d cycles after cycle %0d with credits and a network backlog",
+                         port_name(out), sent_at[k] - sent_at[k - 1] - 1, sent_at[k - 1]));
+        end
+    end
+    if (windows != ROUNDS)
+      fail($sformatf("bench: reserve fairness on %s measured %0d of %0d windows", port_name(out), windows, ROUNDS));
+
+    // The cycle model holds a network source behind the injected head in these cycles, so the ports
+    // were compared in the case that the run is for.
+    held = model.turns[dim].held_sources - held;
+    if (held == 0)
+      fail($sformatf("bench: reserve fairness on %s never held a network source behind an injected head",
+                     port_name(out)));
+    $display("reserve fairness, turn buffer %s: %0d injected packets, at most %0d network packets ahead, %0d hold cycles with a network source held, %0d idle cycles",
+             turn_name(dim), injected.size(), worst_total, held, idle);
+  endtask
+
+  // HOLD INSIDE A NETWORK PACKET
+  // The X slice streams 17-flit packets through turn buffer Y to tx_yp. A credit hold at tx_yp fills
+  // the turn buffer, and once the credits are back the X slice takes every freed entry, so one entry
+  // stays free. An injected head that arrives inside an X packet then is ahead of its owner in the
+  // round robin, but the owner must take the last entry in every cycle up to its tail. The injected
+  // packet follows that tail, before the next X packet.
+  task automatic reserve_in_packet_case();
+    localparam int ROUNDS = 4;
+    packet network[$];
+    packet injected[$];
+    packet owners[$];
+    packet next;
+    int passed[$];
+    int grants;
+    bit feeding;
+    string line;
+    feeding = 1;
+    wait_idle();
+    fork
+      while (feeding) begin
+        @(posedge core_clk);
+        while (queued_flits(LINK_XM) < 40)
+          network.push_back(send(LINK_XM, LINK_YP, MAX_LENGTH));
+      end
+      begin
+        repeat (100) @(posedge core_clk);
+        repeat (ROUNDS) begin
+          tx_credit_hold[LINK_YP] = 1;
+          repeat ($urandom_range(100, 140)) @(posedge core_clk);
+          tx_credit_hold[LINK_YP] = 0;
+          repeat (80) @(posedge core_clk);
+          @(negedge core_clk);
+          while (receiving[LINK_YP] == null || receiving[LINK_YP].src != LINK_XM || receive_index[LINK_YP] != 1)
+            @(negedge core_clk);
+          grants = model.turns[1].passed_owner;
+          owners.push_back(receiving[LINK_YP]);
+          injected.push_back(send(HOST, LINK_YP, $urandom_range(1, MAX_LENGTH)));
+          repeat (40) @(posedge core_clk);
+          passed.push_back(model.turns[1].passed_owner - grants);
+        end
+        feeding = 0;
+      end
+    join
+    wait_idle();
+
+    // the owner streams to its tail and the injected packet comes next
+    foreach (owners[i]) begin
+      for (int k = 1; k < owners[i].out_cycles.size(); k++)
+        if (owners[i].out_cycles[k] != owners[i].out_cycles[k - 1] + 1)
+          fail($sformatf("reserve in packet: X packet %0d idles at tx_yp after flit %0d with an injected head waiting",
+                         owners[i].id, k - 1));
+      next = null;
+      foreach (network[j])
+        if (network[j].out_cycles.size() != 0 && network[j].out_cycles[0] > owners[i].out_cycles[0] &&
+            (next == null || network[j].out_cycles[0] < next.out_cycles[0]))
+          next = network[j];
+      if (injected[i].out_cycles[0] < owners[i].out_cycles[$] ||
+          (next != null && next.out_cycles[0] < injected[i].out_cycles[0]))
+        fail($sformatf("reserve in packet: injected packet %0d did not follow X packet %0d at tx_yp",
+                       injected[i].id, owners[i].id));
+
+      // the cycle model saw the owner take the last entry while the injected head waited
+      if (passed[i] == 0)
+        fail($sformatf("bench: reserve in packet round %0d had no grant of the last entry to the X packet", i));
+    end
+    line = "";
+    foreach (passed[i])
+      line = {line, $sformatf(" %0d", passed[i])};
+    $display("reserve in packet, turn buffer Y: %0d injected heads inside X packets, grants of the last entry to the owner:%s",
+             injected.size(), line);
+  endtask
+
+  // CAPACITY
+  // tx_xp is down, so turn buffer X fills with injected flits and then the host buffer. Clearing
+  // the reserve frees the fourth entry of turn buffer X, and exactly one more flit must be taken at
+  // the injection port after the write takes effect. Setting it again takes nothing back.
+  task automatic wait_injection_stopped();
+    int quiet;
+    int unsigned seen;
+    quiet = 0;
+    seen = expected_counter[CNT_INJ_FLITS];
+    while (quiet < 100) begin
+      @(posedge core_clk);
+      if (expected_counter[CNT_INJ_FLITS] != seen) begin
+        seen = expected_counter[CNT_INJ_FLITS];
+        quiet = 0;
+      end else begin
+        quiet++;
+      end
+    end
+  endtask
+
+  task automatic reserve_capacity();
+    int unsigned taken[4];
+    int effect;
+    wait_idle();
+    taken[3] = expected_counter[CNT_INJ_FLITS];
+    tx_up_request[LINK_XP] = 0;
+    repeat (12) @(posedge core_clk);
+    repeat (10)
+      void'(send(HOST, LINK_XP, MAX_LENGTH));
+    wait_injection_stopped();
+    taken[0] = expected_counter[CNT_INJ_FLITS];
+    axi_write_expect(ADDR_INJ_RESERVE, 32'h0, 4'hF, RESP_OKAY);
+    effect = u_axi.write_edge + 4;
+    wait_core_edge(effect + 1);
+    expect_reserve(0);
+    wait_injection_stopped();
+    taken[1] = expected_counter[CNT_INJ_FLITS];
+    if (taken[1] != taken[0] + 1)
+      fail($sformatf("reserve: clearing INJ_RESERVE with tx_xp stalled let %0d more flits in, expected 1",
+                     int'(taken[1] - taken[0])));
+    else if (u_host.last_accept <= effect || u_host.last_accept > effect + 12)
+      fail($sformatf("reserve: flit taken at edge %0d after clearing INJ_RESERVE at edge %0d", u_host.last_accept,
+                     effect));
+    write_reserve(1);
+    wait_injection_stopped();
+    taken[2] = expected_counter[CNT_INJ_FLITS];
+    if (taken[2] != taken[1])
+      fail($sformatf("reserve: setting INJ_RESERVE with tx_xp stalled let %0d more flits in, expected none",
+                     int'(taken[2] - taken[1])));
+    $display("reserve: tx_xp stalled, the host port took %0d flits with the reserve, one more %0d cycles after it was cleared",
+             taken[0] - taken[3], u_host.last_accept - effect);
+    tx_up_request[LINK_XP] = 1;
+    wait_idle();
+  endtask
+
+  // ENTRY RULE
+  // Each of turn buffers X to W takes 17-flit injected packets with 3-flit ones between them. The
+  // output starts down, so that the first short packet takes three entries and the next head waits
+  // for a second free one, and later the partner holds its credits now and then. The cycle model
+  // writes no injected flit with fewer than two free entries and grants a held head in the first
+  // cycle with two, so the ports show any other choice. Each buffer must hold a head and a flit
+  // inside a packet at least once.
+  task automatic reserve_entry();
+    int heads[4];
+    int flits[4];
+    int out;
+    int gaps;
+    gaps = inj_gap_percent;
+    inj_gap_percent = 0;
+    for (int dim = 0; dim < 4; dim++) begin
+      wait_idle();
+      out = 2 * dim;
+      heads[dim] = model.turns[dim].held_heads;
+      flits[dim] = model.turns[dim].held_flits;
+      tx_up_request[out] = 0;
+      repeat (12) @(posedge core_clk);
+      repeat (6) begin
+        void'(send(HOST, out, 3));
+        void'(send(HOST, out, MAX_LENGTH));
+      end
+      repeat (40) @(posedge core_clk);
+      tx_up_request[out] = 1;
+      repeat (3) begin
+        repeat ($urandom_range(5, 20)) @(posedge core_clk);
+        tx_credit_hold[out] = 1;
+        repeat ($urandom_range(50, 90)) @(posedge core_clk);
+        tx_credit_hold[out] = 0;
+      end
+      wait_idle();
+      heads[dim] = model.turns[dim].held_heads - heads[dim];
+      flits[dim] = model.turns[dim].held_flits - flits[dim];
+      if (heads[dim] == 0 || flits[dim] == 0)
+        fail($sformatf("bench: reserve entry at turn buffer %s held %0d heads and %0d flits, expected some of each",
+                       turn_name(dim), heads[dim], flits[dim]));
+    end
+    inj_gap_percent = gaps;
+    $display("reserve entry: hold cycles of injected heads %0d %0d %0d %0d and of flits inside packets %0d %0d %0d %0d at X to W",
+             heads[0], heads[1], heads[2], heads[3], flits[0], flits[1], flits[2], flits[3]);
+  endtask
+
+  // TOGGLED UNDER TRAFFIC
+  // Random traffic with partners that hold their credits now and then, so that turn buffers fill,
+  // while the bit is cleared and set. Nothing may be lost, duplicated or reordered.
+  task automatic reserve_under_traffic();
+    int flows[PORTS];
+    int link;
+    all_flows(flows, ANY);
+    fork
+      run_traffic(1600, flows, 30, MAX_LENGTH);
+      repeat (10) begin
+        repeat ($urandom_range(40, 120)) @(posedge core_clk);
+        write_reserve(!reserve_on);
+      end
+      repeat (10) begin
+        link = $urandom_range(0, 7);
+        tx_credit_hold[link] = 1;
+        repeat ($urandom_range(40, 100)) @(posedge core_clk);
+        tx_credit_hold[link] = 0;
+        repeat ($urandom_range(10, 40)) @(posedge core_clk);
+      end
+    join
+    wait_idle();
+    if (!reserve_on)
+      write_reserve(1);
+  endtask
+
+  // The base run of turns at full rate is held here, with the reserve on, since the bench takes
+  // twelve runs at most.
+  task automatic test_reserve_fairness();
+    start_up(CONFIG_A);
+    expect_reserve(1);
+    turns_at_full_rate();
+    reserve_fairness_case(1, '{LINK_XM});
+    reserve_fairness_case(2, '{LINK_XM, LINK_YM});
+
+    // With both slices sending, the X head behind the held injected head keeps the Y slice back by
+    // itself, so the Y slice also runs alone to show that the hold stops the second source too.
+    reserve_fairness_case(2, '{LINK_YM});
+
+    reserve_fairness_case(3, '{LINK_XM});
+    reserve_in_packet_case();
+    reserve_capacity();
+    reserve_under_traffic();
+    finish_run();
+  endtask
