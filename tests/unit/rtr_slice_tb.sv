// Unit bench of one dimension slice with its turn queue, link receivers and lane models.
module rtr_slice_tb;
  import rtr_pkg::*;

  parameter int DIM = 0;

  localparam int TARGETS = DIMS - DIM;
  localparam int LANES   = 5;           // m VC0, m VC1, p VC0, p VC1, turn
  localparam int LANE_TURN = 4;
  localparam int OUT_P = 0;
  localparam int OUT_M = 1;
  localparam int OUT_Q = 2;

  logic clk = 1'b0;
  logic reset_sync = 1'b1;

  always #1 clk = !clk;

  // CONFIGURATION OF THIS DIMENSION
  logic [7:0] coord;
  logic [7:0] ring_size;
  logic [7:0] dateline;

  // LANE MODELS
  typedef struct packed {
    logic [127:0] data;                 // {id, index, length, lane}
    logic         head;
    logic         tail;
    logic [4:0]   length;
    route_t       route;
  } lane_flit_t;

  // Each lane is a ring of flits, read at lane_read and written at lane_write.
  localparam int STORE = 4096;
  lane_flit_t lane_store [LANES][STORE];
  int         lane_read  [LANES];
  int         lane_write [LANES];
  lane_flit_t lane_show  [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_pop;
  bit               lane_gaps;

  // DUT
  logic         tx_valid  [2];
  logic [127:0] tx_flit   [2];
  logic [2:0]   tx_side   [2];
  logic [1:0]   tx_credit [2];
  logic         tx_up     [2];

  logic               queue_write;
  logic [127:0]       queue_write_flit;
  logic               queue_write_head;
  logic               queue_write_tail;
  logic [4:0]         queue_write_length;
  route_t             queue_write_route;
  logic [TARGETS-1:0] queue_write_target;
  logic               queue_ready;
  logic [TARGETS-1:0] queue_request;
  logic [127:0]       queue_flit;
  logic               queue_head;
  logic               queue_tail;
  logic [4:0]         queue_length;
  route_t             queue_route;
  logic [TARGETS-1:0] queue_grant;

  logic event_p_flit;
  logic event_m_flit;
  logic event_p_up;
  logic event_m_up;

  rtr_slice #(
    .DIM (DIM)
  ) dut (
    .clk           (clk),
    .reset_sync    (reset_sync),
    .scan_en       (1'b0),
    .coord         (coord),
    .ring_size     (ring_size),
    .dateline      (dateline),
    .m_lane_valid  (lane_valid[1:0]),
    .m_lane_flit   ({lane_show[1].data, lane_show[0].data}),
    .m_lane_head   ({lane_show[1].head, lane_show[0].head}),
    .m_lane_tail   ({lane_show[1].tail, lane_show[0].tail}),
    .m_lane_length ({lane_show[1].length, lane_show[0].length}),
    .m_lane_route  ({lane_show[1].route, lane_show[0].route}),
    .m_lane_pop    (lane_pop[1:0]),
    .p_lane_valid  (lane_valid[3:2]),
    .p_lane_flit   ({lane_show[3].data, lane_show[2].data}),
    .p_lane_head   ({lane_show[3].head, lane_show[2].head}),
    .p_lane_tail   ({lane_show[3].tail, lane_show[2].tail}),
    .p_lane_length ({lane_show[3].length, lane_show[2].length}),
    .p_lane_route  ({lane_show[3].route, lane_show[2].route}),
    .p_lane_pop    (lane_pop[3:2]),
    .turn_valid    (lane_valid[LANE_TURN]),
    .turn_flit     (lane_show[LANE_TURN].data),
    .turn_head     (lane_show[LANE_TURN].head),
    .turn_tail     (lane_show[LANE_TURN].tail),
    .turn_length   (lane_show[LANE_TURN].length),
    .turn_route    (lane_show[LANE_TURN].route),
    .turn_pop      (lane_pop[LANE_TURN]),
    .tx_p_valid    (tx_valid[OUT_P]),
    .tx_p_flit     (tx_flit[OUT_P]),
    .tx_p_side     (tx_side[OUT_P]),
    .tx_p_credit   (tx_credit[OUT_P]),
    .tx_p_up       (tx_up[OUT_P]),
    .tx_m_valid    (tx_valid[OUT_M]),
    .tx_m_flit     (tx_flit[OUT_M]),
    .tx_m_side     (tx_side[OUT_M]),
    .tx_m_credit   (tx_credit[OUT_M]),
    .tx_m_up       (tx_up[OUT_M]),
    .queue_write   (queue_write),
    .queue_flit    (queue_write_flit),
    .queue_head    (queue_write_head),
    .queue_tail    (queue_write_tail),
    .queue_length  (queue_write_length),
    .queue_route   (queue_write_route),
    .queue_target  (queue_write_target),
    .queue_ready   (queue_ready),
    .event_p_flit  (event_p_flit),
    .event_m_flit  (event_m_flit),
    .event_p_up    (event_p_up),
    .event_m_up    (event_m_up)
  );

  rtr_turn_queue #(
    .TARGETS (TARGETS)
  ) u_queue (
    .clk          (clk),
    .reset_sync   (reset_sync),
    .scan_en      (1'b0),
    .write        (queue_write),
    .write_flit   (queue_write_flit),
    .write_head   (queue_write_head),
    .write_tail   (queue_write_tail),
    .write_length (queue_write_length),
    .write_route  (queue_write_route),
    .write_target (queue_write_target),
    .ready        (queue_ready),
    .request      (queue_request),
    .flit         (queue_flit),
    .head         (queue_head),
    .tail         (queue_tail),
    .length       (queue_length),
    .route        (queue_route),
    .grant        (queue_grant)
  );

  // EXPECTATIONS
  typedef struct {
    int     lane;
    int     length;
    route_t route;
    int     out;
    int     vc;
    int     target;
  } packet_t;

  packet_t packets [int];
  bit      delivered [int];
  bit      cut [int];
  int      next_id;
  int      errors;
  int      cycle;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit crosses_plus();
    return coord == dateline;
  endfunction

  function automatic bit crosses_minus();
    int next;
    next = (int'(dateline) + 1) % int'(ring_size);
    return int'(coord) == next;
  endfunction

  function automatic int first_later(route_t route);
    for (int d = DIM + 1; d < DIMS; d++) begin
      if (route.move[d]) return d - DIM - 1;
    end
    return TARGETS - 1;
  endfunction

  task automatic add_packet(int lane, int length, route_t route);
    packet_t packet;
    int      id;
    id = next_id++;
    packet.lane   = lane;
    packet.length = length;
    packet.route  = route;
    packet.target = first_later(route);
    packet.vc     = 0;
    if (lane < 2) begin
      packet.out = route.move[DIM] ? OUT_P : OUT_Q;
      packet.vc  = (lane == 1) ? 1 : int'(crosses_plus());
    end else if (lane < 4) begin
      packet.out = route.move[DIM] ? OUT_M : OUT_Q;
      packet.vc  = (lane == 3) ? 1 : int'(crosses_minus());
    end else if (DIM == 0 && !route.move[DIM]) begin
      packet.out = OUT_Q;
    end else if (route.minus[DIM]) begin
      packet.out = OUT_M;
      packet.vc  = int'(crosses_minus());
    end else begin
      packet.out = OUT_P;
      packet.vc  = int'(crosses_plus());
    end
    packets[id] = packet;
    for (int index = 0; index < length; index++) begin
      lane_flit_t flit;
      flit.data   = {32'(id), 32'(index), 32'(length), 32'(lane)};
      flit.head   = index == 0;
      flit.tail   = index == length - 1;
      flit.length = (index == 0) ? 5'(length) : 5'($urandom);
      flit.route  = (index == 0) ? route : route_t'($urandom);
      if (lane_write[lane] - lane_read[lane] >= STORE) fail("lane model overflow");
      lane_store[lane][lane_write[lane] % STORE] = flit;
      lane_write[lane]++;
    end
  endtask

  function automatic route_t random_route(int lane, int straight_percent);
    route_t route;
    route = route_t'($urandom);
    if (lane < LANE_TURN) begin
      route.move[DIM] = $urandom_range(0, 99) < straight_percent;
    end else if (DIM != 0) begin
      route.move[DIM] = 1'b1;
    end else begin
      route.move[DIM] = $urandom_range(0, 99) < straight_percent;
    end
    return route;
  endfunction

  function automatic int random_length();
    return ($urandom_range(0, 3) == 0) ? 17 : $urandom_range(1, 17);
  endfunction

  // LANE DRIVE
  // A lane keeps a shown flit until it is popped and may wait before showing the next one.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bit show;
      if (lane_pop[lane]) begin
        if (!lane_valid[lane]) fail($sformatf("pop of lane %0d without a flit", lane));
        lane_read[lane]++;
      end
      if (lane_valid[lane] && !lane_pop[lane]) begin
        show = 1'b1;
      end else begin
        show = lane_write[lane] != lane_read[lane] && !(lane_gaps && $urandom_range(0, 3) == 0);
      end
      lane_valid[lane] <= show;
      lane_show[lane] <= show ? lane_store[lane][lane_read[lane] % STORE] : lane_flit_t'($urandom);
    end
    if (lane_pop[0] && lane_pop[1]) fail("both VCs of the m buffer popped in one cycle");
    if (lane_pop[2] && lane_pop[3]) fail("both VCs of the p buffer popped in one cycle");
  end

  // LINK RECEIVERS
  // avail is the sender's credit as the bench knows it, an upper bound of the slice's own count.
  int  avail      [2][2];
  int  owed       [2][2];
  int  occupancy  [2][2];
  bit  drain_stop [2][2];
  bit  manual_credits;
  bit  fast_return;
  bit  in_packet  [2];
  int  packet_id  [2];
  int  next_index [2];
  int  packet_vc  [2];
  int  out_flits  [3];

  task automatic check_flit(int out, logic [127:0] data, bit head, bit tail, int vc);
    int id;
    int index;
    int length;
    int lane;
    {id, index, length, lane} = data;
    if (!packets.exists(id)) begin
      fail($sformatf("output %0d: unknown packet %0d", out, id));
      return;
    end
    if (cut.exists(id)) fail($sformatf("output %0d: flit %0d of cut packet %0d", out, index, id));
    if (head != (index == 0)) fail($sformatf("output %0d: head bit wrong on packet %0d flit %0d", out, id, index));
    if (tail != (index == length - 1)) fail($sformatf("output %0d: tail bit wrong on packet %0d", out, id));
    if (head) begin
      if (packets[id].out != out) fail($sformatf("packet %0d from lane %0d left on output %0d, expected %0d", id, lane, out, packets[id].out));
      if (out != OUT_Q && packets[id].vc != vc) fail($sformatf("packet %0d from lane %0d sent on VC%0d, expected VC%0d", id, lane, vc, packets[id].vc));
    end
    out_flits[out]++;
  endtask

  always @(posedge clk) begin
    if (!reset_sync) begin
      cycle <= cycle + 1;
    end
    for (int link = 0; link < 2; link++) begin
      logic [1:0] pulse;
      if (tx_valid[link] && tx_up[link]) begin
        int id;
        int index;
        int length;
        int lane;
        int vc;
        vc = int'(tx_side[link][2]);
        {id, index, length, lane} = tx_flit[link];
        check_flit(link, tx_flit[link], tx_side[link][1], tx_side[link][0], vc);
        if (avail[link][vc] <= 0) fail($sformatf("link %0d VC%0d: flit sent without a credit", link, vc));
        if (tx_side[link][1]) begin
          if (in_packet[link]) fail($sformatf("link %0d: head of %0d inside packet %0d", link, id, packet_id[link]));
          if (avail[link][vc] < length) fail($sformatf("link %0d VC%0d: head of %0d flits sent with %0d credits", link, vc, length, avail[link][vc]));
          in_packet[link] = 1'b1;
          packet_id[link] = id;
          packet_vc[link] = vc;
          next_index[link] = 1;
        end else begin
          if (!in_packet[link] || id != packet_id[link] || index != next_index[link]) fail($sformatf("link %0d: flit %0d of packet %0d out of order", link, index, id));
          if (vc != packet_vc[link]) fail($sformatf("link %0d: VC changed inside packet %0d", link, id));
          next_index[link]++;
        end
        if (tx_side[link][0]) begin
          in_packet[link] = 1'b0;
          delivered[id] = 1'b1;
        end
        avail[link][vc]--;
        occupancy[link][vc]++;
        if (occupancy[link][vc] > VC_ENTRIES) fail($sformatf("link %0d VC%0d: receiver overrun", link, vc));
      end
      for (int vc = 0; vc < 2; vc++) begin
        if (occupancy[link][vc] > 0 && !drain_stop[link][vc] && (fast_return || $urandom_range(0, 2) == 0)) begin
          occupancy[link][vc]--;
          if (!manual_credits) owed[link][vc]++;
        end
        pulse[vc] = tx_up[link] && owed[link][vc] > 0 && (fast_return || $urandom_range(0, 1) == 0);
        if (pulse[vc]) begin
          owed[link][vc]--;
          avail[link][vc]++;
        end
      end
      tx_credit[link] <= pulse;
    end
  end

  // QUEUE CONSUMER
  bit grant_always;
  bit grant_wish;
  bit queue_in_packet;
  int queue_packet;
  int queue_next;

  always @(posedge clk) begin
    grant_wish <= grant_always || $urandom_range(0, 2) != 0;
  end

  assign queue_grant = grant_wish ? queue_request : '0;

  always @(posedge clk) begin
    if (queue_grant != '0) begin
      int id;
      int index;
      int length;
      int lane;
      {id, index, length, lane} = queue_flit;
      check_flit(OUT_Q, queue_flit, queue_head, queue_tail, 0);
      if (!$onehot(queue_request)) fail("queue request not one-hot");
      if (queue_head) begin
        if (queue_in_packet) fail("packets interleaved in the turn queue");
        if (queue_length != 5'(length)) fail("queue length field wrong");
        if (queue_route != packets[id].route) fail("queue route field wrong");
        queue_in_packet = 1'b1;
        queue_packet = id;
        queue_next = 1;
      end else begin
        if (!queue_in_packet || id != queue_packet || index != queue_next) fail($sformatf("turn queue: flit %0d of packet %0d out of order", index, id));
        queue_next++;
      end
      if (packets.exists(id) && !queue_request[packets[id].target]) fail($sformatf("packet %0d requested %b, expected target %0d", id, queue_request, packets[id].target));
      if (queue_tail) begin
        queue_in_packet = 1'b0;
        delivered[id] = 1'b1;
      end
    end
  end

  // LINK CONTROL
  task automatic link_down(int link);
    tx_up[link] = 1'b0;
    if (in_packet[link]) begin
      cut[packet_id[link]] = 1'b1;
    end
    in_packet[link] = 1'b0;
    for (int vc = 0; vc < 2; vc++) begin
      avail[link][vc] = 0;
      owed[link][vc] = 0;
      occupancy[link][vc] = 0;
    end
  endtask

  task automatic link_up(int link);
    tx_up[link] = 1'b1;
    for (int vc = 0; vc < 2; vc++) begin
      owed[link][vc] = VC_ENTRIES;
    end
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = in_packet[0] || in_packet[1] || queue_in_packet || queue_request != '0 || lane_valid != '0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy = busy || lane_write[lane] != lane_read[lane];
      end
      if (!busy) break;
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    if (waited >= limit) begin
      fail($sformatf("traffic did not drain: lanes %0d %0d %0d %0d %0d, valid %b, links in packet %b%b, credits %0d %0d %0d %0d",
                     lane_write[0] - lane_read[0], lane_write[1] - lane_read[1], lane_write[2] - lane_read[2],
                     lane_write[3] - lane_read[3], lane_write[4] - lane_read[4], lane_valid, in_packet[1], in_packet[0], dut.credit[0][0], dut.credit[0][1],
                     dut.credit[1][0], dut.credit[1][1]));
    end
  endtask

  task automatic configure(int size, int position, int line);
    ring_size = 8'(size);
    coord = 8'(position);
    dateline = 8'(line);
    repeat (3) @(negedge clk);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > 400000) begin
      $display("FAIL rtr_slice_tb DIM=%0d: no end after %0d cycles", DIM, cycle);
      $finish;
    end
  end

  // SCENARIOS
  task automatic cut_through_threshold();
    int sent_before;
    configure(8, 3, 6);
    link_down(OUT_P);
    repeat (5) @(negedge clk);
    manual_credits = 1'b1;
    tx_up[OUT_P] = 1'b1;
    owed[OUT_P][0] = 4;
    repeat (10) @(negedge clk);
    add_packet(0, 5, route_t'({4'(1 << DIM), 4'b0000}));
    repeat (30) @(negedge clk);
    if (out_flits[OUT_P] != 0) fail("5-flit head left with 4 credits");
    owed[OUT_P][0] = 1;
    repeat (30) @(negedge clk);
    if (out_flits[OUT_P] != 5) fail($sformatf("5-flit packet with 5 credits: %0d flits sent", out_flits[OUT_P]));
    owed[OUT_P][0] = 4;
    sent_before = out_flits[OUT_P];
    add_packet(0, 4, route_t'({4'(1 << DIM), 4'b0000}));
    repeat (30) @(negedge clk);
    if (out_flits[OUT_P] - sent_before != 4) fail("4-flit packet with exactly 4 credits did not leave");
    manual_credits = 1'b0;
    link_down(OUT_P);
    repeat (5) @(negedge clk);
    link_up(OUT_P);
    wait_idle(500);
  endtask

  task automatic latency();
    int start;
    configure(8, 3, 6);
    wait_idle(500);
    lane_gaps = 1'b0;
    add_packet(0, 1, route_t'({4'(1 << DIM), 4'b0000}));
    @(negedge clk);
    if (!lane_valid[0]) fail("lane model did not show the flit");
    start = cycle;
    while (!tx_valid[OUT_P] && cycle - start < 20) @(negedge clk);
    if (cycle - start != 1) fail($sformatf("lane to transmit register took %0d cycles, expected 1", cycle - start));
    add_packet(2, 1, route_t'(8'h00));
    @(negedge clk);
    start = cycle;
    while (!queue_write && cycle - start < 20) @(negedge clk);
    if (cycle - start != 0) fail($sformatf("lane to turn queue write took %0d cycles, expected 0", cycle - start));
    wait_idle(500);
    lane_gaps = 1'b1;
  endtask

  task automatic random_traffic(int packets_per_lane, int straight_percent);
    for (int round = 0; round < packets_per_lane; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        add_packet(lane, random_length(), random_route(lane, straight_percent));
      end
    end
    wait_idle(packets_per_lane * LANES * 17 * 4 + 1000);
  endtask

  // A VC whose receiver stops returning credits must not hold the other VC of its buffer.
  task automatic blocked_vc();
    int stuck;
    configure(8, 3, 6);
    drain_stop[OUT_P][0] = 1'b1;
    drain_stop[OUT_M][0] = 1'b1;
    for (int round = 0; round < 12; round++) begin
      add_packet(0, 17, route_t'({4'(1 << DIM), 4'b0000}));
      add_packet(2, 17, route_t'({4'(1 << DIM), 4'b0000}));
      add_packet(1, random_length(), random_route(1, 50));
      add_packet(3, random_length(), random_route(3, 50));
    end
    repeat (3000) @(negedge clk);
    if (lane_write[1] != lane_read[1] || lane_write[3] != lane_read[3]) fail("VC1 held up by a blocked VC0 of its buffer");
    stuck = lane_write[0] - lane_read[0];
    if (stuck == 0) fail("blocked VC0 drained without credits");
    drain_stop[OUT_P][0] = 1'b0;
    drain_stop[OUT_M][0] = 1'b0;
    wait_idle(5000);
  endtask

  // The link goes down inside a 17-flit packet and comes back while the rest is still being dropped.
  task automatic link_drop();
    int sent;
    configure(8, 3, 6);
    wait_idle(500);
    add_packet(0, 17, route_t'({4'(1 << DIM), 4'b0000}));
    add_packet(0, 3, route_t'({4'(1 << DIM), 4'b0000}));
    while (!(in_packet[OUT_P] && next_index[OUT_P] >= 4)) @(negedge clk);
    link_down(OUT_P);
    repeat (5) @(negedge clk);
    link_up(OUT_P);
    sent = out_flits[OUT_P];
    wait_idle(500);
    if (out_flits[OUT_P] - sent != 3) fail($sformatf("after the drop %0d flits left, expected the 3 of the next packet", out_flits[OUT_P] - sent));
  endtask

  task automatic throughput();
    int start [3];
    configure(8, 3, 6);
    wait_idle(500);
    fast_return = 1'b1;
    grant_always = 1'b1;
    lane_gaps = 1'b0;
    for (int round = 0; round < 80; round++) begin
      route_t straight;
      route_t turning;
      route_t minus;
      straight = route_t'({4'(1 << DIM), 4'b0000});
      turning = route_t'(8'h00);
      minus = route_t'({4'(1 << DIM), 4'(1 << DIM)});
      add_packet(0, 17, straight);
      add_packet(2, 17, turning);
      add_packet(LANE_TURN, 17, minus);
    end
    repeat (100) @(negedge clk);
    start = out_flits;
    repeat (1000) @(negedge clk);
    $display("FIGURE slice%0d_p_flits_per_kcycle %0d", DIM, out_flits[OUT_P] - start[OUT_P]);
    $display("FIGURE slice%0d_m_flits_per_kcycle %0d", DIM, out_flits[OUT_M] - start[OUT_M]);
    $display("FIGURE slice%0d_queue_flits_per_kcycle %0d", DIM, out_flits[OUT_Q] - start[OUT_Q]);
    for (int out = 0; out < 3; out++) begin
      if (out_flits[out] - start[out] < 1000) fail($sformatf("output %0d moved %0d flits in 1000 cycles", out, out_flits[out] - start[out]));
    end
    wait_idle(5000);
    fast_return = 1'b0;
    grant_always = 1'b0;
    lane_gaps = 1'b1;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    next_id = 0;
    lane_gaps = 1'b1;
    manual_credits = 1'b0;
    fast_return = 1'b0;
    grant_always = 1'b0;
    queue_in_packet = 1'b0;
    lane_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read[lane] = 0;
      lane_write[lane] = 0;
    end
    for (int link = 0; link < 2; link++) begin
      tx_up[link] = 1'b0;
      tx_credit[link] = '0;
      in_packet[link] = 1'b0;
      for (int vc = 0; vc < 2; vc++) begin
        avail[link][vc] = 0;
        owed[link][vc] = 0;
        occupancy[link][vc] = 0;
        drain_stop[link][vc] = 1'b0;
      end
    end
    out_flits = '{0, 0, 0};
    configure(8, 3, 6);
    repeat (5) @(negedge clk);
    reset_sync = 1'b0;
    repeat (5) @(negedge clk);

    cut_through_threshold();
    link_up(OUT_M);
    latency();

    // plus crossing, minus crossing, none, minus crossing by wrap, ring of one
    configure(8, 3, 3);
    random_traffic(60, 60);
    configure(8, 3, 2);
    random_traffic(60, 60);
    configure(8, 3, 6);
    random_traffic(60, 60);
    configure(8, 0, 7);
    random_traffic(60, 60);
    configure(5, 4, 4);
    random_traffic(30, 30);

    blocked_vc();
    link_drop();
    throughput();

    foreach (packets[id]) begin
      if (!delivered.exists(id) && !cut.exists(id)) fail($sformatf("packet %0d from lane %0d never arrived", id, packets[id].lane));
    end
    $display("slice %0d bench: %0d packets, %0d cut", DIM, next_id, cut.num());
    if (errors == 0) begin
      $display("PASS rtr_slice_tb DIM=%0d", DIM);
    end else begin
      $display("FAIL rtr_slice_tb DIM=%0d: %0d errors", DIM, errors);
    end
    $finish;
  end

endmodule
