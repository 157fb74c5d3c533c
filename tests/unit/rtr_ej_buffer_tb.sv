// Unit testbench of the ejection buffer between a turn buffer lane and a host with random ready.
module rtr_ej_buffer_tb;
  import rtr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT
  logic         clk = 1'b0;
  logic         reset_sync = 1'b1;
  logic         in_valid = 1'b0;
  logic [127:0] in_flit = '0;
  logic         in_head = 1'b0;
  logic         in_tail = 1'b0;
  logic         in_pop;
  logic         ej_valid;
  logic [127:0] ej_flit;
  logic [1:0]   ej_type;
  logic         ej_ready = 1'b0;
  logic         event_flit;

  rtr_ej_buffer dut (
    .clk        (clk),
    .reset_sync (reset_sync),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_flit    (in_flit),
    .in_head    (in_head),
    .in_tail    (in_tail),
    .in_pop     (in_pop),
    .ej_valid   (ej_valid),
    .ej_flit    (ej_flit),
    .ej_type    (ej_type),
    .ej_ready   (ej_ready),
    .event_flit (event_flit)
  );

  always #0.5 clk = !clk;

  typedef struct {
    logic [127:0] data;
    logic [1:0]   flit_type;
    int           cycle;              // cycle of the pop from the turn buffer lane
  } expected_t;

  expected_t expected [$];

  int cycle = 0;
  int failures = 0;
  int checked = 0;
  int events_flit = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // TURN BUFFER LANE
  // It shows its next flit in the cycle after a pop whenever it has one. Packets are framed by
  // their length field, and a head with a bad length stands alone as the upstream framing makes it.
  int           offer_percent = 100;
  bit           producing = 1'b1;
  int           packet_length = 0;
  int           packet_index = 0;

  function automatic logic [127:0] random_flit();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic next_lane_flit();
    logic [127:0] data;
    if (packet_index == packet_length) begin
      data = random_flit();
      if ($urandom_range(19) == 0) begin
        data[LENGTH_MSB:LENGTH_LSB] = 5'($urandom_range(1) ? 0 : 18 + $urandom_range(13));
        packet_length = 1;
      end else begin
        packet_length = int'($urandom_range(MAX_LENGTH - 1)) + 1;
        data[LENGTH_MSB:LENGTH_LSB] = 5'(packet_length);
      end
      packet_index = 0;
    end else begin
      data = random_flit();
    end
    in_flit = data;
    in_head = packet_index == 0;
    in_tail = packet_index == packet_length - 1;
    packet_index++;
  endtask

  // HANDSHAKES AT THE EDGE
  logic [127:0] ej_last_flit;
  logic [1:0]   ej_last_type;
  bit           ej_waiting = 1'b0;
  int           ej_count = 0;

  always @(posedge clk) begin
    if (!reset_sync) begin
      if (in_valid && in_pop) begin
        expected_t entry;
        entry.data      = in_flit;
        entry.flit_type = {in_head, in_tail};
        entry.cycle     = cycle;
        expected.push_back(entry);
      end
      if (ej_valid && ej_ready) begin
        expected_t entry;
        ej_count++;
        if (expected.size() == 0) begin
          fail("a flit left that never entered");
        end else begin
          entry = expected.pop_front();
          checked++;
          if (ej_flit !== entry.data || ej_type !== entry.flit_type) begin
            fail($sformatf("flit %h type %b, expected %h type %b", ej_flit, ej_type, entry.data, entry.flit_type));
          end
        end
      end
      // ej_valid and the data hold until taken.
      if (ej_waiting && (!ej_valid || ej_flit !== ej_last_flit || ej_type !== ej_last_type)) begin
        fail("the offered flit changed before it was taken");
      end
      ej_waiting   = ej_valid && !ej_ready;
      ej_last_flit = ej_flit;
      ej_last_type = ej_type;
    end else begin
      // A reset discards the offered flit.
      ej_waiting = 1'b0;
    end
  end

  // CYCLE
  int  ready_percent = 100;
  bit  strict = 1'b1;
  bit  lane_shown = 1'b0;

  always @(negedge clk) begin
    bit ideal;
    if (!reset_sync && $isunknown({ej_valid, in_pop, event_flit})) begin
      fail("a control output is unknown after reset");
    end
    if (!reset_sync) begin
      events_flit += int'(event_flit);
    end

    // The port shows a flit exactly when the queue holds one popped in an earlier cycle.
    ideal = expected.size() != 0 && expected[0].cycle <= cycle - 1;
    if (ej_valid && !ideal && strict) begin
      fail("ej_valid with no flit due");
    end else if (!ej_valid && ideal && strict) begin
      fail($sformatf("ej_valid low while a flit popped in cycle %0d is held", expected[0].cycle));
    end
    if (expected.size() > HOST_ENTRIES) begin
      fail($sformatf("%0d flits held", expected.size()));
    end

    ej_ready = $urandom_range(99) < ready_percent;

    // A popped lane flit is replaced, a waiting one stays.
    if (!in_valid || lane_shown) begin
      if (producing && $urandom_range(99) < offer_percent) begin
        next_lane_flit();
        in_valid = 1'b1;
      end else begin
        in_valid = 1'b0;
      end
    end
    lane_shown = 1'b0;
  end

  // The pop is seen at the edge that takes the flit.
  always @(posedge clk) begin
    if (in_valid && in_pop) begin
      lane_shown = 1'b1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    producing = 1'b0;
    ready_percent = 100;
    for (int count = 0; count < 2000 && (expected.size() != 0 || in_valid); count++) begin
      @(negedge clk);
    end
    wait_cycles(5);
    if (expected.size() != 0) begin
      fail($sformatf("%0d flits never left", expected.size()));
    end
    producing = 1'b1;
  endtask

  task automatic report(string name);
    $display("%s: %0d flits checked, failures %0d", name, checked, failures);
  endtask

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    wait_cycles(6);
    reset_sync = 1'b0;
    wait_cycles(3);

    // FULL RATE
    if (test == "all" || test == "rate") begin
      int first_count;
      offer_percent = 100;
      ready_percent = 100;
      wait_cycles(50);
      first_count = ej_count;
      wait_cycles(1000);
      if (ej_count - first_count != 1000) begin
        fail($sformatf("%0d flits ejected in 1000 cycles with ej_ready high", ej_count - first_count));
      end
      drain();
      report("rate");
    end

    // RANDOM READY
    if (test == "all" || test == "random") begin
      for (int round = 0; round < 40; round++) begin
        offer_percent = int'($urandom_range(20, 100));
        ready_percent = int'($urandom_range(100));
        wait_cycles(500);
      end
      ready_percent = 0;
      wait_cycles(300);
      if (expected.size() != HOST_ENTRIES) begin
        fail($sformatf("a blocked port holds %0d flits", expected.size()));
      end
      drain();
      report("random");
    end

    producing = 1'b0;
    wait_cycles(4);
    if (events_flit != ej_count) begin
      fail($sformatf("%0d flit events, expected %0d", events_flit, ej_count));
    end
    producing = 1'b1;

    // CORE RESET IN MID-TRAFFIC
    if (test == "all" || test == "reset") begin
      for (int round = 0; round < 20; round++) begin
        offer_percent = int'($urandom_range(50, 100));
        ready_percent = int'($urandom_range(20, 100));
        wait_cycles(int'($urandom_range(20, 300)));
        @(negedge clk);
        strict = 1'b0;
        producing = 1'b0;
        reset_sync = 1'b1;
        wait_cycles(2);
        expected.delete();
        wait_cycles(int'($urandom_range(1, 8)));
        @(negedge clk);
        reset_sync = 1'b0;
        @(negedge clk);
        if (ej_valid) begin
          fail("ej_valid high after reset");
        end
        expected.delete();
        in_valid = 1'b0;
        packet_index = packet_length;
        producing = 1'b1;
        strict = 1'b1;
      end
      drain();
      report("reset");
    end

    if (failures == 0) begin
      $display("PASS rtr_ej_buffer_tb %s", test);
    end else begin
      $error("FAIL rtr_ej_buffer_tb %s: %0d failures", test, failures);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL rtr_ej_buffer_tb: time-out");
    $finish;
  end

endmodule
