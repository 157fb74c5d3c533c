// Unit testbench of the host buffer's error count for heads with a bad length.
module rtr_host_buffer_credit_tb;
  import rtr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic         clk = 1'b0;
  logic         reset_sync = 1'b1;
  logic         inj_valid = 1'b0;
  logic [127:0] inj_flit = '0;
  logic [1:0]   inj_type = '0;
  logic         inj_ready;
  logic [31:0]  coord;
  logic [31:0]  ring_size;
  logic         enable = 1'b0;
  logic         lane_valid;
  logic [127:0] lane_flit;
  logic         lane_head;
  logic         lane_tail;
  logic [4:0]   lane_length;
  route_t       lane_route;
  logic         lane_pop = 1'b0;
  logic         event_flit;
  logic         event_error;

  rtr_host_buffer dut (
    .clk         (clk),
    .reset_sync  (reset_sync),
    .scan_en     (1'b0),
    .inj_valid   (inj_valid),
    .inj_flit    (inj_flit),
    .inj_type    (inj_type),
    .inj_ready   (inj_ready),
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
    .event_error (event_error)
  );

  always #0.5 clk = !clk;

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

  function automatic bit bad_length(logic [127:0] data);
    return data[LENGTH_MSB:LENGTH_LSB] == 0 || int'(data[LENGTH_MSB:LENGTH_LSB]) > MAX_LENGTH;
  endfunction

  // QUEUE REFERENCE
  // Framing by the length field. A flit taken as a head counts one error for a bad length or for
  // a type that does not match its framing, and one error in all when it has both faults.
  typedef struct {
    logic [127:0] data;
    logic         head;
    logic         tail;
    logic [4:0]   length;
    int           cycle;
  } expected_t;

  expected_t expected [$];

  bit frame_busy = 1'b0;
  int frame_length;
  int frame_count;

  int transfers = 0;
  int errors_due = 0;
  int events_flit = 0;
  int events_error = 0;
  int bad_heads = 0;
  int dropped = 0;
  int checked = 0;

  task automatic frame_flit(logic [127:0] data, logic [1:0] flit_type);
    expected_t entry;
    bit        error;
    if (!frame_busy && !flit_type[1]) begin
      errors_due++;
      dropped++;
      return;
    end
    entry.data  = data;
    entry.cycle = cycle;
    error = 1'b0;
    if (!frame_busy) begin
      error        = bad_length(data);
      frame_length = error ? 1 : int'(data[LENGTH_MSB:LENGTH_LSB]);
      frame_count  = 1;
      entry.head   = 1'b1;
      if (error) begin
        bad_heads++;
      end
    end else begin
      frame_count++;
      entry.head = 1'b0;
    end
    entry.tail   = frame_count == frame_length;
    entry.length = 5'(frame_length);
    frame_busy   = !entry.tail;
    error        = error || flit_type != {entry.head, entry.tail};
    if (error) begin
      errors_due++;
    end
    expected.push_back(entry);
  endtask

  // HOST
  // It offers the flits of its queue back to back. Random traffic draws packets with type errors
  // and bad lengths.
  typedef struct {
    logic [127:0] data;
    logic [1:0]   flit_type;
  } offer_t;

  offer_t offers [$];
  bit     random_traffic = 1'b0;
  int     error_percent = 0;
  int     gap_percent = 0;

  function automatic void offer(logic [127:0] data, logic [1:0] flit_type);
    offer_t entry;
    entry.data = data;
    entry.flit_type = flit_type;
    offers.push_back(entry);
  endfunction

  function automatic logic [127:0] head_with(int field);
    logic [127:0] data;
    data = random_flit();
    data[31:0] = random_dest();
    data[LENGTH_MSB:LENGTH_LSB] = 5'(field);
    return data;
  endfunction

  // The host's packet: a head with the given length field and length - 1 flits behind it, typed as
  // the host meant them.
  function automatic void offer_packet(int field, int length);
    for (int index = 0; index < length; index++) begin
      offer(index == 0 ? head_with(field) : random_flit(), {index == 0, index == length - 1});
    end
  endfunction

  function automatic void offer_random_packet();
    int length;
    int field;
    length = int'($urandom_range(1, MAX_LENGTH));
    field  = length;
    if ($urandom_range(99) < error_percent) begin
      field = $urandom_range(1) != 0 ? 0 : int'($urandom_range(MAX_LENGTH + 1, 31));
      if ($urandom_range(1) != 0) begin
        length = 1;
      end
    end
    for (int index = 0; index < length; index++) begin
      logic [1:0] flit_type;
      flit_type = {index == 0, index == length - 1};
      if ($urandom_range(99) < error_percent) begin
        flit_type = flit_type ^ 2'(1 + $urandom_range(2));
      end
      offer(index == 0 ? head_with(field) : random_flit(), flit_type);
    end
  endfunction

  task automatic drive_host();
    if (random_traffic && offers.size() == 0) begin
      offer_random_packet();
    end
    inj_valid = 1'b0;
    if (offers.size() == 0 || (gap_percent != 0 && $urandom_range(99) < gap_percent)) begin
      return;
    end
    inj_valid = 1'b1;
    inj_flit  = offers[0].data;
    inj_type  = offers[0].flit_type;
    // inj_ready is registered, so an offer is taken at the next edge exactly when it is high now.
    if (inj_ready) begin
      transfers++;
      frame_flit(offers[0].data, offers[0].flit_type);
      void'(offers.pop_front());
    end
  endtask

  // CONSUMER AND LANE CHECK
  int pop_percent = 100;

  task automatic drive_lane();
    lane_pop = lane_valid && $urandom_range(99) < pop_percent;
    if (lane_valid && (expected.size() == 0 || expected[0].cycle > cycle - 2)) begin
      fail("lane shows a flit before its time");
      lane_pop = 1'b0;
    end
    if (lane_pop) begin
      expected_t entry;
      entry = expected.pop_front();
      checked++;
      if (lane_flit !== entry.data) begin
        fail($sformatf("data %h, expected %h", lane_flit, entry.data));
      end
      if (lane_head !== entry.head || lane_tail !== entry.tail) begin
        fail($sformatf("head/tail %b%b, expected %b%b", lane_head, lane_tail, entry.head, entry.tail));
      end
      if (entry.head && lane_length !== entry.length) begin
        fail($sformatf("length %0d, expected %0d", lane_length, entry.length));
      end
      if (entry.head && in_rings(entry.data[31:0]) && lane_route !== route_of(entry.data[31:0])) begin
        fail($sformatf("route %b, expected %b", lane_route, route_of(entry.data[31:0])));
      end
    end
  endtask

  // CYCLE
  event tick;

  always @(negedge clk) begin
    if (!reset_sync && $isunknown({inj_ready, lane_valid, event_flit, event_error})) begin
      fail("a control output is unknown after reset");
    end
    if (!reset_sync) begin
      events_flit  += int'(event_flit);
      events_error += int'(event_error);
      if (events_error > errors_due) begin
        fail($sformatf("%0d error events with %0d errors due", events_error, errors_due));
      end
    end
    drive_lane();
    drive_host();
    -> tick;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // The host's offers are all taken, the lane drains, and the events of the last transfer, which
  // arrive two cycles after it, are counted.
  task automatic settle();
    for (int count = 0; count < 3000 && (offers.size() != 0 || expected.size() != 0); count++) begin
      @(tick);
    end
    wait_cycles(10);
    if (offers.size() != 0 || expected.size() != 0) begin
      fail($sformatf("%0d offers left and %0d flits never left", offers.size(), expected.size()));
    end
  endtask

  // Each step offers its flits, and the error events must add up to what the step says.
  int step_errors;

  task automatic step(string name, int errors);
    int first_events;
    first_events = events_error;
    step_errors = errors_due;
    settle();
    if (errors_due - step_errors != errors) begin
      fail($sformatf("bench: %s frames %0d errors, expected %0d", name, errors_due - step_errors, errors));
    end
    if (events_error - first_events != errors) begin
      fail($sformatf("%s: %0d error events, expected %0d", name, events_error - first_events, errors));
    end
    $display("%s, %s: %0d error events", case_name, name, events_error - first_events);
  endtask

  task automatic check_events();
    if (events_error != errors_due) begin
      fail($sformatf("%0d error events, expected %0d", events_error, errors_due));
    end
    if (events_flit != transfers) begin
      fail($sformatf("%0d flit events, expected %0d transfers", events_flit, transfers));
    end
  endtask

  // CASES
  // Heads with a bad length typed as single flits, with each of the bad fields at the edges of the
  // range, count one error each and leave as single flits with their data unchanged.
  task automatic case_bad_length();
    int fields [5] = '{0, MAX_LENGTH + 1, MAX_LENGTH + 2, 24, 31};
    case_name = "bad_length";

    for (int length = 1; length <= MAX_LENGTH; length += 8) begin
      offer_packet(length, length);
    end
    step("good lengths typed as the framing", 0);

    foreach (fields[index]) begin
      offer(head_with(fields[index]), 2'b11);
    end
    step("bad lengths typed as single flits", 5);

    foreach (fields[index]) begin
      offer(head_with(fields[index]), 2'b11);
      offer(head_with(1), 2'b11);
    end
    step("bad lengths typed as single flits between good single flits", 5);

    // A bad length with a head type that is not a single flit is one error, and the flits that
    // the host meant to follow it are dropped with one error each.
    offer_packet(0, 3);
    offer_packet(MAX_LENGTH + 3, 2);
    step("bad lengths typed as the first flit of longer packets", 3 + 2);

    // A flit without the head bit is dropped where a head is due, whatever its length bits hold.
    offer(head_with(0), 2'b01);
    offer(head_with(1), 2'b11);
    step("a bad length without the head bit", 1);

    // Only a flit taken as a head has its length checked.
    offer(head_with(4), 2'b10);
    offer(head_with(0), 2'b10);
    offer(head_with(20), 2'b00);
    offer(random_flit(), 2'b01);
    step("a head bit with length 0 inside a packet", 1);

    offer(head_with(3), 2'b10);
    offer(head_with(20), 2'b11);
    offer(random_flit(), 2'b01);
    step("a single-flit type with length 20 inside a packet", 1);

    if (bad_heads != 5 + 5 + 2) begin
      fail($sformatf("bench: %0d heads with a bad length taken, expected 12", bad_heads));
    end
    check_events();
    $display("%s: %0d transfers, %0d flits checked, %0d dropped, %0d bad heads, errors %0d of %0d", case_name,
             transfers, checked, dropped, bad_heads, events_error, errors_due);
  endtask

  // Random packets with type errors and bad lengths, under consumer stalls.
  task automatic case_random_errors();
    int first_bad;
    case_name = "random_errors";
    first_bad = bad_heads;
    random_traffic = 1'b1;
    error_percent = 10;
    for (int round = 0; round < 20; round++) begin
      gap_percent = int'($urandom_range(20));
      pop_percent = int'($urandom_range(30, 100));
      wait_cycles(300);
    end
    random_traffic = 1'b0;
    gap_percent = 0;
    pop_percent = 100;
    settle();
    if (bad_heads == first_bad) begin
      fail("bench: no head with a bad length was taken");
    end
    check_events();
    $display("%s: %0d transfers, %0d flits checked, %0d dropped, %0d bad heads, errors %0d of %0d", case_name,
             transfers, checked, dropped, bad_heads, events_error, errors_due);
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    coord     = {8'd1, 8'd6, 8'd0, 8'd2};
    ring_size = {8'd3, 8'd8, 8'd1, 8'd5};

    // RESET, THEN ENABLE
    wait_cycles(6);
    reset_sync = 1'b0;
    wait_cycles(4);
    enable = 1'b1;
    wait_cycles(4);
    if (!inj_ready) begin
      fail("inj_ready low after enable");
    end

    if (test == "all" || test == "bad_length") case_bad_length();
    if (test == "all" || test == "random_errors") case_random_errors();

    if (case_name == "bring-up") begin
      fail($sformatf("no case named %s", test));
    end
    if (failures == 0) begin
      $display("PASS rtr_host_buffer_credit_tb %s", test);
    end else begin
      $display("FAIL rtr_host_buffer_credit_tb %s: %0d failures", test, failures);
      $fatal(1, "rtr_host_buffer_credit_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL rtr_host_buffer_credit_tb: time-out");
    $fatal(1, "rtr_host_buffer_credit_tb time-out");
  end

endmodule
