package rtr_tb_env;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;

  // PACKET STATES
  typedef enum int {
    QUEUED,                             // waiting in a partner or host queue
    SENDING,                            // head sent, tail not yet
    INSIDE,                             // all flits taken by the router
    ARRIVING,                           // head seen at the output
    DONE,
    LOST,                               // may be lost, by a reset or a cut link
    DROPPED                             // never to appear
  } state_t;

  class packet;
    int id;
    int src;
    int src_vc;
    bit [31:0] dest;
    int length;                         // as framed by the router
    bit [127:0] data[$];                // flits as sent
    bit [1:0] sent_type[$];             // {head, tail} as sent
    bit sent_vc[$];                     // VC bit as sent on a link
    bit overrun;                        // sent without credits
    bit headless;                       // no head where one is due, so every flit is dropped
    hop_t hop;
    bit [127:0] expect_data[$];         // flits as they must leave, fillers included
    state_t state;
    int in_cycle;                       // head valid at the input
    int in_cycles[$];
    int out_cycles[$];
    int lost_after;
    bit timed;                          // uncontended, latency checked
    bit route_open;                     // routing writes may meet its head, port settled at the output

    function new();
      id = 0;
      src = 0;
      src_vc = 0;
      dest = 0;
      length = 0;
      overrun = 0;
      headless = 0;
      state = QUEUED;
      in_cycle = 0;
      lost_after = 0;
      timed = 0;
      route_open = 0;
      hop.port = 0;
      hop.vc = 0;
      hop.turns = 0;
    endfunction
  endclass

  // CLOCK, RESULT AND CONFIGURATION
  int unsigned cycle = 0;               // number of the latest core_clk rising edge
  int errors = 0;
  bit judge = 0;                        // outputs are judged once the first reset has acted
  config_t cfg = CONFIG_RESET;
  int latency_margin = 1000;
  int timed_packets = 0;

  // Core reset edges: first edge with the pin sampled low, first edge of logic
  // running again. run_edge is 0 while the reset is held.
  bit core_in_reset = 0;
  int core_k = 0;
  int core_run_edge = 0;

  // ENABLE as applied in the core domain, with the edges at which it last
  // changed. A CONTROL write takes effect 4 edges after its last handshake.
  bit enabled = 0;
  int enable_edge = 0;
  int disable_edge = 0;
  int control_write_edge = 0;
  bit control_write_value = 0;

  // LINK PARTNER KNOBS
  bit rx_up_request[8] = '{default: 0};
  bit tx_up_request[8] = '{default: 0};
  int rx_gap_percent[8] = '{default: 0};
  int tx_credit_delay[8] = '{default: 1};     // cycles a flit stays in the partner
  int tx_credit_jitter[8] = '{default: 0};
  bit tx_credit_hold[8] = '{default: 0};      // partner keeps every credit
  bit tx_release_hold[8] = '{default: 0};     // partner pays what it owes but frees no entry
  int tx_credit_start[8] = '{default: 2};     // cycles from tx_up to the partner's first credit
  bit rx_credit_sum_only[8] = '{default: 0};  // per-VC credit totals undefined after a VC error
  bit rx_undefined[8] = '{default: 0};        // after an overrun, until a core reset
  int rx_credits_seen[8][2] = '{default: '{default: 0}};   // partner counters

  // HOST KNOBS
  int ej_ready_percent = 100;
  int inj_gap_percent = 0;

  // QUEUES
  packet link_queue[8][2][$];
  packet inj_queue[$];

  // EXPECTED COUNTERS
  bit counting = 0;
  int unsigned expected_counter[COUNTERS] = '{default: 0};

  // SCOREBOARD
  packet packets[int];
  int order[int][$];                    // key (src * 2 + vc) * PORTS + output
  packet receiving[PORTS];
  int receive_index[PORTS] = '{default: 0};
  int open_packets = 0;
  int next_id = 1;
  int delivered = 0;
  int unsigned out_flits[PORTS] = '{default: 0};
  int unsigned path_flits[PORTS][PORTS] = '{default: '{default: 0}};   // [input][output]
  int rx_cuts = 0;
  int tx_cuts = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void count_event(int counter);
    if (counting)
      expected_counter[counter]++;
  endfunction

  function automatic void clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      expected_counter[i] = 0;
  endfunction

  function automatic int order_key(packet p);
    return (p.src * 2 + p.src_vc) * PORTS + p.hop.port;
  endfunction

  function automatic void remove_from_order(packet p);
    int key;
    key = order_key(p);
    if (!order.exists(key))
      return;
    for (int i = 0; i < order[key].size(); i++)
      if (order[key][i] == p.id) begin
        order[key].delete(i);
        return;
      end
  endfunction

  function automatic void set_lost(packet p, int after);
    if (p.state == SENDING || p.state == INSIDE || p.state == ARRIVING)
      open_packets--;
    remove_from_order(p);
    p.state = LOST;
    p.lost_after = after;
  endfunction

  // GENERATOR
  // Random data with the packet number in bits [127:96] of every flit, so a
  // head identifies its packet at any output.
  function automatic packet make_packet(int src, bit [31:0] dest, int vc, int length);
    packet p;
    bit [127:0] word;
    p = new();
    p.id = next_id++;
    p.src = src;
    p.src_vc = vc;
    p.dest = dest;
    p.length = length;
    for (int i = 0; i < length; i++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      word[127:96] = p.id;
      if (i == 0) begin
        word[31:0] = dest;
        word[36:32] = 5'(length);
      end
      p.data.push_back(word);
      p.sent_type.push_back({i == 0, i == length - 1});
      p.sent_vc.push_back(vc != 0);
    end
    p.expect_data = p.data;
    packets[p.id] = p;
    return p;
  endfunction

  // Picks a destination that takes a packet from src to output dst, as if it
  // came from a neighbour along a shortest route, and its arrival VC. want_vc
  // of 0 or 1 asks for that arrival VC where the route allows it.
  function automatic bit [31:0] pick_dest(int src, int dst, int want_vc, output int vc);
    bit [31:0] dest;
    int out_dim;
    bit out_minus;
    int size;
    int coord;
    int delta;
    int in_dim;
    bit in_minus;
    int reach;
    int remain;
    int hops;
    int options[$];
    int node;
    int crossed;
    dest = cfg.coord;
    vc = 0;
    out_dim = (dst == HOST) ? DIMS : dst / 2;
    out_minus = (dst != HOST) && (dst % 2 == 1);

    // output dimension
    if (dst != HOST) begin
      size = field(cfg.ring_size, out_dim);
      coord = field(cfg.coord, out_dim);
      if (src != HOST && src / 2 == out_dim) begin
        reach = rx_travels_minus(src) ? (size - 1) / 2 : size / 2;
        remain = $urandom_range(1, reach > 1 ? reach - 1 : 1);
      end else begin
        remain = out_minus ? $urandom_range(1, (size - 1) / 2) : $urandom_range(1, size / 2);
      end
      delta = out_minus ? size - remain : remain;
      dest[8*out_dim +: 8] = 8'((coord + delta) % size);
    end

    // later dimensions
    for (int dim = out_dim + 1; dim < DIMS; dim++)
      dest[8*dim +: 8] = 8'($urandom_range(0, field(cfg.ring_size, dim) - 1));

    // hops already taken in the arrival dimension
    if (src != HOST) begin
      in_dim = src / 2;
      in_minus = rx_travels_minus(src);
      size = field(cfg.ring_size, in_dim);
      coord = field(cfg.coord, in_dim);
      reach = in_minus ? (size - 1) / 2 : size / 2;
      remain = in_minus ? (coord - field(dest, in_dim) + size) % size : (field(dest, in_dim) - coord + size) % size;
      for (hops = 1; hops <= reach - remain; hops++) begin
        crossed = 0;
        for (int h = 1; h <= hops; h++) begin
          node = in_minus ? (coord + h) % size : (coord - h + size) % size;
          if (in_minus ? node == (field(cfg.dateline, in_dim) + 1) % size : node == field(cfg.dateline, in_dim))
            crossed = 1;
        end
        if (want_vc < 0 || crossed == want_vc)
          options.push_back(crossed);
        else if (hops == reach - remain && options.size() == 0)
          options.push_back(crossed);
      end
      if (options.size() > 0)
        vc = options[$urandom_range(0, options.size() - 1)];
    end
    return dest;
  endfunction

  // Builds a packet for src to dst. The model's route must agree with the
  // generator, else the bench itself is wrong.
  function automatic packet build(int src, int dst, int length, int want_vc = -1);
    packet p;
    bit [31:0] dest;
    int vc;
    hop_t hop;
    dest = pick_dest(src, dst, want_vc, vc);
    p = make_packet(src, dest, vc, length);
    hop = route(cfg, dest, src, vc);
    if (hop.port != dst)
      fail($sformatf("bench: generator sent %s to %s but the model routes it to %s",
                     port_name(src), port_name(dst), port_name(hop.port)));
    return p;
  endfunction

  function automatic packet send(int src, int dst, int length, int want_vc = -1);
    packet p;
    p = build(src, dst, length, want_vc);
    queue_packet(p);
    return p;
  endfunction

  // A packet to coordinates (0, 0, 0, 0), which are valid under any ring
  // sizes, for traffic that crosses a core reset.
  function automatic packet send_home(int src, int length);
    packet p;
    p = make_packet(src, 32'h0, 0, length);
    queue_packet(p);
    return p;
  endfunction

  // The flits of p from index first on, sent as if they began a packet. The
  // router drops each one, so none may appear, and p's number in their data
  // marks any that does.
  function automatic packet headless_rest(packet p, int first);
    packet rest;
    rest = new();
    rest.id = next_id++;
    rest.src = p.src;
    rest.src_vc = p.src_vc;
    rest.dest = p.dest;
    rest.headless = 1;
    for (int i = first; i < p.data.size(); i++) begin
      rest.data.push_back(p.data[i]);
      rest.sent_type.push_back(p.sent_type[i]);
      rest.sent_vc.push_back(p.sent_vc[i]);
    end
    rest.length = rest.data.size();
    rest.expect_data = rest.data;
    packets[rest.id] = rest;
    return rest;
  endfunction

  // The first flits of p alone, as a host that stops inside a packet.
  function automatic packet front_part(packet p, int count);
    packet front;
    front = new();
    front.id = p.id;
    front.src = p.src;
    front.src_vc = p.src_vc;
    front.dest = p.dest;
    front.length = p.length;
    for (int i = 0; i < count; i++) begin
      front.data.push_back(p.data[i]);
      front.sent_type.push_back(p.sent_type[i]);
      front.sent_vc.push_back(p.sent_vc[i]);
    end
    front.expect_data = p.expect_data;
    packets[p.id] = front;
    return front;
  endfunction

  // Puts a packet on a VC of the sender's choice, whatever its path upstream.
  function automatic void force_vc(packet p, int vc);
    p.src_vc = vc;
    foreach (p.sent_vc[i])
      p.sent_vc[i] = (vc != 0);
  endfunction

  function automatic void queue_packet(packet p);
    if (p.src == HOST)
      inj_queue.push_back(p);
    else
      link_queue[p.src][p.src_vc].push_back(p);
  endfunction

  // Outputs that a packet from src may take without turning back.
  function automatic int random_output(int src);
    int choices[$];
    int first;
    first = (src == HOST) ? 0 : src / 2;
    for (int link = 0; link < LINKS; link++) begin
      if (link / 2 < first)
        continue;
      if (src != HOST && link / 2 == first && link != (src ^ 1))
        continue;
      if (field(cfg.ring_size, link / 2) < 5)
        continue;
      choices.push_back(link);
    end
    choices.push_back(HOST);
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic bit queues_empty();
    if (inj_queue.size() != 0)
      return 0;
    for (int link = 0; link < LINKS; link++)
      if (link_queue[link][0].size() != 0 || link_queue[link][1].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int queued_flits(int src);
    int flits;
    flits = 0;
    if (src == HOST) begin
      foreach (inj_queue[i])
        flits += inj_queue[i].data.size();
    end else begin
      for (int vc = 0; vc < 2; vc++)
        for (int i = 0; i < link_queue[src][vc].size(); i++)
          flits += link_queue[src][vc][i].data.size();
    end
    return flits;
  endfunction

  // Withdraws packets not yet sent. The host keeps a head that is on offer.
  function automatic void drop_queued(bit keep_host_front);
    packet kept;
    kept = null;
    if (inj_queue.size() != 0 && (inj_queue[0].state == SENDING || inj_queue[0].state == ARRIVING ||
                                  (keep_host_front && inj_queue[0].state == QUEUED)))
      kept = inj_queue[0];
    foreach (inj_queue[i])
      if (inj_queue[i].state == QUEUED && inj_queue[i] != kept)
        inj_queue[i].state = DROPPED;
    inj_queue.delete();
    if (kept != null)
      inj_queue.push_back(kept);
    for (int link = 0; link < LINKS; link++)
      for (int vc = 0; vc < 2; vc++) begin
        for (int i = 0; i < link_queue[link][vc].size(); i++)
          if (link_queue[link][vc][i].state == QUEUED)
            link_queue[link][vc][i].state = DROPPED;
        while (link_queue[link][vc].size() > 1)
          void'(link_queue[link][vc].pop_back());
        if (link_queue[link][vc].size() == 1 && link_queue[link][vc][0].state == DROPPED)
          void'(link_queue[link][vc].pop_back());
      end
  endfunction

  // SENDER EVENTS
  function automatic void head_sent(packet p, int at);
    int key;
    p.in_cycle = at;
    if (p.overrun || p.headless) begin
      p.state = DROPPED;
      return;
    end
    p.state = SENDING;
    p.hop = route(cfg, p.dest, p.src, p.src_vc);
    p.route_open = routes_open;
    if (!p.route_open) begin
      key = order_key(p);
      order[key].push_back(p.id);
    end
    open_packets++;
  endfunction

  function automatic void flit_sent(packet p, int index, int at);
    p.in_cycles.push_back(at);
    if (p.headless)
      count_event((p.src == HOST) ? CNT_INJ_ERRORS : CNT_RX_ERRORS + p.src);
    if (index == p.data.size() - 1 && p.state == SENDING)
      p.state = INSIDE;
  endfunction

  // A receive link went down inside a packet while the router runs: the
  // router completes it with zero fillers up to its length and counts an error.
  function automatic void rx_cut(packet p, int sent);
    rx_cuts++;
    for (int i = sent; i < p.length; i++)
      p.expect_data[i] = '0;
    if (p.state == SENDING)
      p.state = INSIDE;
    count_event(CNT_RX_ERRORS + p.src);
  endfunction

  // SATURATED TURN BUFFER WINDOWS
  // One bit for each turn buffer, X to E, set while it has a source at full rate and a free
  // consumer, for builds of the bench that count the turn buffers' own strobes.
  bit [DIMS:0] turn_window_open = '0;
  int turn_window_name = 0;
  bit turn_windows_done = 0;

  // ROUTING WRITES UNDER TRAFFIC
  // Each value that the routing registers take, from the first edge at which a head is loaded with
  // it. A packet sent while routes_open is set may leave by any of the values that stood from its
  // head's arrival to its head's exit, and its order is checked per input VC and output port.
  typedef struct {
    int first_edge;
    config_t value;
  } config_step_t;

  config_step_t config_steps[$];
  bit routes_open = 0;
  bit arrival_config_only = 0;          // the scoreboard takes only the value at the head's arrival
  int open_route_last[int];             // in_cycle of the last head seen, by order key
  int routes_moved = 0;                 // packets that left by a value written after their head arrived

  function automatic void record_config(int first_edge, config_t value);
    config_steps.push_back('{first_edge: first_edge, value: value});
  endfunction

  // VC of a head sent on link port under the registers in value. A packet that continues in its
  // arrival dimension stays on VC1.
  function automatic bit sent_vc(config_t value, int in_port, int in_vc, int port);
    int dim;
    bit minus;
    dim = port / 2;
    minus = port % 2;
    if (in_port != HOST && in_port / 2 == dim && in_vc != 0)
      return 1;
    return crosses_dateline(value, dim, minus);
  endfunction

  function automatic void settle_open_route(packet p, int port, bit vc, int at);
    config_t window[$];
    int first;
    bit port_found;
    bit vc_found;
    int key;
    first = 0;
    foreach (config_steps[i])
      if (config_steps[i].first_edge <= p.in_cycle)
        first = i;
    foreach (config_steps[i])
      if (i == first || (i > first && config_steps[i].first_edge <= at && !arrival_config_only))
        window.push_back(config_steps[i].value);
    port_found = 0;
    vc_found = 0;
    foreach (window[r])
      if (route(window[r], p.dest, p.src, p.src_vc).port == port) begin
        port_found = 1;
        foreach (window[d])
          if (port == HOST || sent_vc(window[d], p.src, p.src_vc, port) == vc)
            vc_found = 1;
      end
    if (!port_found)
      fail($sformatf("%s: packet %0d from %s leaves by no routing registers of its window (%0d values from edge %0d)",
                     port_name(port), p.id, port_name(p.src), window.size(), p.in_cycle));
    else if (!vc_found)
      fail($sformatf("%s: packet %0d from %s on VC%0d, which no routing registers of its window give", port_name(port),
                     p.id, port_name(p.src), vc));
    if (route(window[0], p.dest, p.src, p.src_vc).port != port)
      routes_moved++;
    p.hop.port = port;
    p.hop.vc = vc;
    key = order_key(p);
    if (open_route_last.exists(key) && open_route_last[key] >= p.in_cycle)
      fail($sformatf("%s: packet %0d from %s VC%0d is out of order", port_name(port), p.id, port_name(p.src), p.src_vc));
    open_route_last[key] = p.in_cycle;
  endfunction

  // OUTPUT EVENTS
  function automatic void out_flit(int port, bit vc, bit head, bit tail, bit [127:0] data, int at);
    packet p;
    int id;
    int index;
    out_flits[port]++;
    p = receiving[port];
    if (p == null) begin
      id = int'(data[127:96]);
      if (!head) begin
        fail($sformatf("%s: flit with head bit low and no open packet (data %h)", port_name(port), data));
        return;
      end
      if (!packets.exists(id)) begin
        fail($sformatf("%s: head of unknown packet %0d (data %h)", port_name(port), id, data));
        return;
      end
      p = packets[id];
      if (p.state == LOST) begin
        if (at > p.lost_after)
          fail($sformatf("%s: packet %0d appears after the event that discarded it", port_name(port), id));
      end else if (p.state != SENDING && p.state != INSIDE) begin
        fail($sformatf("%s: packet %0d appears in state %s (duplicate or never sent)", port_name(port), id, p.state.name()));
      end
      if (p.route_open)
        settle_open_route(p, port, vc, at);
      else if (port != p.hop.port)
        fail($sformatf("%s: packet %0d from %s should leave on %s", port_name(port), id, port_name(p.src), port_name(p.hop.port)));
      if (p.state != LOST) begin
        if (!p.route_open && (order[order_key(p)].size() == 0 || order[order_key(p)][0] != id))
          fail($sformatf("%s: packet %0d from %s VC%0d is out of order", port_name(port), id, port_name(p.src), p.src_vc));
        remove_from_order(p);
        p.state = ARRIVING;
      end
      receiving[port] = p;
      receive_index[port] = 0;
    end else if (head) begin
      fail($sformatf("%s: head bit inside packet %0d", port_name(port), p.id));
    end
    index = receive_index[port];
    if (data !== p.expect_data[index])
      fail($sformatf("%s: packet %0d flit %0d is %h, expected %h", port_name(port), p.id, index, data, p.expect_data[index]));
    if (port != HOST && vc != p.hop.vc[0])
      fail($sformatf("%s: packet %0d flit %0d on VC%0d, expected VC%0d", port_name(port), p.id, index, vc, p.hop.vc));
    if (head != (index == 0) || tail != (index == p.length - 1))
      fail($sformatf("%s: packet %0d flit %0d has head %0d tail %0d, length %0d", port_name(port), p.id, index, head, tail, p.length));
    p.out_cycles.push_back(at);
    path_flits[p.src][port]++;
    receive_index[port] = index + 1;
    if (index + 1 == p.length) begin
      receiving[port] = null;
      if (p.state == ARRIVING) begin
        p.state = DONE;
        open_packets--;
        delivered++;
        if (p.timed)
          check_latency(p);
      end
    end
  endfunction

  // Link partner went down: the open packet is cut and its rest discarded.
  function automatic void out_cut(int port, int at);
    if (receiving[port] != null) begin
      tx_cuts++;
      set_lost(receiving[port], at + 2);
      receiving[port] = null;
    end
  endfunction

  // A flit that reached a link in the cycles after its partner went down.
  function automatic void out_flit_dropped(int port, bit head, bit [127:0] data, int at);
    int id;
    if (!head)
      return;
    id = int'(data[127:96]);
    if (packets.exists(id) && packets[id].state != DONE)
      set_lost(packets[id], at);
  endfunction

  // Core reset: every packet inside the router may be lost, and none may
  // appear once the cleared outputs are seen.
  function automatic void core_reset_packets(int after);
    foreach (packets[id]) begin
      if (packets[id].state == SENDING || packets[id].state == INSIDE || packets[id].state == ARRIVING)
        set_lost(packets[id], after);
      else if (packets[id].state == LOST && packets[id].lost_after > after)
        packets[id].lost_after = after;
    end
    for (int port = 0; port < PORTS; port++)
      receiving[port] = null;
  endfunction

  // LATENCY
  function automatic void check_latency(packet p);
    int expected;
    int budget;
    int measured;
    expected = latency(p.src, p.hop);
    budget = latency_budget(p.src, p.hop);
    measured = p.out_cycles[0] - p.in_cycle;
    timed_packets++;
    if (budget - measured < latency_margin)
      latency_margin = budget - measured;
    if (measured != expected)
      fail($sformatf("latency %s to %s (%0d turns, length %0d): %0d cycles, expected %0d",
                     port_name(p.src), port_name(p.hop.port), p.hop.turns, p.length, measured, expected));
    for (int i = 1; i < p.length; i++)
      if (p.out_cycles[i] - p.in_cycles[i] != measured)
        fail($sformatf("latency %s to %s flit %0d: %0d cycles, head took %0d",
                       port_name(p.src), port_name(p.hop.port), i, p.out_cycles[i] - p.in_cycles[i], measured));
  endfunction

  // FINAL CHECK
  function automatic void check_all_delivered();
    int missing;
    missing = 0;
    foreach (packets[id]) begin
      if (packets[id].state == QUEUED || packets[id].state == SENDING ||
          packets[id].state == INSIDE || packets[id].state == ARRIVING) begin
        missing++;
        if (missing <= 8)
          fail($sformatf("packet %0d from %s to %s, length %0d, not delivered (%s)", id,
                         port_name(packets[id].src), port_name(packets[id].hop.port),
                         packets[id].length, packets[id].state.name()));
      end
    end
    if (missing > 8)
      fail($sformatf("%0d packets not delivered in all", missing));
  endfunction

endpackage
