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

  task automatic directed_routing_writes();
    route_kept_at_head();
    vc_chosen_at_send();
    enable_under_traffic();
    check_credits();
    check_counters();
  endtask
