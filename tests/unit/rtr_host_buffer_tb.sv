// Unit testbench of the host buffer: injection handshake, framing, queue order and ready timing.
module rtr_host_buffer_tb;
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

  typedef struct {
    logic [127:0] data;
    logic         head;
    logic         tail;
    logic [4:0]   length;
    int           cycle;
  } expected_t;

  expected_t expected [$];

  int cycle = 0;
  int failures = 0;
  int checked = 0;
  int transfers = 0;
  int errors_due = 0;
  int dropped = 0;
  int events_flit = 0;
  int events_error = 0;
  int ready_low = 0;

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

  // HOST
  // It offers whole packets without gaps inside them, and checks its types against the framing.
  int           gap_percent = 0;
  int           error_percent = 0;
  bit           offering = 1'b1;
  bit           in_packet = 1'b0;
  int           packet_length;
  int           packet_index;
  logic [127:0] packet_head;

  bit frame_busy = 1'b0;
  int frame_length;
  int frame_count;

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic frame_flit(logic [127:0] data, logic [1:0] flit_type);
    expected_t entry;
    int        length_field;
    entry.data  = data;
    entry.cycle = cycle;
    // A body flit where a head is due is dropped and counted.
    if (!frame_busy && !flit_type[1]) begin
      errors_due++;
      dropped++;
      return;
    end
    if (!frame_busy) begin
      length_field = int'(data[LENGTH_MSB:LENGTH_LSB]);
      frame_length = (length_field == 0 || length_field > MAX_LENGTH) ? 1 : length_field;
      frame_count  = 1;
      entry.head   = 1'b1;
    end else begin
      frame_count++;
      entry.head = 1'b0;
    end
    entry.tail   = frame_count == frame_length;
    entry.length = 5'(frame_length);
    frame_busy   = !entry.tail;
    if (flit_type != {entry.head, entry.tail}) begin
      errors_due++;
    end
    expected.push_back(entry);
  endtask

  // An offer is taken at the next edge when ready is high in its cycle, so the transfer is known
  // as soon as the offer is made.
  bit           pending = 1'b0;
  logic [127:0] offer_data;
  logic [1:0]   offer_type;

  // A stray flit offered between packets has no head bit.
  int stray_percent = 0;
  bit stray = 1'b0;

  task automatic drive_host();
    if (!pending && offering && !in_packet && stray_percent != 0 && $urandom_range(99) < stray_percent) begin
      offer_data = random_flit();
      offer_type = {1'b0, 1'($urandom_range(1))};
      stray      = 1'b1;
      pending    = 1'b1;
    end else if (!pending && offering && (in_packet || $urandom_range(99) >= gap_percent)) begin
      if (!in_packet) begin
        packet_length = int'($urandom_range(MAX_LENGTH - 1)) + 1;
        packet_index  = 0;
        packet_head   = random_flit();
        for (int dim = 0; dim < DIMS; dim++) begin
          packet_head[8*dim +: 8] = 8'($urandom_range(int'(ring_size[8*dim +: 8]) - 1));
        end
        packet_head[LENGTH_MSB:LENGTH_LSB] = 5'(packet_length);
        in_packet = 1'b1;
      end
      offer_data = packet_index == 0 ? packet_head : random_flit();
      offer_type = {packet_index == 0, packet_index == packet_length - 1};
      if (error_percent != 0 && $urandom_range(99) < error_percent) begin
        if ($urandom_range(1) == 0) begin
          offer_type = offer_type ^ 2'(1 + $urandom_range(2));
        end else if (packet_index == 0) begin
          offer_data[LENGTH_MSB:LENGTH_LSB] = 5'($urandom_range(1) ? 0 : 18 + $urandom_range(13));
        end
      end
      pending = 1'b1;
    end
    inj_valid = pending;
    inj_flit  = offer_data;
    inj_type  = offer_type;
    if (pending && inj_ready) begin
      transfers++;
      if (!stray) begin
        packet_index++;
        in_packet = packet_index < packet_length;
      end
      stray   = 1'b0;
      pending = 1'b0;
      frame_flit(offer_data, offer_type);
    end
  endtask

  // CONSUMER AND LANE CHECK
  // The lane shows a flit exactly when the queue holds one taken two cycles ago or earlier.
  int pop_percent = 100;
  bit check_lane = 1'b1;

  task automatic drive_lane();
    bit ideal;
    lane_pop = lane_valid && $urandom_range(99) < pop_percent;
    ideal = expected.size() != 0 && expected[0].cycle <= cycle - 2;
    if (lane_valid && (expected.size() == 0 || expected[0].cycle > cycle - 2)) begin
      fail("lane shows a flit before its time");
    end else if (!lane_valid && ideal) begin
      fail($sformatf("lane empty while a flit from cycle %0d is held", expected[0].cycle));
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
  bit in_reset_window = 1'b0;
  int disabled_for = 0;                 // falling edges seen with enable low

  always @(negedge clk) begin
    if (!reset_sync && $isunknown({inj_ready, lane_valid, event_flit, event_error})) begin
      fail("a control output is unknown after reset");
    end
    // The enable copy and the ready register each take one edge.
    disabled_for = enable ? 0 : disabled_for + 1;
    if (disabled_for >= 3 && inj_ready) begin
      fail("inj_ready high while enable is low");
    end
    if (!reset_sync) begin
      events_flit  += int'(event_flit);
      events_error += int'(event_error);
    end
    if (in_reset_window && inj_ready) begin
      fail("inj_ready high while the logic behind it is in reset");
    end
    if (!inj_ready && !reset_sync && enable) begin
      ready_low++;
    end
    if (check_lane) begin
      drive_lane();
    end else begin
      lane_pop = 1'b0;
    end
    drive_host();
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    offering = 1'b0;
    pop_percent = 100;
    for (int count = 0; count < 3000 && (expected.size() != 0 || in_packet || pending); count++) begin
      @(negedge clk);
    end
    wait_cycles(10);
    if (expected.size() != 0) begin
      fail($sformatf("%0d flits never left", expected.size()));
    end
    offering = 1'b1;
  endtask

  task automatic report(string name);
    $display("%s: %0d flits checked, %0d transfers, %0d dropped, ready low %0d cycles, errors %0d of %0d due, failures %0d",
             name, checked, transfers, dropped, ready_low, events_error, errors_due, failures);
  endtask

  // inj_ready follows the enable input from the second edge after it changes, while the queue has
  // room.
  task automatic set_enable(bit value);
    @(negedge clk);
    enable = value;
    wait_cycles(2);
    if (inj_ready != value && (!value || expected.size() < HOST_ENTRIES / 2)) begin
      fail($sformatf("inj_ready %b two cycles after enable changed to %b", inj_ready, value));
    end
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
    wait_cycles(10);
    if (inj_ready) begin
      fail("inj_ready high before enable");
    end
    set_enable(1'b1);

    // FULL RATE
    // A host offering every cycle is served every cycle while the lane drains.
    if (test == "all" || test == "rate") begin
      int first_count;
      gap_percent = 0;
      pop_percent = 100;
      wait_cycles(100);
      first_count = transfers;
      wait_cycles(1000);
      if (transfers - first_count < 1000) begin
        fail($sformatf("%0d transfers in 1000 cycles at full rate", transfers - first_count));
      end
      drain();
      report("rate");
    end

    // STALLS AND A FULL QUEUE
    if (test == "all" || test == "random") begin
      for (int round = 0; round < 30; round++) begin
        gap_percent = int'($urandom_range(50));
        pop_percent = int'($urandom_range(100));
        wait_cycles(400);
        if (expected.size() > HOST_ENTRIES + 1) begin
          fail($sformatf("%0d flits held", expected.size()));
        end
      end
      pop_percent = 0;
      wait_cycles(400);
      if (expected.size() < HOST_ENTRIES - 2 || expected.size() > HOST_ENTRIES) begin
        fail($sformatf("a blocked queue holds %0d flits", expected.size()));
      end
      drain();
      report("random");
    end

    // TYPE ERRORS AND BAD LENGTHS
    if (test == "all" || test == "errors") begin
      error_percent = 10;
      pop_percent = 90;
      wait_cycles(4000);
      error_percent = 0;
      drain();
      report("errors");
    end

    // ENABLE UNDER TRAFFIC
    // The flits inside still leave while enable is low.
    if (test == "all" || test == "enable") begin
      for (int round = 0; round < 30; round++) begin
        gap_percent = int'($urandom_range(20));
        pop_percent = int'($urandom_range(50, 100));
        wait_cycles(int'($urandom_range(20, 200)));
        set_enable(1'b0);
        wait_cycles(int'($urandom_range(0, 60)));
        set_enable(1'b1);
      end
      drain();
      report("enable");
    end

    // HEADLESS FLITS
    // Stray flits without the head bit between packets are dropped and counted, and the packets
    // around them arrive whole.
    if (test == "all" || test == "headless") begin
      gap_percent = 20;
      pop_percent = 80;
      stray_percent = 10;
      wait_cycles(4000);
      stray_percent = 0;
      drain();
      if (dropped == 0) begin
        fail("no headless flit was dropped");
      end
      report("headless");
    end

    // Events arrive two cycles after their transfer.
    offering = 1'b0;
    wait_cycles(4);
    offering = 1'b1;
    if (events_error != errors_due) begin
      fail($sformatf("%0d error events, expected %0d", events_error, errors_due));
    end
    if (events_flit != transfers) begin
      fail($sformatf("%0d flit events, expected %0d", events_flit, transfers));
    end

    // CORE RESET IN MID-TRAFFIC
    // Ready falls at the first edge that sees the reset, and rises two edges after it is released.
    // The host offers in the first cycle that ready is high again. In every other round enable is
    // cleared with the logic, as the register is, and the host is not told of the reset: it goes on
    // with its packet once enable is set again, and the rest of that packet is dropped.
    if (test == "all" || test == "reset") begin
      for (int round = 0; round < 20; round++) begin
        int released;
        bit host_told;
        host_told = round % 2 == 0;
        gap_percent = int'($urandom_range(20));
        pop_percent = int'($urandom_range(30, 100));
        wait_cycles(int'($urandom_range(20, 300)));
        @(negedge clk);
        reset_sync = 1'b1;
        check_lane = 1'b0;
        if (!host_told) begin
          enable = 1'b0;
        end
        @(negedge clk);
        in_reset_window = 1'b1;
        if (host_told) begin
          in_packet = 1'b0;
          pending = 1'b0;
        end
        frame_busy = 1'b0;
        wait_cycles(int'($urandom_range(1, 8)));
        @(negedge clk);
        reset_sync = 1'b0;
        released = cycle;
        @(negedge clk);
        in_reset_window = 1'b0;
        expected.delete();
        if (lane_valid) begin
          fail("lane valid after reset");
        end
        check_lane = 1'b1;
        @(negedge clk);
        if (!host_told) begin
          wait_cycles(int'($urandom_range(0, 10)));
          if (inj_ready) begin
            fail("inj_ready high after reset before enable");
          end
          set_enable(1'b1);
        end else if (!inj_ready || cycle != released + 2) begin
          fail($sformatf("ready %b in cycle %0d after the release in cycle %0d", inj_ready, cycle, released));
        end
      end
      drain();
      report("reset");
    end

    if (failures == 0) begin
      $display("PASS rtr_host_buffer_tb %s", test);
    end else begin
      $error("FAIL rtr_host_buffer_tb %s: %0d failures", test, failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL rtr_host_buffer_tb: time-out");
    $finish;
  end

endmodule
