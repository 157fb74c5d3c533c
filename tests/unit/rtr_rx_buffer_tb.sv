// Unit testbench of the link receive buffer against a credit-obeying link partner.
module rtr_rx_buffer_tb;
  import rtr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DIM   = 1;
  localparam bit MINUS = 1'b1;

  // DUT
  logic                      clk = 1'b0;
  logic                      reset_sync = 1'b1;
  logic                      rx_valid = 1'b0;
  logic [127:0]              rx_flit = '0;
  logic [2:0]                rx_side = '0;
  logic                      rx_up = 1'b0;
  logic [1:0]                rx_credit;
  logic [31:0]               coord;
  logic [31:0]               ring_size;
  logic                      enable = 1'b0;
  logic [1:0]                lane_valid;
  logic [1:0][127:0]         lane_flit;
  logic [1:0]                lane_head;
  logic [1:0]                lane_tail;
  logic [1:0][4:0]           lane_length;
  route_t [1:0]              lane_route;
  logic [1:0]                lane_pop = '0;
  logic                      event_flit;
  logic                      event_error;
  logic                      link_up;

  rtr_rx_buffer #(
    .DIM   (DIM),
    .MINUS (MINUS)
  ) dut (
    .clk         (clk),
    .reset_sync  (reset_sync),
    .scan_en     (1'b0),
    .rx_valid    (rx_valid),
    .rx_flit     (rx_flit),
    .rx_side     (rx_side),
    .rx_up       (rx_up),
    .rx_credit   (rx_credit),
    .coord       (coord),
    .ring_size   (ring_size),
    .enable      (enable),
    .lane_valid  (lane_valid),
    .lane_flit   (lane_flit),
    .lane_head   (lane_head),
    .lane_tail   (lane_tail),
    .lane_length (lane_length),
    .lane_route  (lane_route),
    .lane_pop    (lane_pop),
    .event_flit  (event_flit),
    .event_error (event_error),
    .link_up     (link_up)
  );

  always #0.5 clk = !clk;

  // EXPECTED FLITS
  typedef struct {
    logic [127:0] data;
    logic         head;
    logic         tail;
    logic [4:0]   length;
    int           cycle;                // pin cycle, or the one it stands for
  } expected_t;

  expected_t expected [2][$];

  int cycle = 0;
  int failures = 0;
  int checked = 0;
  int bubbles [2] = '{0, 0};
  int flits_sent = 0;
  int errors_due = 0;
  int dropped = 0;
  int events_flit = 0;
  int events_error = 0;
  bit strict_lanes = 1'b0;
  bit check_lanes = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // ROUTE, FROM THE SPECIFICATION
  function automatic route_t route_of(logic [31:0] dest);
    route_t route;
    for (int dim = 0; dim < DIMS; dim++) begin
      int size;
      int delta;
      size  = int'(ring_size[8*dim +: 8]);
      delta = 0;
      if (size != 0) begin
        delta = (int'(dest[8*dim +: 8]) - int'(coord[8*dim +: 8])) % size;
        if (delta < 0) begin
          delta += size;
        end
      end
      route.move[dim]  = delta != 0;
      route.minus[dim] = 2 * delta > size;
    end
    for (int dim = 0; dim < DIM; dim++) begin
      route.move[dim] = 1'b0;
    end
    route.minus[DIM] = MINUS;
    return route;
  endfunction

  // The route of a destination outside the rings is not defined.
  function automatic bit in_rings(logic [31:0] dest);
    for (int dim = 0; dim < DIMS; dim++) begin
      if (dest[8*dim +: 8] >= ring_size[8*dim +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // LINK PARTNER
  // It holds one credit counter a VC, zero while the link is down, and sends cut-through. Packets are framed by their length field unless a test asks for an error.
  int           credits [2] = '{0, 0};
  int           gap_percent = 0;
  int           odd_only = 0;
  int           vc_choice = -1;         // -1: random
  bit           alternate = 1'b0;       // packets take VC0 and VC1 in turn
  int           next_vc = 0;
  bit           sending = 1'b1;
  bit           ignore_credits = 1'b0;
  int           error_percent = 0;
  bit           resume_cut = 1'b0;      // a cut packet goes on without its head once the link is back
  bit           raw_pending = 1'b0;     // one flit sent as given, ahead of the packets
  bit           packets_off = 1'b0;     // no new packet is started
  logic [127:0] raw_flit;
  logic [2:0]   raw_side;

  bit           in_packet = 1'b0;
  int           packet_vc;
  int           packet_length;
  int           packet_index;
  logic [127:0] packet_head;

  // Framing as the receiver sees it, for the expected queues.
  bit           frame_busy = 1'b0;
  int           frame_vc;
  int           frame_length;
  int           frame_count;

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [31:0] random_dest();
    logic [31:0] dest;
    for (int dim = 0; dim < DIMS; dim++) begin
      dest[8*dim +: 8] = 8'($urandom_range(int'(ring_size[8*dim +: 8]) - 1));
    end
    return dest;
  endfunction

  // Frames one flit taken from the link as the receiver does, and queues what the lane must show.
  task automatic frame_flit(logic [127:0] data, logic [2:0] side);
    expected_t entry;
    bit        error;
    int        length_field;
    error = 1'b0;
    entry.data  = data;
    entry.cycle = cycle;
    // A body flit where a head is due is dropped and counted.
    if (!frame_busy && !side[SIDE_HEAD]) begin
      errors_due++;
      dropped++;
      return;
    end
    if (!frame_busy) begin
      length_field = int'(data[LENGTH_MSB:LENGTH_LSB]);
      frame_vc     = int'(side[SIDE_VC]);
      frame_length = (length_field == 0 || length_field > MAX_LENGTH) ? 1 : length_field;
      frame_count  = 1;
      error        = !side[SIDE_HEAD] || length_field == 0 || length_field > MAX_LENGTH;
      entry.head   = 1'b1;
    end else begin
      frame_count++;
      error      = side[SIDE_HEAD] || int'(side[SIDE_VC]) != frame_vc;
      entry.head = 1'b0;
    end
    entry.tail   = frame_count == frame_length;
    entry.length = 5'(frame_length);
    error        = error || side[SIDE_TAIL] != entry.tail;
    frame_busy   = !entry.tail;
    if (error) begin
      errors_due++;
    end
    expected[frame_vc].push_back(entry);
  endtask

  // A cut packet is completed with zero flits, one a cycle from the cycle the link went down.
  task automatic frame_fillers();
    int at;
    if (!frame_busy) begin
      return;
    end
    errors_due++;
    at = cycle;
    while (frame_busy) begin
      expected_t entry;
      frame_count++;
      entry.data   = '0;
      entry.head   = 1'b0;
      entry.tail   = frame_count == frame_length;
      entry.length = 5'(frame_length);
      entry.cycle  = at++;
      frame_busy   = !entry.tail;
      expected[frame_vc].push_back(entry);
    end
  endtask

  task automatic drive_link();
    logic [127:0] data;
    logic [2:0]   side;
    bit           head;
    bit           tail;
    int           target_vc;
    rx_valid = 1'b0;
    if (!rx_up || !sending) begin
      return;
    end
    if (raw_pending) begin
      target_vc = int'(raw_side[SIDE_VC]);
      if (credits[target_vc] == 0) begin
        return;
      end
      rx_valid = 1'b1;
      rx_flit  = raw_flit;
      rx_side  = raw_side;
      credits[target_vc]--;
      flits_sent++;
      raw_pending = 1'b0;
      frame_flit(raw_flit, raw_side);
      return;
    end
    if (!in_packet && packets_off) begin
      return;
    end
    if (!in_packet) begin
      if ($urandom_range(99) < gap_percent) begin
        return;
      end
      packet_vc     = vc_choice >= 0 ? vc_choice : int'($urandom_range(1));
      if (alternate) begin
        packet_vc = next_vc;
        next_vc   = 1 - next_vc;
      end
      packet_length = int'($urandom_range(MAX_LENGTH - 1)) + 1;
      if (odd_only != 0) begin
        packet_length = packet_length | 1;
      end
      packet_index = 0;
      packet_head  = random_flit();
      packet_head[31:0]                  = random_dest();
      packet_head[LENGTH_MSB:LENGTH_LSB] = 5'(packet_length);
      in_packet = 1'b1;
    end else if ($urandom_range(99) < gap_percent) begin
      return;
    end
    data = packet_index == 0 ? packet_head : random_flit();
    head = packet_index == 0;
    tail = packet_index == packet_length - 1;
    side = {1'(packet_vc), head, tail};
    if (error_percent != 0 && $urandom_range(99) < error_percent) begin
      case ($urandom_range(3))
        0: side[SIDE_HEAD] = !side[SIDE_HEAD];
        1: side[SIDE_TAIL] = !side[SIDE_TAIL];
        // A wrong VC bit on a head would move the whole packet, so only body flits get one.
        2: if (frame_busy) side[SIDE_VC] = !side[SIDE_VC];
        default: begin
          if (head) begin
            data[LENGTH_MSB:LENGTH_LSB] = 5'($urandom_range(1) ? 0 : 18 + $urandom_range(13));
          end
        end
      endcase
    end
    // A head leaves only when the VC's credits cover its whole packet, as a router sends.
    target_vc = frame_busy ? frame_vc : int'(side[SIDE_VC]);
    if (!ignore_credits && (credits[target_vc] == 0 || (head && credits[target_vc] < packet_length))) begin
      return;
    end
    rx_valid = 1'b1;
    rx_flit  = data;
    rx_side  = side;
    if (credits[target_vc] > 0) begin
      credits[target_vc]--;
    end
    flits_sent++;
    packet_index++;
    in_packet = packet_index < packet_length;
    frame_flit(data, side);
  endtask

  // CONSUMER
  // It pops at most one lane a cycle, as the slice does.
  int pop_percent = 100;
  int pop_mode = 0;                     // 0: random lane, 1: VC0 first, 2: whole packets from each VC in turn
  int packet_pop_vc = 0;

  task automatic drive_pops();
    int choice;
    lane_pop = '0;
    if ($urandom_range(99) >= pop_percent) begin
      return;
    end
    if (pop_mode == 2) begin
      if (lane_valid[packet_pop_vc]) begin
        lane_pop[packet_pop_vc] = 1'b1;
        if (lane_tail[packet_pop_vc]) begin
          packet_pop_vc = 1 - packet_pop_vc;
        end
      end
      return;
    end
    if (pop_mode == 1) begin
      choice = lane_valid[0] ? 0 : 1;
    end else begin
      choice = int'($urandom_range(1));
    end
    if (!lane_valid[choice] && pop_mode == 0) begin
      choice = 1 - choice;
    end
    if (lane_valid[choice]) begin
      lane_pop[choice] = 1'b1;
    end
  endtask

  // LANE CHECKS
  // A lane shows a flit exactly when its VC holds one that was at the pin two cycles ago or earlier.
  // A stall is a cycle in which a flit is due on either VC and neither lane shows one.
  int stalls = 0;

  task automatic check_lanes_now();
    bit due;
    due = 1'b0;
    for (int vc = 0; vc < 2; vc++) begin
      due = due || (expected[vc].size() != 0 && expected[vc][0].cycle <= cycle - 2);
    end
    if (due && lane_valid == 2'b00) begin
      stalls++;
    end
    for (int vc = 0; vc < 2; vc++) begin
      bit ideal;
      ideal = expected[vc].size() != 0 && expected[vc][0].cycle <= cycle - 2;
      if (lane_valid[vc] && expected[vc].size() == 0) begin
        fail($sformatf("VC%0d lane valid with nothing expected", vc));
      end else if (lane_valid[vc] && expected[vc][0].cycle > cycle - 2) begin
        fail($sformatf("VC%0d lane shows a flit before its time", vc));
      end else if (!lane_valid[vc] && ideal) begin
        bubbles[vc]++;
        if (strict_lanes) begin
          fail($sformatf("VC%0d lane empty while a flit from cycle %0d is held", vc, expected[vc][0].cycle));
        end
      end
      if (lane_pop[vc]) begin
        expected_t entry;
        entry = expected[vc].pop_front();
        checked++;
        if (lane_flit[vc] !== entry.data) begin
          fail($sformatf("VC%0d data %h, expected %h", vc, lane_flit[vc], entry.data));
        end
        if (lane_head[vc] !== entry.head || lane_tail[vc] !== entry.tail) begin
          fail($sformatf("VC%0d head/tail %b%b, expected %b%b", vc, lane_head[vc], lane_tail[vc], entry.head, entry.tail));
        end
        if (entry.head && lane_length[vc] !== entry.length) begin
          fail($sformatf("VC%0d length %0d, expected %0d", vc, lane_length[vc], entry.length));
        end
        if (entry.head && in_rings(entry.data[31:0]) && lane_route[vc] !== route_of(entry.data[31:0])) begin
          fail($sformatf("VC%0d route %b, expected %b", vc, lane_route[vc], route_of(entry.data[31:0])));
        end
      end
    end
  endtask

  // SCRIPTED CYCLES
  // Each step pops the lane given for this cycle and drives the flit that the queue stores in the
  // next one, because the input register adds a cycle in front of the queue. Flits are single-flit
  // packets, so that the VC may change every cycle. A '.' is a cycle without either.
  bit    scripted = 1'b0;
  int    script_step;
  int    script_probe;                  // step at which the starved state is sampled
  bit    script_reached;
  string script_arrivals;
  string script_pops;

  task automatic drive_script();
    logic [127:0] data;
    logic [2:0]   side;
    int           vc;
    lane_pop = '0;
    rx_valid = 1'b0;
    if (script_step == -2 && dut.u_queue.write_slot) begin
      return;
    end
    if (script_step == -2) begin
      script_step = -1;
    end
    if (script_step == script_probe) begin
      script_reached = dut.u_queue.hold_count[0] == 2'd0
                       && !(dut.u_queue.read_pending && !dut.u_queue.read_vc)
                       && dut.u_queue.gen_vc[0].behind_stored;
    end
    if (script_step >= 0 && script_step < script_pops.len() && script_pops[script_step] != ".") begin
      vc = script_pops[script_step] - "0";
      if (lane_valid[vc]) begin
        lane_pop[vc] = 1'b1;
      end
    end
    if (script_step + 1 < script_arrivals.len() && script_arrivals[script_step + 1] != ".") begin
      vc = script_arrivals[script_step + 1] - "0";
      data = random_flit();
      data[31:0] = random_dest();
      data[LENGTH_MSB:LENGTH_LSB] = 5'd1;
      side = {1'(vc), 1'b1, 1'b1};
      rx_valid = 1'b1;
      rx_flit  = data;
      rx_side  = side;
      credits[vc]--;
      flits_sent++;
      frame_flit(data, side);
    end
    script_step++;
    scripted = script_step < script_pops.len();
  endtask

  // CYCLE
  // Link and reset changes asked for by the scenarios are made here, before the partner drives,
  // so that no flit is framed in a cycle in which the link goes down.
  bit link_partner = 1'b1;
  bit want_up = 1'b0;
  int credits_received = 0;
  int disabled_for = 0;                 // falling edges seen with enable low
  int pops_disabled = 0;

  always @(negedge clk) begin
    if (!reset_sync && $isunknown({rx_credit, lane_valid, event_flit, event_error, link_up})) begin
      fail("a control output is unknown after reset");
    end
    // The enable copy and the credit register each take one edge.
    disabled_for = enable ? 0 : disabled_for + 1;
    if (disabled_for >= 3 && rx_credit != 2'b00) begin
      fail("a credit returned while enable is low");
    end
    if (!reset_sync) begin
      events_flit  += int'(event_flit);
      events_error += int'(event_error);
    end
    if (rx_up && !want_up) begin
      rx_up     = 1'b0;
      in_packet = in_packet && resume_cut;
      credits   = '{0, 0};
      frame_fillers();
    end else if (!rx_up && want_up) begin
      rx_up = 1'b1;
      credits_received = 0;
    end
    if (rx_up) begin
      for (int vc = 0; vc < 2; vc++) begin
        credits[vc] += int'(rx_credit[vc]);
        credits_received += int'(rx_credit[vc]);
        if (credits[vc] > VC_ENTRIES) begin
          fail($sformatf("VC%0d sender holds %0d credits", vc, credits[vc]));
        end
      end
    end
    if (scripted) begin
      drive_script();
      check_lanes_now();
    end else if (check_lanes) begin
      drive_pops();
      if (!enable && lane_pop != 2'b00) begin
        pops_disabled++;
      end
      check_lanes_now();
    end else begin
      lane_pop = '0;
    end
    if (link_partner && !scripted) begin
      drive_link();
    end else if (!scripted) begin
      rx_valid = 1'b0;
    end
  end

  // SCENARIOS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic link_down();
    @(negedge clk);
    want_up = 1'b0;
  endtask

  task automatic link_up_again();
    @(negedge clk);
    want_up = 1'b1;
  endtask

  task automatic drain(int limit);
    sending = 1'b0;
    pop_percent = 100;
    for (int count = 0; count < limit; count++) begin
      @(negedge clk);
      if (expected[0].size() == 0 && expected[1].size() == 0 && !in_packet) begin
        break;
      end
    end
    wait_cycles(80);
    if (expected[0].size() != 0 || expected[1].size() != 0) begin
      fail($sformatf("%0d and %0d flits never left", expected[0].size(), expected[1].size()));
    end
    if (rx_up && (credits[0] != VC_ENTRIES || credits[1] != VC_ENTRIES)) begin
      fail($sformatf("credits after drain %0d and %0d, expected %0d each", credits[0], credits[1], VC_ENTRIES));
    end
    sending = 1'b1;
  endtask

  // Owed credits leave from the second edge after the enable input changes, and none leaves from
  // that edge on while it is low.
  task automatic set_enable(bit value, bit owed);
    bit seen;
    @(negedge clk);
    enable = value;
    if (value) begin
      seen = 1'b0;
      for (int count = 0; count < 4; count++) begin
        @(negedge clk);
        seen = seen || rx_credit != 2'b00;
      end
      if (owed && !seen) begin
        fail("no owed credit within four cycles of enable rising");
      end
    end else begin
      wait_cycles(2);
      if (rx_credit != 2'b00) begin
        fail("a credit two cycles after enable fell");
      end
    end
  endtask

  // Cycle 0 of the strings is a write slot.
  task automatic starved_sequence(string arrivals, string pops);
    int first_bubbles;
    packets_off = 1'b1;
    for (int count = 0; count < 100 && in_packet; count++) begin
      @(negedge clk);
    end
    drain(1000);
    script_arrivals = arrivals;
    script_pops     = pops;
    script_probe    = 25;
    script_reached  = 1'b0;
    first_bubbles   = bubbles[0];
    @(negedge clk);
    script_step = -2;
    scripted = 1'b1;
    while (scripted) begin
      @(negedge clk);
    end
    if (!script_reached) begin
      fail($sformatf("starved lane: %s no longer reaches the starved state on VC0", arrivals));
    end
    $display("starved: %s, state reached %0d, VC0 lane bubbles with flits held %0d", arrivals,
             script_reached, bubbles[0] - first_bubbles);
    packets_off = 1'b0;
    drain(1000);
  endtask

  task automatic report(string name);
    $display("%s: %0d flits checked, %0d dropped, lane bubbles %0d and %0d, errors %0d of %0d due, failures %0d",
             name, checked, dropped, bubbles[0], bubbles[1], events_error, errors_due, failures);
  endtask

  task automatic check_events(string name);
    if (events_error != errors_due) begin
      fail($sformatf("%s: %0d error events, expected %0d", name, events_error, errors_due));
    end
    if (events_flit != flits_sent) begin
      fail($sformatf("%s: %0d flit events, expected %0d", name, events_flit, flits_sent));
    end
  endtask

  // Sparse traffic meets no contention, so the lane check holds every flit to exactly two cycles
  // from the pin to its lane.
  task automatic latency_run();
    strict_lanes = 1'b1;
    gap_percent = 90;
    pop_percent = 100;
    wait_cycles(4000);
    drain(200);
    strict_lanes = 1'b0;
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    coord     = {8'd3, 8'd0, 8'd5, 8'd2};
    ring_size = {8'd7, 8'd1, 8'd10, 8'd4};

    // RESET, THEN THE LINK COMES UP, THEN ENABLE
    wait_cycles(6);
    reset_sync = 1'b0;
    wait_cycles(3);
    want_up = 1'b1;
    wait_cycles(10);
    if (credits_received != 0) begin
      fail("a credit returned before enable");
    end
    set_enable(1'b1, 1'b1);

    if (test == "all" || test == "latency") begin
      latency_run();
      report("latency");
    end

    // SINGLE VC STREAMING
    // With one VC in use the lane never misses a cycle, with or without consumer stalls.
    if (test == "all" || test == "stream") begin
      strict_lanes = 1'b1;
      for (int vc = 0; vc < 2; vc++) begin
        vc_choice = vc;
        gap_percent = 0;
        pop_percent = 100;
        wait_cycles(3000);
        pop_percent = 60;
        wait_cycles(3000);
        pop_percent = 10;
        wait_cycles(2000);
        pop_percent = 95;
        gap_percent = 20;
        wait_cycles(3000);
        drain(500);
      end
      strict_lanes = 1'b0;
      vc_choice = -1;
      report("stream");
    end

    // BOTH VCS WITH BACKLOG
    // Odd-length packets alternate between the VCs so that pairs complete in read slots.
    if (test == "all" || test == "backlog") begin
      int first_checked;
      int first_stalls;
      first_checked = checked;
      first_stalls = stalls;
      odd_only = 1;
      gap_percent = 0;
      for (int round = 0; round < 20; round++) begin
        pop_percent = 0;
        wait_cycles(150);
        pop_percent = 100;
        pop_mode = 1;
        wait_cycles(300);
        pop_mode = 0;
        pop_percent = 70;
        wait_cycles(200);
      end
      odd_only = 0;
      drain(1000);
      // The buffer as a whole loses at most one cycle in a thousand.
      if ((stalls - first_stalls) * 1000 > checked - first_checked) begin
        fail($sformatf("%0d stalls in %0d flits", stalls - first_stalls, checked - first_checked));
      end
      $display("backlog: %0d stalls of the whole buffer in %0d flits", stalls - first_stalls, checked - first_checked);
      report("backlog");
    end

    // VC SWITCHES UNDER BACKLOG
    // Odd-length packets alternate between the VCs at full rate. They are popped whole, each VC in
    // turn, and then one lane at random every cycle. Neither lane may miss a cycle.
    if (test == "all" || test == "switch") begin
      strict_lanes = 1'b1;
      odd_only = 1;
      alternate = 1'b1;
      gap_percent = 0;
      for (int round = 0; round < 10; round++) begin
        pop_mode = 0;
        pop_percent = 0;
        wait_cycles(150);
        pop_mode = 2;
        pop_percent = 100;
        wait_cycles(600);
        pop_mode = 0;
        wait_cycles(400);
        pop_percent = 80;
        wait_cycles(200);
      end
      pop_mode = 0;
      odd_only = 0;
      alternate = 1'b0;
      drain(1000);
      strict_lanes = 1'b0;
      report("switch");
    end

    // STARVED LANE
    // VC0 is popped while its own flits keep arriving between those of VC1, which is never popped.
    // Each new VC0 pair goes to the staging word, the one that completes as a read lands cannot go
    // to a holding word either, and the ring drains before the staged word is written and read
    // back. In cycle 25 VC0 then has an empty ring and no read landing while its older flits wait
    // in the SRAM or the staging word, and its new flit of that cycle must wait behind them. The
    // second sequence pops VC0 every cycle from cycle 17 on, as an output that comes up does.
    if (test == "all" || test == "starved") begin
      starved_sequence("010110000100111110101000.0", "...............0..00000000000000");
      starved_sequence("010100001101101110011000.0", ".................000000000000000");
      report("starved");
    end

    // RANDOM TRAFFIC
    if (test == "all" || test == "random") begin
      for (int round = 0; round < 40; round++) begin
        gap_percent = int'($urandom_range(30));
        pop_percent = int'($urandom_range(100));
        pop_mode    = int'($urandom_range(1));
        wait_cycles(500);
      end
      drain(1000);
      report("random");
    end

    // PROTOCOL ERRORS
    if (test == "all" || test == "errors") begin
      error_percent = 10;
      gap_percent = 10;
      pop_percent = 90;
      wait_cycles(5000);
      error_percent = 0;
      // Let the framing settle before a clean drain.
      sending = 1'b0;
      wait_cycles(20);
      drain(1000);
      report("errors");
    end

    // LINK DOWN INSIDE PACKETS
    if (test == "all" || test == "link") begin
      for (int round = 0; round < 30; round++) begin
        gap_percent = 0;
        pop_percent = int'($urandom_range(50, 100));
        wait_cycles(int'($urandom_range(20, 200)));
        link_down();
        wait_cycles(int'($urandom_range(1, 40)));
        link_up_again();
      end
      drain(1000);
      report("link");
    end

    // ENABLE UNDER TRAFFIC
    // Flits inside still leave while enable is low, and their credits go out once it is high again.
    if (test == "all" || test == "enable") begin
      for (int round = 0; round < 30; round++) begin
        gap_percent = int'($urandom_range(20));
        pop_percent = int'($urandom_range(50, 100));
        wait_cycles(int'($urandom_range(20, 300)));
        pops_disabled = 0;
        set_enable(1'b0, 1'b0);
        wait_cycles(int'($urandom_range(0, 60)));
        set_enable(1'b1, pops_disabled != 0);
      end
      drain(1000);
      report("enable");
    end

    // HEADLESS FLITS
    // A body flit where a head is due is dropped, counted and credited: single flits on an idle
    // link, then the rest of packets cut by the link going down, sent on once it is back.
    if (test == "all" || test == "headless") begin
      packets_off = 1'b1;
      for (int count = 0; count < 100 && in_packet; count++) begin
        @(negedge clk);
      end
      drain(1000);
      for (int round = 0; round < 8; round++) begin
        @(negedge clk);
        raw_flit    = random_flit();
        raw_side    = {1'(round % 2), 1'b0, 1'(round / 2 % 2)};
        raw_pending = 1'b1;
        wait_cycles(5);
        if (raw_pending) begin
          fail("a single headless flit was not sent");
        end
        if (credits[round % 2] != VC_ENTRIES) begin
          fail("the credit of a dropped flit did not return within four cycles");
        end
        if (lane_valid != 2'b00) begin
          fail("a dropped flit reached its lane");
        end
      end
      packets_off = 1'b0;
      resume_cut = 1'b1;
      for (int round = 0; round < 30; round++) begin
        gap_percent = int'($urandom_range(10));
        pop_percent = int'($urandom_range(50, 100));
        wait_cycles(int'($urandom_range(20, 200)));
        link_down();
        wait_cycles(int'($urandom_range(1, 40)));
        link_up_again();
      end
      resume_cut = 1'b0;
      drain(1000);
      if (dropped == 0) begin
        fail("no headless flit was dropped");
      end
      report("headless");
    end

    check_events("events");

    // CORE RESET IN MID-TRAFFIC
    // The link layer lowers up while this end is in reset. Every flit inside is discarded, and
    // enable is cleared with the logic. In every other round the partner goes on with the packet it
    // was sending, whose remaining flits are then dropped.
    if (test == "all" || test == "reset") begin
      for (int round = 0; round < 10; round++) begin
        gap_percent = 0;
        pop_percent = 50;
        resume_cut = round % 2 == 1;
        wait_cycles(int'($urandom_range(50, 300)));
        link_down();
        @(negedge clk);
        check_lanes = 1'b0;
        link_partner = 1'b0;
        frame_busy = 1'b0;
        reset_sync = 1'b1;
        enable = 1'b0;
        wait_cycles(int'($urandom_range(1, 10)));
        @(negedge clk);
        reset_sync = 1'b0;
        expected[0].delete();
        expected[1].delete();
        wait_cycles(2);
        if (lane_valid != 2'b00) begin
          fail("a lane is valid after reset");
        end
        check_lanes = 1'b1;
        link_partner = 1'b1;
        link_up_again();
        wait_cycles(int'($urandom_range(2, 12)));
        if (credits_received != 0) begin
          fail("a credit returned after reset before enable");
        end
        set_enable(1'b1, 1'b1);
      end
      resume_cut = 1'b0;
      drain(1000);
      report("reset");
    end

    // OVERRUN
    // A sender beyond its credits loses the flit and counts an error, and nothing else is defined.
    if (test == "all" || test == "overrun") begin
      int errors_before;
      errors_before = events_error;
      check_lanes = 1'b0;
      pop_percent = 0;
      ignore_credits = 1'b1;
      vc_choice = 0;
      wait_cycles(200);
      if (events_error == errors_before) begin
        fail("an overrun counted no error");
      end
      ignore_credits = 1'b0;
      report("overrun");
    end

    if (failures == 0) begin
      $display("PASS rtr_rx_buffer_tb %s", test);
    end else begin
      $error("FAIL rtr_rx_buffer_tb %s: %0d failures", test, failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL rtr_rx_buffer_tb: time-out");
    $finish;
  end

endmodule
