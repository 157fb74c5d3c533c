  // BAD LENGTH FIELDS
  // The head is framed as a single flit and leaves alone, with head and tail set and its data
  // unchanged. The flits that the sender meant to follow it arrive where a head is due, so each is
  // dropped as headless.
  function automatic packet bad_length_packet(int src, int dst, int flits, bit [4:0] length_field, int vc = -1);
    packet p;
    p = build(src, dst, flits, vc);
    if (src != HOST && vc >= 0)
      force_vc(p, vc);
    p.data[0][36:32] = length_field;
    p.length = 1;
    p.expect_data.delete();
    p.expect_data.push_back(p.data[0]);
    return p;
  endfunction

  // A link counts the bad length of the head and each dropped flit.
  task automatic bad_length_link(int src, int dst, int flits, bit [4:0] length_field, int vc);
    packet p;
    packet next;
    p = bad_length_packet(src, dst, flits, length_field, vc);
    repeat (flits)
      count_event(CNT_RX_ERRORS + src);
    queue_packet(p);
    next = build(src, dst, 3, vc);
    force_vc(next, vc);
    queue_packet(next);
    wait_done(p, 300);
    wait_done(next, 300);
  endtask

  // The injection port checks the type bits alone. A bad length typed as head and tail counts
  // nothing, and one typed as the head of a longer packet counts the head's missing tail bit and
  // each dropped flit.
  task automatic bad_length_injection(int dst, int flits, bit [4:0] length_field);
    packet p;
    packet next;
    p = bad_length_packet(HOST, dst, flits, length_field);
    repeat (flits > 1 ? flits : 0)
      count_event(CNT_INJ_ERRORS);
    queue_packet(p);
    next = build(HOST, dst, 2);
    queue_packet(next);
    wait_done(p, 300);
    wait_done(next, 300);
  endtask

  task automatic bad_lengths();
    bad_length_link(LINK_XM, LINK_XP, 5, 5'd0, 0);
    bad_length_link(LINK_YP, LINK_ZM, MAX_LENGTH, 5'd18, 1);
    bad_length_link(LINK_ZM, HOST, 3, 5'd31, 0);
    bad_length_link(LINK_WM, LINK_WP, 2, 5'd24, 1);
    bad_length_injection(LINK_YP, 4, 5'd0);
    bad_length_injection(HOST, MAX_LENGTH, 5'd18);
    bad_length_injection(LINK_XM, 2, 5'd31);
    bad_length_injection(LINK_WP, 1, 5'd0);
    bad_length_injection(HOST, 1, 5'd20);
    wait_idle();
    check_credits();
    check_counters();
  endtask

  // BODY FLIT ON THE OTHER VC
  // The flit is kept on its head's VC and its credit returns there when it leaves, while the
  // sender took it from the VC of the sideband. The sender then holds 65 credits on the head's VC
  // and 63 on the other until the link goes down and up again, which advertises 64 on each.
  task automatic vc_error_credits(int src, int dst, int vc);
    packet p;
    int expected[2];
    rx_credit_sum_only[src] = 1;
    p = build(src, dst, 5, vc);
    force_vc(p, vc);
    p.sent_vc[2] = !p.sent_vc[2];
    count_event(CNT_RX_ERRORS + src);
    queue_packet(p);
    wait_done(p, 300);
    repeat (12) @(posedge core_clk);
    expected[vc] = VC_CREDITS + 1;
    expected[1 - vc] = VC_CREDITS - 1;
    $display("vc error on rx_%s VC%0d: sender holds %0d VC0 and %0d VC1 credits", port_name(src), vc,
             rx_credits_seen[src][0], rx_credits_seen[src][1]);
    for (int c = 0; c < 2; c++)
      if (rx_credits_seen[src][c] != expected[c])
        fail($sformatf("rx_%s: sender holds %0d VC%0d credits after a body flit on the other VC, expected %0d",
                       port_name(src), rx_credits_seen[src][c], c, expected[c]));

    // link down and up between packets
    rx_up_request[src] = 0;
    repeat (12) @(posedge core_clk);
    rx_credit_sum_only[src] = 0;
    rx_up_request[src] = 1;
    repeat (80) @(posedge core_clk);
    for (int c = 0; c < 2; c++)
      if (rx_credits_seen[src][c] != VC_CREDITS)
        fail($sformatf("rx_%s: sender holds %0d VC%0d credits after the link came up again, expected %0d",
                       port_name(src), rx_credits_seen[src][c], c, VC_CREDITS));
    for (int c = 0; c < 2; c++) begin
      p = build(src, dst, MAX_LENGTH, c);
      force_vc(p, c);
      queue_packet(p);
    end
    wait_idle();
  endtask

  task automatic directed_errors();
    wait_idle();
    bad_lengths();
    vc_error_credits(LINK_YM, LINK_YP, 0);
    vc_error_credits(LINK_WP, HOST, 1);
    check_credits();
    check_counters();
  endtask

  // OWN NODE
  // A packet for this node goes from the host buffer through turn buffer X, the X slice's turn
  // queue and turn buffer E. That turn from X into E must cost exactly two cycles over the path
  // from the host through turn buffer X to tx_xp.
  function automatic int timed_latency(packet p);
    return p.out_cycles[0] - p.in_cycle;
  endfunction

  task automatic own_node_latency();
    int lengths[3];
    packet p;
    packet through_x;
    int straight;
    lengths = '{1, 2, MAX_LENGTH};
    through_x = build(HOST, LINK_XP, MAX_LENGTH);
    through_x.timed = 1;
    queue_packet(through_x);
    wait_done(through_x, 300);
    repeat (8) @(posedge core_clk);
    straight = timed_latency(through_x);
    foreach (lengths[i]) begin
      p = build(HOST, HOST, lengths[i]);
      p.timed = 1;
      queue_packet(p);
      wait_done(p, 300);
      repeat (8) @(posedge core_clk);
      if (p.state != DONE)
        continue;
      $display("own node: %0d flits in %0d cycles, host to tx_xp %0d", lengths[i], timed_latency(p), straight);
      if (timed_latency(p) - straight != 2)
        fail($sformatf("own node: the turn from X into E took %0d cycles, expected 2", timed_latency(p) - straight));
    end
  endtask

  // ROUTING WRITES UNDER TRAFFIC
  // COORD and RING_SIZE are rewritten while 17-flit packets cross the router. Every head is at its
  // buffer's output before the first write, and every tail arrives after the last one, so each
  // packet must go on where its head was routed.
  localparam config_t CONFIG_MOVED = '{coord: 32'h00_01_04_03, ring_size: 32'h07_08_07_06, dateline: 32'h06_04_02_02};

  task automatic route_kept_at_head();
    int srcs[4];
    int dsts[4];
    packet inflight[$];
    packet p;
    int waited;
    int first_effect;
    int last_effect;
    int moved;
    int last_head;
    int first_tail;
    int flows[PORTS];
    srcs = '{LINK_XM, LINK_YP, LINK_ZM, LINK_WP};
    dsts = '{LINK_XP, LINK_ZM, HOST, LINK_WM};
    wait_idle();
    foreach (srcs[i]) begin
      rx_gap_percent[srcs[i]] = 70;
      inflight.push_back(send(srcs[i], dsts[i], MAX_LENGTH));
    end
    waited = 0;
    while (waited < 100 && (inflight[0].in_cycles.size() == 0 || inflight[1].in_cycles.size() == 0 ||
                            inflight[2].in_cycles.size() == 0 || inflight[3].in_cycles.size() == 0)) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (6) @(posedge core_clk);

    // The links pause until both writes have taken effect, so that every tail comes after them
    // whatever the random gaps did before.
    foreach (srcs[i])
      rx_gap_percent[srcs[i]] = 100;
    axi_write_expect(ADDR_COORD, CONFIG_MOVED.coord, 4'hF, RESP_OKAY);
    first_effect = u_axi.write_edge + 4;
    axi_write_expect(ADDR_RING_SIZE, CONFIG_MOVED.ring_size, 4'hF, RESP_OKAY);
    last_effect = u_axi.write_edge + 4;
    wait_core_edge(last_effect + 1);
    foreach (srcs[i])
      rx_gap_percent[srcs[i]] = 0;
    cfg.coord = CONFIG_MOVED.coord;
    cfg.ring_size = CONFIG_MOVED.ring_size;
    wait_idle();

    moved = 0;
    last_head = 0;
    first_tail = 1 << 30;
    foreach (inflight[i]) begin
      p = inflight[i];
      if (p.in_cycle > last_head)
        last_head = p.in_cycle;
      if (p.in_cycles[p.in_cycles.size() - 1] < first_tail)
        first_tail = p.in_cycles[p.in_cycles.size() - 1];
      if (route(cfg, p.dest, p.src, p.src_vc).port != p.hop.port)
        moved++;
      if (p.in_cycle >= first_effect - 4 || p.in_cycles[p.in_cycles.size() - 1] <= last_effect)
        fail($sformatf("bench: packet from %s not across the writes (head %0d, tail %0d, writes at %0d and %0d)",
                       port_name(p.src), p.in_cycle, p.in_cycles[p.in_cycles.size() - 1], first_effect, last_effect));
    end
    $display("routing writes: last head in at edge %0d, COORD applied at %0d, RING_SIZE at %0d, first tail in at %0d",
             last_head, first_effect, last_effect, first_tail);
    $display("routing writes: %0d of %0d packets across the writes would take another port under the new registers",
             moved, inflight.size());
    if (moved == 0)
      fail("bench: the routing writes change no route of the packets across them");

    // later heads take the new routes
    all_flows(flows, ANY);
    run_traffic(300, flows, 30, MAX_LENGTH);
    wait_idle();
  endtask

  // A head that waits for its link keeps the route of its buffer, and its VC is chosen when it
  // is sent. The DATELINE write moves the Y dateline to this node, so both packets for tx_yp
  // must leave on VC1.
  task automatic vc_chosen_at_send();
    packet waiting[2];
    bit [31:0] dateline;
    hop_t hop;
    wait_idle();
    tx_up_request[LINK_YP] = 0;
    repeat (12) @(posedge core_clk);
    waiting[0] = build(LINK_XM, LINK_YP, 9, 0);
    waiting[1] = build(LINK_YM, LINK_YP, 5, 0);
    force_vc(waiting[1], 0);
    foreach (waiting[i])
      queue_packet(waiting[i]);
    while (waiting[0].state != INSIDE || waiting[1].state != INSIDE)
      @(posedge core_clk);
    repeat (10) @(posedge core_clk);

    dateline = cfg.dateline;
    dateline[15:8] = cfg.coord[15:8];
    axi_write_expect(ADDR_DATELINE, dateline, 4'hF, RESP_OKAY);
    wait_core_edge(u_axi.write_edge + 6);
    cfg.dateline = dateline;
    foreach (waiting[i]) begin
      hop = route(cfg, waiting[i].dest, waiting[i].src, waiting[i].src_vc);
      if (hop.port != waiting[i].hop.port || hop.vc == waiting[i].hop.vc)
        fail($sformatf("bench: the DATELINE write does not change the VC alone of the packet from %s",
                       port_name(waiting[i].src)));
      waiting[i].hop.vc = hop.vc;
    end
    tx_up_request[LINK_YP] = 1;
    foreach (waiting[i])
      wait_done(waiting[i], 300);
    wait_idle();
  endtask

  // ENABLE is cleared and set again under random traffic, which cuts injected packets and holds
  // credits back, and the routing registers are written with their own values, which changes
  // nothing.
  task automatic enable_under_traffic();
    int flows[PORTS];
    all_flows(flows, ANY);
    fork
      run_traffic(1000, flows, 30, MAX_LENGTH);
      begin
        repeat (3) begin
          repeat ($urandom_range(60, 150)) @(posedge core_clk);
          set_enable(0);
          repeat ($urandom_range(20, 80)) @(posedge core_clk);
          set_enable(1);
        end
        axi_write_expect(ADDR_COORD, cfg.coord, 4'hF, RESP_OKAY);
        axi_write_expect(ADDR_RING_SIZE, cfg.ring_size, 4'hF, RESP_OKAY);
        axi_write_expect(ADDR_DATELINE, cfg.dateline, 4'hF, RESP_OKAY);
      end
    join
    wait_idle();
  endtask

  // TURN BUFFERS UNDER CONTENTION
  // Turn buffers Y, Z, W and E in turn, each fed by every one of its sources with 17-flit packets
  // for the one output that it alone feeds, so that its input is oversubscribed and its consumer is
  // free. The output must carry 1,000 flits in the 1,000-cycle window.
  task automatic turn_buffers_contended();
    int outputs[DIMS];
    int flows[PORTS];
    int unsigned start;
    int moved;
    string names;
    names = "xyzwe";
    outputs = '{LINK_YP, LINK_ZM, LINK_WP, HOST};
    for (int turn = 1; turn <= DIMS; turn++) begin
      all_flows(flows, IDLE);
      flows[HOST] = (turn < DIMS) ? outputs[turn - 1] : HOST;
      for (int link = 0; link < 2 * turn; link++)
        flows[link] = outputs[turn - 1];
      run_traffic(300, flows, 20, MAX_LENGTH);
      start = out_flits[outputs[turn - 1]];
      turn_window_name = 2;
      turn_window_open[turn] = 1;
      run_traffic(1000, flows, 20, MAX_LENGTH);
      turn_window_open[turn] = 0;
      moved = int'(out_flits[outputs[turn - 1]] - start);
      $display("turn buffer %s under contention, %s moved %0d flits in 1000 cycles", names.substr(turn, turn),
               port_name(outputs[turn - 1]), moved);
      if (moved != 1000)
        fail($sformatf("turn buffer %s under contention: %s moved %0d flits in 1000 cycles", names.substr(turn, turn),
                       port_name(outputs[turn - 1]), moved));
      wait_idle();
    end
    turn_windows_done = 1;
  endtask

  // ROUTING WRITES AT RANDOM TIMES
  // COORD, RING_SIZE and DATELINE are written with random values and byte strobes at random edges
  // while random traffic flows. Every byte written comes from CONFIG_A or CONFIG_ALTERED, whose
  // fields are each below the smaller ring size of the two, so every mixture is a legal
  // configuration. Destinations are kept below both ring sizes too.
  localparam config_t CONFIG_ALTERED = '{coord: 32'h02_05_01_00, ring_size: 32'h08_08_05_07, dateline: 32'h06_06_01_03};
  localparam int RANDOM_ROUTING_WRITES = 120;

  typedef struct {
    int edge_number;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strobes;
  } routing_write_t;

  bit follow_routing_writes = 0;
  int routing_model_delay = 0;          // edges added before the model sees a write
  routing_write_t routing_writes_due[$];
  int routing_writes_applied = 0;
  int routing_values_changed = 0;
  config_t value_before_write;
  config_t value_after_write;
  int last_write_edge = -10;
  int heads_kept_at_edge = 0;           // loaded at w, routed differently by the new value
  int heads_taken_after_edge = 0;       // loaded at w + 1, routed differently by the old value
  bit address_taken = 0;
  bit data_taken = 0;
  bit [11:0] taken_addr;
  bit [31:0] taken_data;
  bit [3:0] taken_strobes;

  // The write is taken from the AXI ports. It takes effect at h + 4, and a head loaded at that edge
  // still has the old route, so the model sees the new value from edge h + 5.
  always @(posedge cfg_clk) begin
    if (follow_routing_writes) begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        address_taken = 1;
        taken_addr = {axi_awaddr[11:2], 2'b00};
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        data_taken = 1;
        taken_data = axi_wdata;
        taken_strobes = axi_wstrb;
      end
      if (address_taken && data_taken) begin
        if (taken_addr == ADDR_COORD || taken_addr == ADDR_RING_SIZE || taken_addr == ADDR_DATELINE)
          routing_writes_due.push_back('{edge_number: cycle + 4 + routing_model_delay, addr: taken_addr,
                                         data: taken_data, strobes: taken_strobes});
        address_taken = 0;
        data_taken = 0;
      end
    end
  end

  // Heads that the model loaded at this edge and whose port the last write changes. They show that
  // the run reaches both sides of the edge at which a write takes effect.
  function automatic int heads_moved_by_write();
    int moved;
    moved = 0;
    for (int link = 0; link < LINKS; link++)
      for (int vc = 0; vc < 2; vc++)
        if (model.rx[link].queue.load[vc] && model.rx[link].queue.lane[vc].head &&
            route(value_before_write, model.rx[link].queue.lane[vc].flit[31:0], link, vc).port !=
            route(value_after_write, model.rx[link].queue.lane[vc].flit[31:0], link, vc).port)
          moved++;
    if (model.host.queue.load[0] && model.host.queue.lane[0].head &&
        route(value_before_write, model.host.queue.lane[0].flit[31:0], HOST, 0).port !=
        route(value_after_write, model.host.queue.lane[0].flit[31:0], HOST, 0).port)
      moved++;
    return moved;
  endfunction

  always @(negedge core_clk) begin
    config_t previous;
    if (follow_routing_writes && cycle == last_write_edge + 1)
      heads_taken_after_edge += heads_moved_by_write();
    while (routing_writes_due.size() != 0 && routing_writes_due[0].edge_number == cycle) begin
      previous = cfg;
      case (routing_writes_due[0].addr)
        ADDR_COORD:     cfg.coord = apply_strobes(cfg.coord, routing_writes_due[0].data, routing_writes_due[0].strobes);
        ADDR_RING_SIZE: cfg.ring_size = apply_strobes(cfg.ring_size, routing_writes_due[0].data,
                                                      routing_writes_due[0].strobes);
        default:        cfg.dateline = apply_strobes(cfg.dateline, routing_writes_due[0].data,
                                                     routing_writes_due[0].strobes);
      endcase
      record_config(cycle + 1, cfg);
      routing_writes_applied++;
      if (cfg != previous)
        routing_values_changed++;
      void'(routing_writes_due.pop_front());
      value_before_write = previous;
      value_after_write = cfg;
      last_write_edge = cycle;
      heads_kept_at_edge += heads_moved_by_write();
    end
  end

  function automatic bit below_both_ring_sizes(bit [31:0] dest);
    for (int dim = 0; dim < DIMS; dim++)
      if (field(dest, dim) >= field(CONFIG_A.ring_size, dim) || field(dest, dim) >= field(CONFIG_ALTERED.ring_size, dim))
        return 0;
    return 1;
  endfunction

  // As run_traffic with random outputs, but a packet whose destination is out of range under
  // either configuration is withdrawn before it is sent.
  task automatic traffic_for_both_configs(int cycles);
    packet p;
    repeat (cycles) begin
      @(posedge core_clk);
      for (int src = 0; src < PORTS; src++) begin
        if (src < LINKS && !rx_up_request[src])
          continue;
        while (queued_flits(src) < 30) begin
          p = build(src, random_output(src), $urandom_range(1, MAX_LENGTH));
          if (below_both_ring_sizes(p.dest))
            queue_packet(p);
          else
            p.state = DROPPED;
        end
      end
    end
  endtask

  task automatic random_routing_writes(int count);
    bit [11:0] addrs[3];
    config_t source;
    bit [31:0] value;
    int which;
    addrs = '{ADDR_COORD, ADDR_RING_SIZE, ADDR_DATELINE};
    repeat (count) begin
      repeat ($urandom_range(0, 16)) @(posedge core_clk);
      which = $urandom_range(0, 2);
      source = $urandom_range(0, 1) ? CONFIG_A : CONFIG_ALTERED;
      value = (which == 0) ? source.coord : (which == 1) ? source.ring_size : source.dateline;
      axi_write_expect(addrs[which], value, 4'($urandom_range(1, 15)), RESP_OKAY);
    end
  endtask

  task automatic routing_writes_at_random();
    string fault;
    if ($value$plusargs("routing_fault=%s", fault)) begin
      if (fault == "late_model")
        routing_model_delay = 1;
      else if (fault == "early_model")
        routing_model_delay = -1;
      else if (fault == "arrival_only")
        arrival_config_only = 1;
      else
        fail($sformatf("bench: unknown routing_fault %s", fault));
    end
    wait_idle();
    config_steps.delete();
    record_config(0, cfg);
    follow_routing_writes = 1;
    routes_open = 1;
    axi_write_expect(ADDR_COORD, CONFIG_A.coord, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_RING_SIZE, CONFIG_A.ring_size, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_DATELINE, CONFIG_A.dateline, 4'hF, RESP_OKAY);
    wait_core_edge(u_axi.write_edge + 6);

    fork
      traffic_for_both_configs(RANDOM_ROUTING_WRITES * 20);
      random_routing_writes(RANDOM_ROUTING_WRITES);
    join
    wait_idle();
    routes_open = 0;
    follow_routing_writes = 0;

    $display("routing writes at random: %0d writes applied, %0d changed a register, %0d packets left by a value written after their head arrived",
             routing_writes_applied, routing_values_changed, routes_moved);
    $display("routing writes at random: %0d heads loaded at the edge of a write and %0d at the next edge had their port changed by it",
             heads_kept_at_edge, heads_taken_after_edge);
    if (routing_values_changed == 0 || routes_moved == 0)
      fail("bench: the random routing writes changed no route");
    if (heads_kept_at_edge == 0 || heads_taken_after_edge == 0)
      fail("bench: no head whose port a routing write changes was loaded at the write's edge or the next");
  endtask

  task automatic directed_routing_writes();
    route_kept_at_head();
    vc_chosen_at_send();
    enable_under_traffic();
    routing_writes_at_random();
    check_credits();
    check_counters();
  endtask
