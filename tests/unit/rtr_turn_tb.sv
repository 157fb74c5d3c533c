// Unit bench of three turn queues and the injection lane feeding one turn buffer.
module rtr_turn_tb;
  import rtr_pkg::*;

  localparam int SOURCES = 4;           // injection, then three queues
  localparam int DEPTH   = TURN_DEPTH;

  logic clk = 1'b0;
  logic reset_sync = 1'b1;

  always #1 clk = !clk;

  // PHASES
  // 0 random traffic and random pops, 1 one queue alone at full rate, 2 all sources at full rate
  int  phase;
  bit  saturate;
  bit  consumer_always;
  logic [SOURCES-1:0] source_on;

  // SOURCE FLIT DATA
  // flit = {source, packet number, index, length}. Length and route travel in the flit's own bits.
  function automatic logic [127:0] make_flit(int source, int packet, int index, int length);
    return {32'(source), 32'(packet), 32'(index), 32'(length)};
  endfunction

  // QUEUES
  logic [SOURCES-1:1]         queue_write;
  logic [SOURCES-1:1][127:0]  queue_write_flit;
  logic [SOURCES-1:1]         queue_write_head;
  logic [SOURCES-1:1]         queue_write_tail;
  logic [SOURCES-1:1]         queue_ready;
  logic [SOURCES-1:1]         queue_request;
  logic [SOURCES-1:1][127:0]  queue_flit;
  logic [SOURCES-1:1]         queue_head;
  logic [SOURCES-1:1]         queue_tail;
  logic [SOURCES-1:1][4:0]    queue_length;
  route_t [SOURCES-1:1]       queue_route;

  // INJECTION LANE AND TURN BUFFER
  logic         inj_valid;
  logic [127:0] inj_flit;
  logic         inj_head;
  logic         inj_tail;

  logic [SOURCES-1:0]        request;
  logic [SOURCES-1:0]        grant;
  logic                      lane_valid;
  logic [127:0]              lane_flit;
  logic                      lane_head;
  logic                      lane_tail;
  logic [4:0]                lane_length;
  route_t                    lane_route;
  logic                      lane_pop;

  for (genvar q = 1; q < SOURCES; q++) begin : gen_queue
    rtr_turn_queue #(
      .TARGETS (1)
    ) u_queue (
      .clk          (clk),
      .reset_sync   (reset_sync),
      .scan_en      (1'b0),
      .write        (queue_write[q]),
      .write_flit   (queue_write_flit[q]),
      .write_head   (queue_write_head[q]),
      .write_tail   (queue_write_tail[q]),
      .write_length (queue_write_flit[q][4:0]),
      .write_route  (route_t'(queue_write_flit[q][71:64])),   // packet number
      .write_target (1'b1),
      .ready        (queue_ready[q]),
      .request      (queue_request[q]),
      .flit         (queue_flit[q]),
      .head         (queue_head[q]),
      .tail         (queue_tail[q]),
      .length       (queue_length[q]),
      .route        (queue_route[q]),
      .grant        (grant[q])
    );
  end

  assign request = {queue_request, inj_valid};

  rtr_turn_buffer #(
    .SOURCES   (SOURCES),
    .INJECTION (1'b1),
    .DEPTH     (DEPTH)
  ) dut (
    .clk           (clk),
    .reset_sync    (reset_sync),
    .scan_en       (1'b0),
    .request       (request),
    .source_flit   ({queue_flit, inj_flit}),
    .source_head   ({queue_head, inj_head}),
    .source_tail   ({queue_tail, inj_tail}),
    .source_length ({queue_length, inj_flit[4:0]}),
    .source_route  ({queue_route, route_t'(inj_flit[71:64])}),
    .grant         (grant),
    .lane_valid    (lane_valid),
    .lane_flit     (lane_flit),
    .lane_head     (lane_head),
    .lane_tail     (lane_tail),
    .lane_length   (lane_length),
    .lane_route    (lane_route),
    .lane_pop      (lane_pop)
  );

  // PRODUCERS
  // Each source sends packets of 1 to 17 flits, numbered per source. Queue writes follow the slice's
  // rule: a write only while the queue shows ready.
  int sent_packets [SOURCES];
  int next_index   [SOURCES];
  int next_length  [SOURCES];

  function automatic int random_length();
    int pick;
    pick = $urandom_range(0, 3);
    return (pick == 0) ? 17 : $urandom_range(1, 17);
  endfunction

  // A source that is switched off still finishes its packet.
  function automatic bit want_send(int source);
    if (!source_on[source] && next_index[source] == 0) return 1'b0;
    if (saturate) return 1'b1;
    return $urandom_range(0, 3) != 0;
  endfunction

  always_comb begin
    for (int q = 1; q < SOURCES; q++) begin
      queue_write_flit[q] = make_flit(q, sent_packets[q], next_index[q], next_length[q]);
      queue_write_head[q] = next_index[q] == 0;
      queue_write_tail[q] = next_index[q] == next_length[q] - 1;
    end
  end

  logic [SOURCES-1:1] write_wish;

  always @(posedge clk) begin
    for (int q = 1; q < SOURCES; q++) begin
      write_wish[q] <= want_send(q);
    end
  end

  assign queue_write = write_wish & queue_ready & {(SOURCES-1){!reset_sync}};

  // The injection lane holds a flit until the turn buffer grants it.
  always @(posedge clk) begin
    if (reset_sync) begin
      inj_valid <= 1'b0;
    end else if (!inj_valid || grant[0]) begin
      if (grant[0]) begin
        if (inj_tail) begin
          sent_packets[0] <= sent_packets[0] + 1;
          next_index[0] <= 0;
          next_length[0] <= random_length();
        end else begin
          next_index[0] <= next_index[0] + 1;
        end
      end
      inj_valid <= want_send(0);
    end
  end

  always_comb begin
    inj_flit = make_flit(0, sent_packets[0], next_index[0], next_length[0]);
    inj_head = next_index[0] == 0;
    inj_tail = next_index[0] == next_length[0] - 1;
  end

  always @(posedge clk) begin
    for (int q = 1; q < SOURCES; q++) begin
      if (queue_write[q]) begin
        if (queue_write_tail[q]) begin
          sent_packets[q] <= sent_packets[q] + 1;
          next_index[q] <= 0;
          next_length[q] <= random_length();
        end else begin
          next_index[q] <= next_index[q] + 1;
        end
      end
    end
  end

  // CONSUMER
  logic pop_wish;

  always @(posedge clk) begin
    pop_wish <= consumer_always || $urandom_range(0, 2) != 0;
  end

  assign lane_pop = lane_valid && pop_wish;

  // CHECKS
  int errors;
  int cycle;
  int occupied;
  bit locked;
  int owner;
  int last_winner;
  int received_packets [SOURCES];
  int expect_index;
  int current_source;
  int window_grants;
  int window_pops;
  int total_pops;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int expected_winner(logic [SOURCES-1:0] candidates, int last);
    for (int step = 1; step <= SOURCES; step++) begin
      int source;
      source = (last + step) % SOURCES;
      if (candidates[source]) return source;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (reset_sync) begin
      occupied     <= 0;
      locked       = 1'b0;
      last_winner  = SOURCES - 1;
      expect_index = 0;
    end else begin
      cycle <= cycle + 1;

      // arbiter
      if ($countones(grant) > 1) fail("more than one grant");
      if ((grant & ~request) != '0) fail("grant without request");
      if (grant != '0 && occupied >= DEPTH) fail("grant with every entry occupied");
      if (int'(dut.free) > DEPTH) fail($sformatf("free count %0d out of range", dut.free));
      if (int'(dut.free) > DEPTH - occupied) fail($sformatf("free count %0d ahead of %0d occupied", dut.free, occupied));
      if (locked) begin
        if (grant != '0 && !grant[owner]) fail($sformatf("grant to %0d while source %0d holds the buffer", $clog2(grant), owner));
        if (dut.free != '0 && request[owner] && !grant[owner]) fail("locked owner requested and was refused");
      end else if (request != '0 && dut.free != '0) begin
        int winner;
        winner = expected_winner(request, last_winner);
        if (!grant[winner]) fail($sformatf("round robin: expected source %0d, grant %b", winner, grant));
      end
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s]) begin
          logic head;
          logic tail;
          head = (s == 0) ? inj_head : queue_head[s];
          tail = (s == 0) ? inj_tail : queue_tail[s];
          if (!locked && !head) fail("body flit granted to an unlocked buffer");
          if (locked && head) fail("head granted inside a packet");
          if (!locked) last_winner = s;
          locked = !tail;
          owner = s;
        end
      end
      occupied <= occupied + int'(grant != '0) - int'(lane_pop);

      // consumer side: packets whole, in order per source
      if (lane_pop) begin
        int source;
        int packet;
        int index;
        int length;
        {source, packet, index, length} = lane_flit;
        total_pops++;
        if (index != expect_index) fail($sformatf("flit %0d of source %0d arrived as %0d", index, source, expect_index));
        if (expect_index != 0 && source != current_source) fail("packets interleaved in the turn buffer");
        if (lane_head != (index == 0)) fail("head bit wrong");
        if (lane_tail != (index == length - 1)) fail("tail bit wrong");
        if (lane_head && lane_length != 5'(length)) fail("length field lost");
        if (lane_head && lane_route != route_t'(packet)) fail("route field lost");
        if (index == 0) begin
          current_source = source;
          if (packet != received_packets[source]) fail($sformatf("source %0d packet %0d arrived, expected %0d", source, packet, received_packets[source]));
        end
        if (lane_tail) begin
          received_packets[source]++;
          expect_index = 0;
        end else begin
          expect_index = index + 1;
        end
      end
      window_grants <= window_grants + int'(grant != '0);
      window_pops <= window_pops + int'(lane_pop);
    end
  end

  // LATENCY
  // A flit written into an empty queue at edge t is requested in the next cycle, granted, and is in
  // the lane one cycle later.
  task automatic check_latency();
    int start;
    int waited;
    wait_idle();
    source_on = 4'b0010;
    saturate = 1'b1;
    @(negedge clk);
    while (!queue_write[1]) @(negedge clk);
    start = cycle;
    source_on = '0;
    waited = 0;
    while (!lane_valid && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (cycle - start != 2) fail($sformatf("queue write to turn lane took %0d cycles, expected 2", cycle - start));
    saturate = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    source_on = '0;
    waited = 0;
    while (waited < 2000) begin
      bit busy;
      busy = inj_valid || queue_request != '0 || lane_valid;
      for (int s = 0; s < SOURCES; s++) begin
        busy = busy || next_index[s] != 0;
      end
      if (!busy) break;
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) fail("sources did not drain");
    repeat (10) @(negedge clk);
  endtask

  task automatic measure(string name, logic [SOURCES-1:0] sources);
    wait_idle();
    if (lane_valid || queue_request != '0) fail("not idle before a throughput run");
    source_on = sources;
    saturate = 1'b1;
    consumer_always = 1'b1;
    repeat (100) @(negedge clk);
    window_grants = 0;
    window_pops = 0;
    repeat (1000) @(negedge clk);
    $display("FIGURE %s_flits_per_kcycle %0d", name, window_pops);
    if (window_pops < 1000 || window_grants < 1000) fail($sformatf("%s moved %0d flits in 1000 cycles", name, window_pops));
    saturate = 1'b0;
    consumer_always = 1'b0;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    total_pops = 0;
    source_on = '0;
    saturate = 1'b0;
    consumer_always = 1'b0;
    for (int s = 0; s < SOURCES; s++) begin
      sent_packets[s] = 0;
      received_packets[s] = 0;
      next_index[s] = 0;
      next_length[s] = random_length();
    end
    repeat (5) @(negedge clk);
    reset_sync = 1'b0;
    repeat (5) @(negedge clk);

    check_latency();

    source_on = '1;
    repeat (20000) @(negedge clk);

    measure("one_queue", 4'b0100);
    measure("injection", 4'b0001);
    measure("all_sources", 4'b1111);

    source_on = '1;
    repeat (5000) @(negedge clk);
    wait_idle();

    for (int s = 0; s < SOURCES; s++) begin
      if (received_packets[s] != sent_packets[s]) fail($sformatf("source %0d sent %0d packets, %0d arrived", s, sent_packets[s], received_packets[s]));
    end
    if (occupied != 0 || int'(dut.free) != DEPTH) begin
      fail($sformatf("not empty at the end: %0d occupied, free %0d, lane valid %b, locked %b owner %b, requests %b, next index %0d %0d %0d %0d",
                     occupied, dut.free, lane_valid, dut.locked, dut.owner, request, next_index[0], next_index[1], next_index[2], next_index[3]));
    end
    $display("turn bench: %0d flits, packets %0d %0d %0d %0d", total_pops, received_packets[0], received_packets[1], received_packets[2], received_packets[3]);
    if (errors == 0) begin
      $display("PASS rtr_turn_tb");
    end else begin
      $display("FAIL rtr_turn_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
