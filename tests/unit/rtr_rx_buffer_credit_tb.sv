// Unit testbench of the receive buffer's credits for body flits on the other VC.
module rtr_rx_buffer_credit_tb;
  import rtr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DIM      = 2;
  localparam bit MINUS    = 1'b0;
  localparam int MAX_DEBT = MAX_LENGTH - 1;   // body flits of one packet
  localparam int SLOTS    = 8;                // edges that the credit model looks ahead

  localparam int TAKEN   = 0;
  localparam int REFUSED = 1;
  localparam int OPEN    = 2;                 // taken or refused, in the window after a debt
  localparam int WINDOW  = 4;                 // cycles after the last freed entry of a debt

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

  // At each falling edge, cycle is the number of the rising edge just passed.
  int    cycle = 0;
  int    failures = 0;
  string case_name = "bring-up";

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("FAIL cycle %0d, %s: %s", cycle, case_name, message);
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

  function automatic bit in_rings(logic [31:0] dest);
    for (int dim = 0; dim < DIMS; dim++) begin
      if (dest[8*dim +: 8] >= ring_size[8*dim +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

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

  // RECEIVER REFERENCE
  // What each VC must hold and deliver on its lane, in order. A kept flit takes an entry of its
  // head's VC, whatever VC its sideband names.
  typedef struct {
    logic [127:0] data;
    logic         head;
    logic         tail;
    logic [4:0]   length;
    int           cycle;                // falling edge before the pin sampled it
  } expected_t;

  expected_t expected [2][$];

  function automatic int free_entries(int vc);
    return VC_ENTRIES - expected[vc].size();
  endfunction

  // CREDIT MODEL
  // owed is the count of credits that a VC owes the sender after the last edge, below zero while
  // it is in debt. Credits that may leave from a later edge, and credits that a moved flit takes
  // from its head's VC at a later edge, wait in slots indexed by that edge. freed_due counts the
  // credits of a slot that come from freed entries.
  int owed [2] = '{0, 0};
  int due [SLOTS][2];
  int freed_due [SLOTS][2];
  int given_up [SLOTS][2];
  int paying_free [2] = '{-100, -100}; // last edge that freed an entry whose credit paid the debt
  int ended_free [2] = '{-100, -100};  // the same edge for the last debt that ended
  int surplus_credits = 0;
  bit enable_at [SLOTS];                // enable as sampled at an edge
  bit reset_at [SLOTS];                 // reset_sync as sampled at an edge
  int moved_edge = -100;                // edge at which the last moved flit was sampled
  int deepest = 0;                      // lowest count in the current case
  int open_edges = 0;
  int closed_edges = 0;
  int running_edges = 0;

  function automatic void clear_slots();
    for (int slot = 0; slot < SLOTS; slot++) begin
      due[slot] = '{0, 0};
      freed_due[slot] = '{0, 0};
      given_up[slot] = '{0, 0};
    end
    paying_free = '{-100, -100};
    ended_free = '{-100, -100};
  endfunction

  function automatic int slot_of(int edge_number);
    return edge_number % SLOTS;
  endfunction

  function automatic int pending(int vc);
    int sum;
    sum = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      sum += due[slot][vc] - given_up[slot][vc];
    end
    return sum;
  endfunction

  // SENDER
  // It keeps one credit counter a VC, zero while the link is down, checks a head against its whole
  // packet on the head's VC and charges every flit to the VC that its sideband names.
  typedef struct {
    logic [127:0] data;
    logic [2:0]   side;
    bit           first;                // first flit of the sender's packet
    bit           moved;                // names the other VC than its packet's head
    int           length;               // the packet's length, checked at its first flit
  } wire_flit_t;

  wire_flit_t outbox [$];
  int credits [2] = '{0, 0};
  bit sending = 1'b1;
  bit resume_cut = 1'b0;                // a packet cut by the link going down goes on once it is up
  int gap_percent = 0;
  bit random_traffic = 1'b0;
  int moved_percent = 0;
  int down_after_moved = 0;             // link goes down this many edges after the next moved flit
  int down_cycles = 1;
  int down_cycle = -1;
  int up_cycle = -1;

  function automatic logic [MAX_LENGTH-1:0] flits(int first, int last);
    logic [MAX_LENGTH-1:0] mask;
    mask = '0;
    for (int index = first; index <= last; index++) begin
      mask[index] = 1'b1;
    end
    return mask;
  endfunction

  // Flits whose bit is set in moved name the other VC. A flit at inside_head, if any, carries the
  // head bit and inside_field in its length bits.
  function automatic void queue_packet(int vc, int length, logic [MAX_LENGTH-1:0] moved = '0,
                                       int inside_head = -1, int inside_field = 0);
    for (int index = 0; index < length; index++) begin
      wire_flit_t flit;
      flit.data = random_flit();
      flit.side = {1'(vc), index == 0, index == length - 1};
      if (index == 0) begin
        flit.data[31:0] = random_dest();
        flit.data[LENGTH_MSB:LENGTH_LSB] = 5'(length);
      end
      if (index == inside_head) begin
        flit.data[31:0] = random_dest();
        flit.data[LENGTH_MSB:LENGTH_LSB] = 5'(inside_field);
        flit.side[SIDE_HEAD] = 1'b1;
      end
      flit.moved = index > 0 && moved[index];
      if (flit.moved) begin
        flit.side[SIDE_VC] = !flit.side[SIDE_VC];
      end
      flit.first  = index == 0;
      flit.length = length;
      outbox.push_back(flit);
    end
  endfunction

  function automatic void queue_random_packet();
    logic [MAX_LENGTH-1:0] moved;
    moved = '0;
    for (int index = 1; index < MAX_LENGTH; index++) begin
      moved[index] = $urandom_range(99) < moved_percent;
    end
    queue_packet(int'($urandom_range(1)), int'($urandom_range(1, MAX_LENGTH)), moved);
  endfunction

  // A packet cut by the link going down is dropped by a sender that was told.
  function automatic void flush_packet();
    while (outbox.size() != 0 && !outbox[0].first) begin
      void'(outbox.pop_front());
    end
  endfunction

  // FRAMING
  bit frame_busy = 1'b0;
  int frame_vc;
  int frame_length;
  int frame_count;
  int refused_left = 0;                 // flits still due in a refused packet

  int flits_sent = 0;
  int errors_due = 0;
  int events_flit = 0;
  int events_error = 0;
  int moved_flits = 0;
  int refused_heads = 0;
  int headless_flits = 0;
  int late_heads = 0;
  int window_taken = 0;
  int window_refused = 0;
  int checked = 0;

  // A flit sampled at edge e where a head is due and that has the head bit is refused while either
  // VC is in debt after edge e, or when the flit of edge e - 1 was a moved flit, and taken
  // otherwise. A credit pays at the edge at which it would have been driven, which for a freed
  // entry the port rules leave open by up to 4 cycles. A head sampled 1 to 4 cycles after the
  // last entry that paid a debt was freed, once that debt has ended, may therefore be taken or
  // refused, and the bench reads which from the error event of the next edge.
  function automatic int head_verdict();
    int edge_next;
    int slot;
    bit refused;
    bit open;
    edge_next = cycle + 1;
    slot = slot_of(edge_next);
    if (moved_edge == edge_next - 1) begin
      return REFUSED;
    end
    refused = 1'b0;
    open    = 1'b0;
    for (int vc = 0; vc < 2; vc++) begin
      int after;
      int last_free;
      after = owed[vc] + due[slot][vc] - given_up[slot][vc];
      last_free = ended_free[vc];
      if (owed[vc] < 0 && after >= 0 && after - freed_due[slot][vc] < 0) begin
        last_free = edge_next - 1;
      end else if (owed[vc] < 0 && after >= 0 && paying_free[vc] > last_free) begin
        last_free = paying_free[vc];
      end
      if (after < 0) begin
        refused = 1'b1;
      end
      if (edge_next - last_free <= WINDOW) begin
        open = 1'b1;
      end
    end
    return open ? OPEN : (refused ? REFUSED : TAKEN);
  endfunction

  // The error event of edge e + 1 tells a refused head of edge e from a taken one, provided that it
  // would be taken without an error.
  function automatic bit head_readable(wire_flit_t flit);
    int field;
    field = int'(flit.data[LENGTH_MSB:LENGTH_LSB]);
    return flit.first && field >= 1 && field <= MAX_LENGTH && flit.side[SIDE_TAIL] == (field == 1);
  endfunction

  task automatic frame_flit(wire_flit_t flit, int sampled, bit refused, int size_shift [2]);
    expected_t entry;
    int        side_vc;
    int        field;
    bit        error;
    side_vc = int'(flit.side[SIDE_VC]);
    field   = int'(flit.data[LENGTH_MSB:LENGTH_LSB]);

    // Dropped inside a refused packet whatever its head bit, with the credit due on the named VC
    if (refused_left != 0) begin
      errors_due++;
      headless_flits++;
      refused_left--;
      due[slot_of(sampled + 2)][side_vc]++;
      return;
    end

    // Dropped where a head is due, with the credit due on the named VC. A refused head frames the
    // packet that is dropped with it by its length bits, a bad length as a single flit.
    if (!frame_busy && (!flit.side[SIDE_HEAD] || refused)) begin
      errors_due++;
      if (refused) begin
        refused_heads++;
        refused_left = (field == 0 || field > MAX_LENGTH) ? 0 : field - 1;
      end else begin
        headless_flits++;
      end
      due[slot_of(sampled + 2)][side_vc]++;
      return;
    end

    entry.data  = flit.data;
    entry.cycle = sampled - 1;
    if (!frame_busy) begin
      frame_vc     = side_vc;
      frame_length = (field == 0 || field > MAX_LENGTH) ? 1 : field;
      frame_count  = 1;
      error        = field == 0 || field > MAX_LENGTH;
      entry.head   = 1'b1;
      if (!flit.first) begin
        late_heads++;
      end
    end else begin
      frame_count++;
      entry.head = 1'b0;
      error      = flit.side[SIDE_HEAD] || side_vc != frame_vc;
      // Moved flit: the named VC gets its credit back and the head's VC gives one up
      if (side_vc != frame_vc) begin
        moved_flits++;
        moved_edge = sampled;
        due[slot_of(sampled + 2)][side_vc]++;
        given_up[slot_of(sampled + 2)][frame_vc]++;
      end
    end
    entry.tail   = frame_count == frame_length;
    entry.length = 5'(frame_length);
    error        = error || flit.side[SIDE_TAIL] != entry.tail;
    frame_busy   = !entry.tail;
    if (error) begin
      errors_due++;
    end
    if (expected[frame_vc].size() + size_shift[frame_vc] >= VC_ENTRIES) begin
      fail($sformatf("VC%0d overrun by a sender that spent only the credits it held", frame_vc));
      return;
    end
    expected[frame_vc].push_back(entry);
  endtask

  // A cut packet is completed with zero flits on its head's VC, one error for the packet.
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

  // CREDIT CHECKS
  // Edge by edge, a credit may leave only where one is owed, no moved flit gives one up and the VC
  // was not in debt before the edge, and once the link, reset and enable have settled an owed
  // credit must leave, one a VC a cycle. The surplus of an edge that ends a debt is therefore
  // driven from the next edge. The link counts as settled 30 edges after it came up, which covers
  // up to 16 fillers and the advertisement that starts within 4 cycles of the last one.
  function automatic bit enable_held(int edge_number, int edges, bit value);
    for (int back = 1; back <= edges; back++) begin
      if (enable_at[slot_of(edge_number + SLOTS - back)] != value) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic credit_step();
    int edge_now;
    int slot;
    bit in_reset;
    bit strict;
    edge_now = cycle;
    slot = slot_of(edge_now);
    enable_at[slot] = enable;
    reset_at[slot] = reset_sync;
    in_reset = reset_sync || reset_at[slot_of(edge_now + SLOTS - 1)];
    strict = open_edges >= 30 && running_edges >= 10 && enable_held(edge_now, 4, 1'b1);

    for (int vc = 0; vc < 2; vc++) begin
      int  plus;
      int  from_freed;
      int  minus;
      int  avail;
      bit  drove;
      plus  = due[slot][vc];
      from_freed = freed_due[slot][vc];
      minus = given_up[slot][vc];
      due[slot][vc] = 0;
      freed_due[slot][vc] = 0;
      given_up[slot][vc] = 0;
      drove = rx_credit[vc] === 1'b1;

      // Closed link: each VC owes its free entries
      if (in_reset || !rx_up) begin
        owed[vc] = free_entries(vc);
        if (drove && closed_edges >= 3) begin
          fail($sformatf("VC%0d credit at edge %0d while the link is down", vc, edge_now));
        end
        continue;
      end

      credits[vc] += int'(drove);
      avail = owed[vc] + plus - minus;
      if (drove && avail < 1) begin
        fail($sformatf("VC%0d credit at edge %0d with %0d owed", vc, edge_now, avail));
      end else if (drove && minus != 0) begin
        fail($sformatf("VC%0d credit at edge %0d, where a moved flit takes one from it", vc, edge_now));
      end else if (drove && owed[vc] < 0) begin
        fail($sformatf("VC%0d credit at edge %0d, in debt by %0d before it", vc, edge_now, -owed[vc]));
      end else if (!drove && strict && avail >= 1 && minus == 0 && owed[vc] >= 0) begin
        fail($sformatf("VC%0d no credit at edge %0d with %0d owed", vc, edge_now, avail));
      end
      if (drove && enable_held(edge_now, 2, 1'b0)) begin
        fail($sformatf("VC%0d credit at edge %0d while enable is low", vc, edge_now));
      end

      // Freed entries that pay a debt, and the end of the debt
      if (owed[vc] >= 0 && avail < 0) begin
        paying_free[vc] = -100;
      end
      if (owed[vc] < 0 && from_freed != 0 && avail - from_freed < 0) begin
        paying_free[vc] = edge_now - 1;
      end
      if (owed[vc] < 0 && avail >= 0) begin
        ended_free[vc] = paying_free[vc] > ended_free[vc] ? paying_free[vc] : ended_free[vc];
        surplus_credits += int'(avail > 0);
      end

      owed[vc] = avail - int'(drove);
      if (owed[vc] < deepest) begin
        deepest = owed[vc];
      end
    end

    if (owed[0] < 0 && owed[1] < 0) begin
      fail("bench: both VCs in debt");
    end
    if (owed[0] < -MAX_DEBT || owed[1] < -MAX_DEBT) begin
      fail($sformatf("bench: a debt of %0d and %0d credits", -owed[0], -owed[1]));
    end
    if (in_reset || !rx_up) begin
      clear_slots();
      open_edges = 0;
      closed_edges++;
    end else begin
      open_edges++;
      closed_edges = 0;
    end
    running_edges = in_reset ? 0 : running_edges + 1;
  endtask

  // The sender can hold more credits than a VC has free only by the VC's debt.
  task automatic check_sender();
    for (int vc = 0; vc < 2; vc++) begin
      if (credits[vc] > VC_ENTRIES) begin
        fail($sformatf("sender holds %0d VC%0d credits", credits[vc], vc));
      end
      if (credits[vc] - free_entries(vc) > MAX_DEBT) begin
        fail($sformatf("sender holds %0d VC%0d credits with %0d entries free", credits[vc], vc, free_entries(vc)));
      end
    end
  endtask

  // Every credit that the sender holds or is owed stands for a free entry.
  task automatic check_model();
    if (!rx_up || reset_sync) begin
      return;
    end
    for (int vc = 0; vc < 2; vc++) begin
      if (credits[vc] + owed[vc] + pending(vc) != free_entries(vc)) begin
        fail($sformatf("bench: VC%0d sender %0d, owed %0d, pending %0d, free %0d", vc, credits[vc], owed[vc],
                       pending(vc), free_entries(vc)));
      end
    end
  endtask

  // CONSUMER
  // It pops at most one lane a cycle, as the slice does.
  int       pop_percent = 100;
  bit [1:0] pop_allowed = 2'b11;
  bit       check_lanes = 1'b1;
  int       popped [2] = '{0, 0};

  task automatic drive_pops();
    int choice;
    lane_pop = '0;
    if ($urandom_range(99) >= pop_percent) begin
      return;
    end
    choice = int'($urandom_range(1));
    if (!(lane_valid[choice] && pop_allowed[choice])) begin
      choice = 1 - choice;
    end
    if (lane_valid[choice] && pop_allowed[choice]) begin
      lane_pop[choice] = 1'b1;
    end
  endtask

  // A lane shows a flit only once the pin sampled it two cycles ago or earlier.
  task automatic check_lanes_now();
    for (int vc = 0; vc < 2; vc++) begin
      if (lane_valid[vc] && expected[vc].size() == 0) begin
        fail($sformatf("VC%0d lane valid with nothing expected", vc));
      end else if (lane_valid[vc] && expected[vc][0].cycle > cycle - 2) begin
        fail($sformatf("VC%0d lane shows a flit before its time", vc));
      end
      if (lane_pop[vc] && expected[vc].size() != 0) begin
        expected_t entry;
        entry = expected[vc].pop_front();
        checked++;
        popped[vc]++;
        due[slot_of(cycle + 2)][vc]++;
        freed_due[slot_of(cycle + 2)][vc]++;
        if (lane_flit[vc] !== entry.data) begin
          fail($sformatf("VC%0d data %h, expected %h", vc, lane_flit[vc], entry.data));
        end
        if (lane_head[vc] !== entry.head || lane_tail[vc] !== entry.tail) begin
          fail($sformatf("VC%0d head/tail %b%b, expected %b%b", vc, lane_head[vc], lane_tail[vc], entry.head,
                         entry.tail));
        end
        if (entry.head && lane_length[vc] !== entry.length) begin
          fail($sformatf("VC%0d length %0d, expected %0d", vc, lane_length[vc], entry.length));
        end
        if (entry.head && in_rings(entry.data[31:0]) && lane_route[vc] !== route_of(entry.data[31:0])) begin
          fail($sformatf("VC%0d route %b, expected %b", vc, lane_route[vc], route_of(entry.data[31:0])));
        end
      end else if (lane_pop[vc]) begin
        lane_pop[vc] = 1'b0;
      end
    end
  endtask

  // LINK PARTNER
  // A head whose outcome is open is framed once the error event of the next edge shows it, and so
  // is the flit sent right behind it. Heads that the error event can tell apart are all checked
  // against their verdict at that edge.
  typedef struct {
    wire_flit_t flit;
    int         sampled;
    int         verdict;
    int         pops [2];               // entries popped on each VC before it was sent
  } sent_t;

  typedef struct {
    int sampled;
    int verdict;
  } watch_t;

  sent_t  unframed [$];
  watch_t watched [$];

  task automatic read_heads();
    bit refused;
    refused = event_error === 1'b1;
    while (watched.size() != 0 && watched[0].sampled + 1 < cycle) begin
      fail($sformatf("bench: head of edge %0d never read", watched[0].sampled));
      void'(watched.pop_front());
    end
    if (watched.size() != 0 && watched[0].sampled + 1 == cycle) begin
      watch_t head;
      head = watched.pop_front();
      if (head.verdict == OPEN) begin
        window_refused += int'(refused);
        window_taken   += int'(!refused);
        unframed[0].verdict = refused ? REFUSED : TAKEN;
      end else if (refused && head.verdict == TAKEN) begin
        fail($sformatf("head sampled at edge %0d refused, expected taken", head.sampled));
      end else if (!refused && head.verdict == REFUSED) begin
        fail($sformatf("head sampled at edge %0d taken, expected refused", head.sampled));
      end
    end
    while (unframed.size() != 0 && unframed[0].verdict != OPEN) begin
      sent_t item;
      int    shift [2];
      item = unframed.pop_front();
      for (int vc = 0; vc < 2; vc++) begin
        shift[vc] = popped[vc] - item.pops[vc];
      end
      frame_flit(item.flit, item.sampled, item.verdict == REFUSED, shift);
    end
  endtask

  task automatic drive_link();
    wire_flit_t flit;
    int         vc;
    int         verdict;
    bit         head_due;
    rx_valid = 1'b0;
    if (random_traffic && outbox.size() == 0) begin
      queue_random_packet();
    end
    if (!rx_up || !sending || outbox.size() == 0) begin
      return;
    end
    if (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
      return;
    end
    flit = outbox[0];
    vc = int'(flit.side[SIDE_VC]);
    if (credits[vc] < (flit.first ? flit.length : 1)) begin
      return;
    end
    verdict = TAKEN;
    head_due = !frame_busy && refused_left == 0;
    if (unframed.size() != 0) begin
      head_due = unframed[$].flit.length == 1;
      if (!head_due && flit.side[SIDE_HEAD]) begin
        fail("bench: a head bit right behind a head whose outcome is open");
      end
    end
    if (head_due && flit.side[SIDE_HEAD]) begin
      verdict = head_verdict();
      if (verdict == OPEN && !head_readable(flit)) begin
        fail("bench: a head in the window whose outcome the error event cannot show");
        verdict = TAKEN;
      end
      if (head_readable(flit)) begin
        watched.push_back('{cycle + 1, verdict});
      end
    end
    void'(outbox.pop_front());
    rx_valid = 1'b1;
    rx_flit  = flit.data;
    rx_side  = flit.side;
    credits[vc]--;
    flits_sent++;
    if (verdict == OPEN || unframed.size() != 0) begin
      unframed.push_back('{flit, cycle + 1, verdict, popped});
    end else begin
      frame_flit(flit, cycle + 1, verdict == REFUSED, '{0, 0});
    end
    if (flit.moved && down_after_moved != 0) begin
      down_cycle = cycle + down_after_moved;
      up_cycle = down_cycle + down_cycles;
      down_after_moved = 0;
    end
  endtask

  // CYCLE
  // Credits seen at this falling edge left at the edge before, while the link was as it stood
  // then, so they are taken before the link changes. Tasks act on the tick after this block.
  event tick;
  bit   want_up = 1'b0;

  always @(negedge clk) begin
    if (!reset_sync && $isunknown({rx_credit, lane_valid, event_flit, event_error, link_up})) begin
      fail("a control output is unknown after reset");
    end
    if (!reset_sync) begin
      read_heads();
    end
    if (!reset_sync) begin
      events_flit  += int'(event_flit);
      events_error += int'(event_error);
      if (events_error > errors_due) begin
        fail($sformatf("%0d error events with %0d errors due", events_error, errors_due));
      end
    end
    credit_step();

    if (cycle == down_cycle) begin
      want_up = 1'b0;
    end
    if (cycle == up_cycle) begin
      want_up = 1'b1;
    end
    if (rx_up && !want_up) begin
      if (unframed.size() != 0) begin
        fail("bench: the link went down while a head's outcome was open");
      end
      rx_up   = 1'b0;
      credits = '{0, 0};
      refused_left = 0;
      frame_fillers();
      if (!resume_cut) begin
        flush_packet();
      end
    end else if (!rx_up && want_up) begin
      rx_up = 1'b1;
    end

    if (check_lanes) begin
      drive_pops();
      check_lanes_now();
    end else begin
      lane_pop = '0;
    end
    drive_link();
    check_sender();
    -> tick;
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_sent();
    for (int count = 0; count < 3000 && outbox.size() != 0; count++) begin
      @(tick);
    end
    if (outbox.size() != 0) begin
      fail($sformatf("sender stuck with %0d flits to send, holding %0d and %0d credits", outbox.size(), credits[0],
                     credits[1]));
      outbox.delete();
    end
  endtask

  // The sender's counts once the owed credits have left.
  task automatic expect_credits(int vc0, int vc1, string step);
    wait_sent();
    wait_cycles(30);
    $display("%s, %s: sender holds %0d and %0d credits, %0d and %0d entries free", case_name, step, credits[0],
             credits[1], free_entries(0), free_entries(1));
    if (credits[0] != vc0 || credits[1] != vc1) begin
      fail($sformatf("%s: sender holds %0d and %0d credits, expected %0d and %0d", step, credits[0], credits[1], vc0,
                     vc1));
    end
    check_model();
  endtask

  task automatic set_enable(bit value);
    enable = value;
    wait_cycles(4);
  endtask

  task automatic link_down_for(int count);
    want_up = 1'b0;
    wait_cycles(count + 1);
    want_up = 1'b1;
    wait_cycles(1);
  endtask

  task automatic pop_until_empty(bit [1:0] allowed);
    pop_allowed = allowed;
    pop_percent = 100;
    for (int count = 0; count < 3000 && ((allowed[0] && expected[0].size() != 0)
                                         || (allowed[1] && expected[1].size() != 0)); count++) begin
      @(tick);
    end
    pop_percent = 0;
    pop_allowed = 2'b11;
  endtask

  // Every packet leaves, every owed credit is driven, and the sender's counts equal the free
  // entries of their VCs, with no link down and up.
  task automatic drain();
    random_traffic = 1'b0;
    pop_percent = 100;
    pop_allowed = 2'b11;
    wait_sent();
    for (int count = 0; count < 3000 && (expected[0].size() != 0 || expected[1].size() != 0); count++) begin
      @(tick);
    end
    wait_cycles(100);
    for (int vc = 0; vc < 2; vc++) begin
      if (expected[vc].size() != 0) begin
        fail($sformatf("%0d VC%0d flits never left", expected[vc].size(), vc));
      end
      if (owed[vc] != 0) begin
        fail($sformatf("VC%0d owes %0d credits after the drain", vc, owed[vc]));
      end
      if (credits[vc] != free_entries(vc)) begin
        fail($sformatf("sender holds %0d VC%0d credits after the drain, %0d entries free", credits[vc], vc,
                       free_entries(vc)));
      end
    end
    check_model();
    if (events_error != errors_due) begin
      fail($sformatf("%0d error events, expected %0d", events_error, errors_due));
    end
    if (events_flit != flits_sent) begin
      fail($sformatf("%0d flit events, expected %0d", events_flit, flits_sent));
    end
  endtask

  // A core reset with the link going down at its first edge. The logic runs again from the second
  // edge after reset_sync falls, and the link comes up and enable is set at that edge.
  task automatic core_reset(int hold);
    want_up = 1'b0;
    wait_cycles(1);
    reset_sync = 1'b1;
    enable = 1'b0;
    check_lanes = 1'b0;
    sending = 1'b0;
    wait_cycles(1);
    expected[0].delete();
    expected[1].delete();
    unframed.delete();
    watched.delete();
    frame_busy = 1'b0;
    refused_left = 0;
    wait_cycles(hold);
    reset_sync = 1'b0;
    enable = 1'b1;
    want_up = 1'b1;
    wait_cycles(1);
    if (lane_valid != 2'b00) begin
      fail("a lane is valid after reset");
    end
    // Events of the flits that the reset cut off are not counted.
    errors_due = events_error;
    flits_sent = events_flit;
    check_lanes = 1'b1;
    sending = 1'b1;
  endtask

  // CASES
  int first_failures;
  int first_moved;
  int first_refused;
  int first_headless;
  int first_late;
  int first_taken;
  int first_refused_open;
  int first_surplus;

  task automatic begin_case(string name);
    case_name = name;
    first_failures = failures;
    first_moved = moved_flits;
    first_refused = refused_heads;
    first_headless = headless_flits;
    first_late = late_heads;
    first_taken = window_taken;
    first_refused_open = window_refused;
    first_surplus = surplus_credits;
    deepest = 0;
    gap_percent = 0;
    if (credits[0] != VC_ENTRIES || credits[1] != VC_ENTRIES) begin
      fail($sformatf("case starts with %0d and %0d credits", credits[0], credits[1]));
    end
  endtask

  // The flits that each case means to send are counted, so that a case that no longer reaches its
  // state fails.
  task automatic expect_counts(int moved, int refused, int headless, int late);
    if (moved_flits - first_moved != moved || refused_heads - first_refused != refused
        || headless_flits - first_headless != headless || late_heads - first_late != late) begin
      fail($sformatf("bench: %0d moved, %0d refused, %0d headless and %0d late heads, expected %0d, %0d, %0d and %0d",
                     moved_flits - first_moved, refused_heads - first_refused, headless_flits - first_headless,
                     late_heads - first_late, moved, refused, headless, late));
    end
  endtask

  task automatic end_case();
    drain();
    $display("%s: %0d moved, %0d heads refused, %0d headless, %0d late heads, deepest debt %0d, window heads %0d taken and %0d refused, %0d surplus credits, %0d flits checked, errors %0d of %0d, failures %0d",
             case_name, moved_flits - first_moved, refused_heads - first_refused, headless_flits - first_headless,
             late_heads - first_late, -deepest, window_taken - first_taken, window_refused - first_refused_open,
             surplus_credits - first_surplus, checked, events_error, errors_due, failures - first_failures);
  endtask

  // Moved flit into a full head's VC. VC0 is filled to the packet's last credit and the moved
  // flit takes the last entry, so the sender holds one VC0 credit that VC0 has no entry for. A
  // VC1 head and then a VC0 head spending that credit are refused, and the VC0 refusal pays the
  // debt.
  task automatic case_head_full();
    begin_case("head_full");
    pop_percent = 0;
    repeat (3) queue_packet(0, MAX_LENGTH);
    queue_packet(0, 13, flits(6, 6));
    expect_credits(1, 64, "VC0 full with one flit moved into it");
    queue_packet(1, 1);
    expect_credits(1, 64, "after a VC1 head refused while VC0 is in debt");
    queue_packet(0, 1);
    expect_credits(0, 64, "after the spare VC0 credit was spent on a refused head");
    queue_packet(1, MAX_LENGTH);
    expect_credits(0, 47, "after a VC1 packet taken once the debt was paid");
    expect_counts(1, 2, 0, 0);
    end_case();
  endtask

  // Moved flit that spends the last credit of the VC it names. With a sender that spends only the
  // credits it holds that VC cannot be full when the flit arrives, so VC1 holds 63 flits and the
  // moved flit takes the sender's last VC1 credit, which comes back at once.
  task automatic case_other_full();
    begin_case("other_full");
    pop_percent = 0;
    repeat (3) queue_packet(1, MAX_LENGTH);
    queue_packet(1, 12);
    expect_credits(64, 1, "VC1 holding 63 flits");
    queue_packet(0, 5, flits(3, 3));
    expect_credits(60, 1, "after the moved flit spent the last VC1 credit");
    queue_packet(1, 1);
    expect_credits(60, 1, "after the VC1 credit was spent on a head refused in debt");
    queue_packet(0, 1);
    expect_credits(59, 1, "after a refused VC0 head paid the debt");
    queue_packet(1, 1);
    expect_credits(59, 0, "after VC1 took its last entry");
    expect_counts(1, 2, 0, 0);
    end_case();
  endtask

  // Two moved flits in a row, a VC1 packet behind the packet, refused, a VC0 packet refused whose
  // flits pay the debt, and a VC0 packet taken after it. The last credit of the debt is due two
  // edges after the flit that pays it, so the sender waits for it. The second round sends a VC0
  // packet right behind that flit, which is refused, and a VC0 packet taken after it.
  task automatic case_two_in_row();
    begin_case("two_in_row");
    pop_percent = 0;
    queue_packet(0, 8, flits(3, 4));
    queue_packet(1, 3);
    queue_packet(0, 2);
    wait_sent();
    wait_cycles(4);
    queue_packet(0, 3);
    expect_credits(53, 64, "after two moved flits, two refused packets and a taken one");
    expect_counts(2, 2, 3, 0);
    drain();

    begin_case("two_in_row");
    pop_percent = 0;
    queue_packet(0, 8, flits(3, 4));
    queue_packet(0, 2);
    queue_packet(0, 3);
    queue_packet(0, 3);
    expect_credits(53, 64, "after a head right behind the flit whose credit ends the debt");
    expect_counts(2, 2, 3, 0);
    end_case();
  endtask

  // Moved tail. Into a full VC0 with a one-flit head right behind it that spends the spare
  // credit, and then with credits owed on VC0 (enable low), so that no debt arises and only the
  // moved flit of the edge before refuses the head behind it.
  task automatic case_tail();
    begin_case("tail");
    pop_percent = 0;
    repeat (3) queue_packet(0, MAX_LENGTH);
    queue_packet(0, 9);
    queue_packet(0, 4, flits(3, 3));
    queue_packet(0, 1);
    expect_credits(0, 64, "after a head right behind a moved tail into a full VC0");
    expect_counts(1, 1, 0, 0);
    drain();

    begin_case("tail");
    pop_percent = 0;
    queue_packet(0, MAX_LENGTH);
    wait_sent();
    wait_cycles(10);
    set_enable(1'b0);
    pop_until_empty(2'b01);
    queue_packet(0, 3, flits(2, 2));
    queue_packet(1, 2);
    queue_packet(0, 1);
    wait_sent();
    wait_cycles(10);
    if (expected[0].size() != 4 || expected[1].size() != 0) begin
      fail($sformatf("VC0 and VC1 hold %0d and %0d flits, expected 4 and 0", expected[0].size(), expected[1].size()));
    end
    set_enable(1'b1);
    expect_credits(60, 64, "after a moved tail with VC0 credits owed and enable set again");
    expect_counts(1, 1, 1, 0);
    end_case();
  endtask

  // Moved flits inside 17-flit packets: one in the middle under traffic, then all sixteen body
  // flits of a packet, which leaves VC0 in debt by 16. A refused VC1 packet leaves the debt, a
  // refused VC0 packet pays 10 of it, and the rest is paid while enable is low.
  task automatic case_long_packet();
    begin_case("long_packet");
    pop_percent = 60;
    queue_packet(1, 5);
    queue_packet(0, MAX_LENGTH, flits(8, 8));
    queue_packet(1, 9);
    queue_packet(0, MAX_LENGTH, flits(8, 8));
    queue_packet(1, MAX_LENGTH, flits(8, 8));
    wait_sent();
    drain();

    begin_case("long_packet");
    pop_percent = 0;
    queue_packet(0, MAX_LENGTH, flits(1, MAX_LENGTH - 1));
    expect_credits(63, 64, "in debt by 16");
    if (deepest != -MAX_DEBT) begin
      fail($sformatf("bench: deepest debt %0d, expected %0d", -deepest, MAX_DEBT));
    end
    queue_packet(1, MAX_LENGTH);
    expect_credits(63, 64, "after a VC1 packet refused in debt");
    queue_packet(0, 10);
    expect_credits(53, 64, "after a refused VC0 packet paid 10 of the debt");
    set_enable(1'b0);
    pop_until_empty(2'b01);
    expect_credits(53, 64, "after VC0 drained while enable is low");
    set_enable(1'b1);
    expect_credits(64, 64, "after enable was set again");
    expect_counts(16, 2, 16 + 9, 0);
    end_case();
  endtask

  // The link goes down one, two and three edges after a moved flit, and later with VC1 in debt by
  // 16. The cut packet is completed with fillers, the sender drops the rest of it, and each VC then
  // advertises its free entries.
  task automatic case_link_down();
    begin_case("link_down");
    resume_cut = 1'b0;
    for (int edges = 1; edges <= 3; edges++) begin
      pop_percent = 0;
      down_after_moved = edges;
      down_cycles = edges == 1 ? 1 : 2;
      queue_packet(0, 9, flits(3, 3));
      wait_sent();
      wait_cycles(80);
      if (rx_up != 1'b1 || down_after_moved != 0) begin
        fail("bench: the link did not go down after the moved flit");
      end
      expect_credits(55, 64, $sformatf("after the link went down %0d edges after a moved flit", edges));
      drain();
    end

    pop_percent = 0;
    queue_packet(1, MAX_LENGTH, flits(1, MAX_LENGTH - 1));
    expect_credits(64, 63, "VC1 in debt by 16");
    link_down_for(10);
    wait_cycles(80);
    expect_credits(64, 47, "after the link went down and up with VC1 in debt");
    expect_counts(3 + 16, 0, 0, 0);
    end_case();
  endtask

  // A core reset cuts a VC0 packet in debt by 5 right after a moved flit, whose debt is still
  // pending when the link goes down. The link comes up and enable is set in the first cycle in
  // which the logic runs, and the sender goes on with the rest of its packet from the first cycle
  // in which it holds a credit. That flit names VC1 and is dropped as headless, and so is the rest.
  // A VC1 packet with a moved tail follows while VC1 is still advertising, so the moved flit takes
  // an advertised credit instead of causing a debt, and the head right behind it is refused. Then a
  // reset with VC1 in debt right after its moved tail, and a head as the first flit after it.
  task automatic case_after_reset();
    int sent_before;
    begin_case("after_reset");
    pop_percent = 0;
    resume_cut = 1'b1;
    sent_before = flits_sent;
    queue_packet(0, MAX_LENGTH, flits(1, 5) | flits(8, 9));
    for (int count = 0; count < 200 && flits_sent - sent_before < 9; count++) begin
      @(tick);
    end
    sending = 1'b0;
    if (deepest != -5) begin
      fail($sformatf("bench: debt %0d before the reset, expected 5", -deepest));
    end
    core_reset(5);
    wait_sent();
    queue_packet(1, 4, flits(3, 3));
    queue_packet(0, 1);
    wait_sent();
    if (credits[1] >= free_entries(1)) begin
      fail("bench: VC1 had advertised all its entries before the moved flit");
    end
    wait_cycles(VC_ENTRIES);
    expect_credits(64, 60, "after the rest of a cut packet and a moved tail after reset");
    expect_counts(6 + 1, 1, 8, 0);
    resume_cut = 1'b0;
    drain();

    begin_case("after_reset");
    pop_percent = 0;
    queue_packet(1, 4, flits(1, 3));
    wait_sent();
    core_reset(3);
    queue_packet(0, 1);
    wait_sent();
    wait_cycles(VC_ENTRIES);
    expect_credits(63, 64, "after a head as the first flit after a reset in debt");
    expect_counts(3, 0, 0, 0);
    end_case();
  endtask

  // Heads in debt on both VCs are refused with their packets, a head bit inside a refused packet is
  // dropped with it, and a head is taken once the debt is paid.
  task automatic case_refused();
    begin_case("refused");
    pop_percent = 0;
    queue_packet(0, 6, flits(2, 4));
    expect_credits(61, 64, "VC0 in debt by 3");
    queue_packet(1, 5);
    expect_credits(61, 64, "after a VC1 packet refused");
    queue_packet(1, 3, '0, 1, 2);
    expect_credits(61, 64, "after a refused VC1 packet with a head bit inside");
    queue_packet(0, 2);
    expect_credits(59, 64, "after a refused VC0 packet paid 2 of the debt");
    queue_packet(0, 1);
    expect_credits(58, 64, "after a refused VC0 head paid the rest");
    queue_packet(0, 5);
    expect_credits(53, 64, "after a VC0 packet taken");
    expect_counts(3, 4, 4 + 2 + 1, 0);
    end_case();
  endtask

  // A flit with the head bit inside a refused packet that arrives after the debt is paid is dropped
  // with the rest of the packet, whatever its length bits: 3, then 0 and 20. Every dropped flit
  // returns its credit, so each VC then holds only the packets that it took.
  task automatic case_late_head();
    begin_case("late_head");
    pop_percent = 0;
    queue_packet(0, 4, flits(2, 3));
    expect_credits(62, 64, "VC0 in debt by 2");
    queue_packet(0, 8, '0, 4, 3);
    expect_credits(60, 64, "after a head bit with length 3 inside a refused packet");
    if (expected[0].size() != 4) begin
      fail($sformatf("VC0 holds %0d flits, expected 4", expected[0].size()));
    end
    queue_packet(0, 3, flits(2, 2));
    queue_packet(0, 6, '0, 3, 0);
    expect_credits(57, 64, "after a head bit with length 0 inside a refused packet");
    queue_packet(1, 3, flits(1, 1));
    queue_packet(1, 5, '0, 3, 20);
    expect_credits(57, 61, "after a head bit with length 20 inside a refused packet");
    expect_counts(2 + 1 + 1, 3, 7 + 5 + 4, 0);
    end_case();
  endtask

  // A head bit that names the other VC than its refused packet, into a VC with one free entry.
  // The sender charges that flit to the VC that it names and the flits behind it to their packet's
  // VC. Taken as a late head, it would frame those flits as its body flits moved into its VC and
  // overrun that VC. The whole packet is dropped instead, and each VC returns the credits of its
  // own flits.
  task automatic case_late_head_other_vc();
    begin_case("late_head_other_vc");
    pop_percent = 0;
    repeat (3) queue_packet(1, MAX_LENGTH);
    queue_packet(1, 12);
    expect_credits(64, 1, "VC1 holding 63 flits");
    queue_packet(0, 4, flits(2, 2));
    expect_credits(61, 1, "VC0 in debt by 1 after a flit moved from it");
    queue_packet(0, 8, flits(4, 4), 4, 3);
    expect_credits(60, 1, "after a refused packet with a VC1 head bit inside");
    expect_counts(1, 1, 7, 0);
    end_case();
  endtask

  // Random traffic whose body flits name the other VC at random, with consumer stalls on one or
  // both VCs and enable cleared for a while in some rounds.
  task automatic case_random();
    begin_case("random");
    random_traffic = 1'b1;
    for (int round = 0; round < 30; round++) begin
      gap_percent   = int'($urandom_range(30));
      pop_percent   = int'($urandom_range(100));
      pop_allowed   = round % 3 == 2 ? 2'(1 + $urandom_range(1)) : 2'b11;
      moved_percent = int'($urandom_range(2, 12));
      if (round % 5 == 4) begin
        wait_cycles(int'($urandom_range(50, 150)));
        set_enable(1'b0);
        wait_cycles(int'($urandom_range(10, 80)));
        set_enable(1'b1);
      end
      wait_cycles(400);
    end
    random_traffic = 1'b0;
    gap_percent = 0;
    if (moved_flits == first_moved || refused_heads == first_refused) begin
      fail("bench: random traffic sent no moved flit or refused no head");
    end
    if (window_taken + window_refused == first_taken + first_refused_open) begin
      fail("bench: random traffic sent no head in the window after a debt");
    end
    end_case();
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    coord     = {8'd3, 8'd0, 8'd5, 8'd2};
    ring_size = {8'd7, 8'd1, 8'd10, 8'd4};
    clear_slots();

    // RESET, LINK UP, ENABLE
    wait_cycles(6);
    reset_sync = 1'b0;
    wait_cycles(3);
    want_up = 1'b1;
    wait_cycles(10);
    if (credits[0] != 0 || credits[1] != 0) begin
      fail("a credit returned before enable");
    end
    set_enable(1'b1);
    wait_cycles(100);

    if (test == "all" || test == "head_full") case_head_full();
    if (test == "all" || test == "other_full") case_other_full();
    if (test == "all" || test == "two_in_row") case_two_in_row();
    if (test == "all" || test == "tail") case_tail();
    if (test == "all" || test == "long_packet") case_long_packet();
    if (test == "all" || test == "link_down") case_link_down();
    if (test == "all" || test == "after_reset") case_after_reset();
    if (test == "all" || test == "refused") case_refused();
    if (test == "all" || test == "late_head") case_late_head();
    if (test == "all" || test == "late_head_other_vc") case_late_head_other_vc();
    if (test == "all" || test == "random") case_random();

    if (case_name == "bring-up") begin
      fail($sformatf("no case named %s", test));
    end
    $display("FIGURE window_heads_taken %0d", window_taken);
    $display("FIGURE window_heads_refused %0d", window_refused);
    $display("FIGURE debt_surplus_credits %0d", surplus_credits);
    if (failures == 0) begin
      $display("PASS rtr_rx_buffer_credit_tb %s", test);
    end else begin
      $display("FAIL rtr_rx_buffer_credit_tb %s: %0d failures", test, failures);
      $fatal(1, "rtr_rx_buffer_credit_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL rtr_rx_buffer_credit_tb: time-out");
    $fatal(1, "rtr_rx_buffer_credit_tb time-out");
  end

endmodule
