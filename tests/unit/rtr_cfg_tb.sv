// Unit bench of the configuration unit and its reset synchronizers, driven by an AXI4-Lite master model.
module rtr_cfg_tb;
  import rtr_pkg::*;

  localparam int COUNTERS       = 27;
  localparam int REGISTERS      = 31;    // counters, then COORD, RING_SIZE, DATELINE, CONTROL
  localparam int INDEX_COORD    = 27;
  localparam int INDEX_RING     = 28;
  localparam int INDEX_DATELINE = 29;
  localparam int INDEX_CONTROL  = 30;
  localparam int INDEX_RESERVE  = 31;
  localparam int INDEX_ID       = 32;
  localparam int INDEX_STATUS   = 33;
  localparam int INDEX_NONE     = -1;
  localparam int HISTORY        = 256;   // core edges of model history
  localparam int TIMEOUT        = 400;   // cfg cycles to wait for one beat
  localparam int WINDOW         = 6;     // core cycles from handshake to apply or sample

  typedef struct {
    int          answer_edge;
    int          apply_edge;
    int          index;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  // CLOCKS
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;

  // cfg_clk rises with the even core_clk edges.
  always begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk  = 1'b1;
    #0.5;
    core_clk = 1'b0;
    #0.5;
    core_clk = 1'b1;
    cfg_clk  = 1'b0;
    #0.5;
    core_clk = 1'b0;
  end

  // Drive points lie half a core cycle after a cfg_clk rising edge and
  // sample points half a core cycle before one. The master changes inputs
  // only at drive points, because the simulator can let a task's assignment
  // made at a rising edge reach flops at that same edge.
  task automatic drive_point;
    do
      @(negedge core_clk);
    while (!cfg_clk);
  endtask

  task automatic sample_point;
    do
      @(negedge core_clk);
    while (cfg_clk);
  endtask

  int core_edge = 0;                     // index of the next core_clk rising edge

  always @(posedge core_clk) begin
    core_edge <= core_edge + 1;
  end

  // DUT
  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n  = 1'b0;
  logic        core_reset_sync;
  logic        cfg_reset_sync;
  logic        scan_en    = 1'b0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [31:0] coord;
  logic [31:0] ring_size;
  logic [31:0] dateline;
  logic        enable;
  logic [26:0] event_vector = '0;        // counter events in register order
  logic [7:0]  rx_up = '0;
  logic [7:0]  tx_up = '0;

  rtr_reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_n    (core_rst_n),
    .reset_sync (core_reset_sync)
  );

  rtr_reset_sync u_cfg_sync (
    .clk        (cfg_clk),
    .reset_n    (cfg_rst_n),
    .reset_sync (cfg_reset_sync)
  );

  rtr_cfg dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_reset_sync (core_reset_sync),
    .cfg_reset_sync  (cfg_reset_sync),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .coord           (coord),
    .ring_size       (ring_size),
    .dateline        (dateline),
    .enable          (enable),
    .rx_flit_event   (event_vector[7:0]),
    .inj_flit_event  (event_vector[8]),
    .tx_flit_event   (event_vector[16:9]),
    .ej_flit_event   (event_vector[17]),
    .rx_error_event  (event_vector[25:18]),
    .inj_error_event (event_vector[26]),
    .rx_up           (rx_up),
    .tx_up           (tx_up)
  );

  // ERRORS
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t (core edge %0d): %s", $time, core_edge, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $fatal(1, "configuration bench stopped");
    end
  endfunction

  // RESET PIN HISTORY
  // Bit i holds the pin as sampled i edges ago. The reset table follows from
  // it: logic is cleared at an edge where bit 3 is low, and a ready may be
  // high at a cfg edge only where bits 3 and 4 are both high.
  logic [3:1] core_pin = '0;
  logic [4:1] cfg_pin  = '1;
  int         core_k   = -100;           // first core edge of the last core reset
  int         core_m   = -100;           // first core edge after it
  int         cfg_k    = -100;           // same for cfg, in core edge numbers
  int         cfg_m    = -100;

  always @(posedge core_clk) begin
    core_pin <= {core_pin[2:1], core_rst_n};
    if (core_pin[1] && !core_rst_n)
      core_k <= core_edge;
    if (!core_pin[1] && core_rst_n)
      core_m <= core_edge;
  end

  always @(posedge cfg_clk) begin
    cfg_pin <= {cfg_pin[3:1], cfg_rst_n};
    if (cfg_pin[1] && !cfg_rst_n)
      cfg_k <= core_edge;
    if (!cfg_pin[1] && cfg_rst_n)
      cfg_m <= core_edge;
  end

  // REGISTER MAP
  function automatic int register_index(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word >= REG_RX_FLITS && word < REG_RX_FLITS + 12'h20)
      return (int'(word - REG_RX_FLITS) >> 2);
    if (word == REG_INJ_FLITS)
      return 8;
    if (word >= REG_TX_FLITS && word < REG_TX_FLITS + 12'h20)
      return 9 + (int'(word - REG_TX_FLITS) >> 2);
    if (word == REG_EJ_FLITS)
      return 17;
    if (word >= REG_RX_ERRORS && word < REG_RX_ERRORS + 12'h20)
      return 18 + (int'(word - REG_RX_ERRORS) >> 2);
    if (word == REG_INJ_ERRORS)
      return 26;
    if (word == REG_COORD)
      return INDEX_COORD;
    if (word == REG_RING_SIZE)
      return INDEX_RING;
    if (word == REG_DATELINE)
      return INDEX_DATELINE;
    if (word == REG_CONTROL)
      return INDEX_CONTROL;
    if (word == REG_INJ_RESERVE)
      return INDEX_RESERVE;
    if (word == REG_ID)
      return INDEX_ID;
    if (word == REG_STATUS)
      return INDEX_STATUS;
    return INDEX_NONE;
  endfunction

  function automatic logic [11:0] register_address(input int index);
    logic [11:0] word;
    if (index < 8)
      word = REG_RX_FLITS + 12'(4 * index);
    else if (index == 8)
      word = REG_INJ_FLITS;
    else if (index < 17)
      word = REG_TX_FLITS + 12'(4 * (index - 9));
    else if (index == 17)
      word = REG_EJ_FLITS;
    else if (index < 26)
      word = REG_RX_ERRORS + 12'(4 * (index - 18));
    else if (index == 26)
      word = REG_INJ_ERRORS;
    else if (index == INDEX_COORD)
      word = REG_COORD;
    else if (index == INDEX_RING)
      word = REG_RING_SIZE;
    else if (index == INDEX_DATELINE)
      word = REG_DATELINE;
    else if (index == INDEX_CONTROL)
      word = REG_CONTROL;
    else if (index == INDEX_RESERVE)
      word = REG_INJ_RESERVE;
    else if (index == INDEX_ID)
      word = REG_ID;
    else
      word = REG_STATUS;
    return word | 12'($urandom_range(3));
  endfunction

  function automatic bit core_register(input int index);
    return index >= 0 && index <= INDEX_RESERVE;
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    return (index == INDEX_RING) ? RING_SIZE_RESET : 32'h0;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  // CONTROL holds bit 0 only.
  function automatic logic [31:0] written(input int index, input logic [31:0] old_value,
                                          input logic [31:0] new_value, input logic [3:0] strobe);
    logic [31:0] result;
    result = merge(old_value, new_value, strobe);
    if (index == INDEX_CONTROL)
      result = result & 32'h1;
    return result;
  endfunction

  // EVENTS
  // Events are driven at the falling edge, so that an event can be placed
  // on a core edge that the master learns of only at the edge before it.
  int          event_percent = 0;
  logic [26:0] event_mask    = '1;
  int          directed_edge = -1;
  logic [26:0] directed_mask = '0;

  always @(negedge core_clk) begin
    logic [26:0] next_events;
    next_events = '0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (event_mask[n] && $urandom_range(99) < event_percent)
        next_events[n] = 1'b1;
    end
    if (core_edge == directed_edge)
      next_events = next_events | directed_mask;
    event_vector <= next_events;
  end

  // REFERENCE MODEL
  logic [31:0] model [REGISTERS];
  logic [31:0] hist_value [HISTORY][REGISTERS];
  bit          hist_reset [HISTORY];
  int          model_edge    = -1;
  bit          model_compare = 1'b0;
  write_t      write_queue [$];

  always @(posedge core_clk) begin : model_step
    int edge_index;
    bit cleared;
    edge_index = core_edge;
    cleared    = !core_pin[3];

    if (model_compare) begin
      checks++;
      if (coord !== model[INDEX_COORD] || ring_size !== model[INDEX_RING] ||
          dateline !== model[INDEX_DATELINE] || enable !== model[INDEX_CONTROL][0])
        fail($sformatf("routing outputs %h %h %h %b, model %h %h %h %b", coord, ring_size, dateline, enable,
                       model[INDEX_COORD], model[INDEX_RING], model[INDEX_DATELINE], model[INDEX_CONTROL][0]));
    end

    if (cleared) begin
      for (int i = 0; i < REGISTERS; i++)
        model[i] = reset_value(i);
    end else begin
      foreach (write_queue[i]) begin
        if (write_queue[i].apply_edge == edge_index && !hist_reset[write_queue[i].answer_edge % HISTORY])
          model[write_queue[i].index] = written(write_queue[i].index, model[write_queue[i].index],
                                                write_queue[i].data, write_queue[i].strobe);
      end
      for (int n = 0; n < COUNTERS; n++)
        model[n] = model[n] + 32'(event_vector[n]);
    end

    while (write_queue.size() > 0 && write_queue[0].apply_edge <= edge_index)
      void'(write_queue.pop_front());

    for (int i = 0; i < REGISTERS; i++)
      hist_value[edge_index % HISTORY][i] = model[i];
    hist_reset[edge_index % HISTORY] = cleared;
    model_edge = edge_index;
  end

  // PROTOCOL CHECKS
  bit          reset_seen  = 1'b0;
  bit          held_b      = 1'b0;
  bit          held_r      = 1'b0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  int          aw_count    = 0;
  int          w_count     = 0;
  int          ar_count    = 0;
  int          b_count     = 0;
  int          r_count     = 0;

  always @(posedge cfg_clk) begin : protocol
    bit any_ready;
    any_ready = axi_awready || axi_wready || axi_arready;

    if (!cfg_pin[3])
      reset_seen <= 1'b1;

    if (reset_seen) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp}))
        fail("AXI control output unknown");
      if (any_ready && !(cfg_pin[3] && cfg_pin[4]))
        fail("ready high while the cfg reset acts");
      if (!cfg_pin[4] && (axi_bvalid || axi_rvalid))
        fail("response valid after the cfg logic was cleared");
    end

    // Held responses, except across a cfg reset.
    if (held_b && cfg_pin[4] && !(axi_bvalid && axi_bresp == held_bresp))
      fail("bvalid or bresp changed before the handshake");
    if (held_r && cfg_pin[4] && !(axi_rvalid && axi_rresp == held_rresp && axi_rdata == held_rdata))
      fail("rvalid, rresp or rdata changed before the handshake");
    held_b     <= axi_bvalid && !axi_bready;
    held_r     <= axi_rvalid && !axi_rready;
    held_bresp <= axi_bresp;
    held_rresp <= axi_rresp;
    held_rdata <= axi_rdata;

    // Responses never outnumber requests.
    if (!cfg_pin[3]) begin
      aw_count <= 0;
      w_count  <= 0;
      ar_count <= 0;
      b_count  <= 0;
      r_count  <= 0;
    end else begin
      aw_count <= aw_count + int'(axi_awvalid && axi_awready);
      w_count  <= w_count + int'(axi_wvalid && axi_wready);
      ar_count <= ar_count + int'(axi_arvalid && axi_arready);
      b_count  <= b_count + int'(axi_bvalid && axi_bready);
      r_count  <= r_count + int'(axi_rvalid && axi_rready);
      if (reset_seen && axi_bvalid && axi_bready && (b_count >= aw_count || b_count >= w_count))
        fail("write response without a write");
      if (reset_seen && axi_rvalid && axi_rready && r_count >= ar_count)
        fail("read response without a read");
    end
  end

  // BACKPRESSURE
  int backpressure = 0;                  // percent of cycles with bready or rready low

  always @(negedge core_clk) begin
    if (cfg_clk) begin
      axi_bready <= $urandom_range(99) >= backpressure;
      axi_rready <= $urandom_range(99) >= backpressure;
    end
  end

  // AXI MASTER
  // A new abort generation makes the master drop what it offers and stop
  // waiting, as a master does in its own reset. Transactions started later
  // go on.
  int abort_generation = 0;
  int write_latency  = -1;               // handshake to the edge a write takes effect, from COORD
  int read_latency   = -1;               // handshake to the edge a lone read samples
  int event_offset   = 0;                // directed event, relative to the apply edge
  logic [26:0] event_on_write = '0;
  int writes_done    = 0;
  int reads_done     = 0;

  // Last change of the COORD output.
  logic [31:0] coord_seen        = '0;
  int          coord_change_edge = -1;

  always @(posedge core_clk) begin
    if (coord !== coord_seen)
      coord_change_edge <= core_edge - 1;
    coord_seen <= coord;
  end

  // Handshake edge of the last read.
  int last_read_handshake = -1;

  always @(posedge cfg_clk) begin
    if (axi_arvalid && axi_arready)
      last_read_handshake <= core_edge;
  end

  task automatic send_write_address(input logic [11:0] address, input int delay, input int generation,
                                    output int handshake, output bit cfg_ok);
    handshake = -1;
    cfg_ok    = 1'b0;
    drive_point();
    repeat (delay) drive_point();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      sample_point();
      if (axi_awready) begin
        handshake = core_edge;
        cfg_ok    = cfg_pin[1] && cfg_pin[2];
        break;
      end
      if (abort_generation != generation)
        break;
    end
    drive_point();
    axi_awvalid = 1'b0;
    axi_awaddr  = 12'($urandom);
    if (handshake < 0 && abort_generation == generation)
      fail("write address not taken");
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                                 input int generation, output int handshake, output bit cfg_ok);
    handshake = -1;
    cfg_ok    = 1'b0;
    drive_point();
    repeat (delay) drive_point();
    axi_wdata  = data;
    axi_wstrb  = strobe;
    axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      sample_point();
      if (axi_wready) begin
        handshake = core_edge;
        cfg_ok    = cfg_pin[1] && cfg_pin[2];
        break;
      end
      if (abort_generation != generation)
        break;
    end
    drive_point();
    axi_wvalid = 1'b0;
    axi_wdata  = $urandom;
    axi_wstrb  = 4'($urandom);
    if (handshake < 0 && abort_generation == generation)
      fail("write data not taken");
  endtask

  task automatic send_read_address(input logic [11:0] address, input int delay, input int generation,
                                   output int handshake);
    handshake = -1;
    drive_point();
    repeat (delay) drive_point();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      sample_point();
      if (axi_arready) begin
        handshake = core_edge;
        break;
      end
      if (abort_generation != generation)
        break;
    end
    drive_point();
    axi_arvalid = 1'b0;
    axi_araddr  = 12'($urandom);
    if (handshake < 0 && abort_generation == generation)
      fail("read address not taken");
  endtask

  task automatic take_write_response(input int generation, output logic [1:0] response, output bit taken);
    taken = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      sample_point();
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        taken    = 1'b1;
        break;
      end
      if (abort_generation != generation)
        break;
    end
    if (!taken && abort_generation == generation)
      fail("no write response");
  endtask

  task automatic take_read_response(input int generation, output logic [31:0] data,
                                    output logic [1:0] response, output bit taken);
    taken = 1'b0;
    for (int cycle = 0; cycle < TIMEOUT; cycle++) begin
      sample_point();
      if (axi_rvalid && axi_rready) begin
        data     = axi_rdata;
        response = axi_rresp;
        taken    = 1'b1;
        break;
      end
      if (abort_generation != generation)
        break;
    end
    if (!taken && abort_generation == generation)
      fail("no read response");
  endtask

  // A write is answered at the edge at which a lone read would sample, and
  // takes effect at handshake + write_latency. It gets SLVERR, and is
  // dropped, if the core logic is cleared at the answer edge.
  task automatic check_write_response(input logic [11:0] address, input int handshake,
                                      input logic [1:0] response);
    int index;
    logic [1:0] expected;
    index = register_index(address);
    checks++;
    if (index == INDEX_ID || index == INDEX_STATUS) begin
      expected = RESP_OKAY;
    end else if (index == INDEX_NONE) begin
      expected = RESP_DECERR;
    end else begin
      wait (model_edge >= handshake + read_latency);
      expected = hist_reset[(handshake + read_latency) % HISTORY] ? RESP_SLVERR : RESP_OKAY;
      note_reset_coverage(handshake + read_latency, expected);
    end
    if (response !== expected)
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay,
                           output int handshake, output logic [1:0] response);
    int     aw_edge;
    int     w_edge;
    bit     aw_ok;
    bit     w_ok;
    bit     taken;
    int     index;
    int     generation;
    write_t entry;
    generation = abort_generation;
    fork
      begin
        send_write_address(address, aw_delay, generation, aw_edge, aw_ok);
      end
      begin
        send_write_data(data, strobe, w_delay, generation, w_edge, w_ok);
      end
    join
    handshake = -1;
    response  = 2'bxx;
    if (aw_edge < 0 || w_edge < 0)
      return;
    handshake = (aw_edge > w_edge) ? aw_edge : w_edge;

    // A write is applied only if the cfg pin was high at the two cfg edges
    // before its last handshake, which is the edge k rule of the reset table.
    index = register_index(address);
    if (write_latency > 0 && index >= 0 && index < REGISTERS &&
        ((aw_edge > w_edge) ? aw_ok : w_ok)) begin
      entry.answer_edge = handshake + read_latency;
      entry.apply_edge  = handshake + write_latency;
      entry.index      = index;
      entry.data       = data;
      entry.strobe     = strobe;
      write_queue.push_back(entry);
    end
    if (event_on_write != '0) begin
      directed_mask  = event_on_write;
      directed_edge  = handshake + write_latency + event_offset;
      event_on_write = '0;
    end

    take_write_response(generation, response, taken);
    if (taken && write_latency > 0)
      check_write_response(address, handshake, response);
    if (taken)
      writes_done++;
  endtask

  // A read must return the register as it stood at one edge from the
  // handshake to WINDOW cycles after it, or at the exact latency if given.
  task automatic check_read(input logic [11:0] address, input int handshake, input int exact,
                            input logic [31:0] data, input logic [1:0] response, output int sample_edge);
    int index;
    int first;
    int last;
    logic [31:0] expected_data;
    logic [1:0]  expected_response;
    index       = register_index(address);
    sample_edge = -1;
    first       = (exact > 0) ? handshake + exact : handshake + 1;
    last        = (exact > 0) ? handshake + exact : handshake + WINDOW;
    wait (model_edge >= last);
    checks++;
    for (int e = first; e <= last && sample_edge < 0; e++) begin
      if (index == INDEX_ID) begin
        expected_response = RESP_OKAY;
        expected_data     = ID_VALUE;
      end else if (index == INDEX_STATUS) begin
        expected_response = RESP_OKAY;
        expected_data     = {8'h00, tx_up, rx_up, 7'h00, hist_reset[e % HISTORY]};
      end else if (index == INDEX_NONE) begin
        expected_response = RESP_DECERR;
        expected_data     = 32'h0;
      end else if (hist_reset[e % HISTORY]) begin
        expected_response = RESP_SLVERR;
        expected_data     = 32'h0;
      end else begin
        expected_response = RESP_OKAY;
        expected_data     = (index == INDEX_RESERVE) ? 32'h0 : hist_value[(e - 1) % HISTORY][index];
      end
      if (response === expected_response && data === expected_data)
        sample_edge = e;
    end
    if (sample_edge < 0)
      fail($sformatf("read %h at edge %0d: %h %b, not a value of edges %0d to %0d (model at first %h)",
                     address, handshake, data, response, first, last,
                     (index >= 0 && index < REGISTERS) ? hist_value[(first - 1) % HISTORY][index] : 32'h0));
    else if (core_register(index))
      note_reset_coverage(sample_edge, response);
  endtask

  task automatic axi_read(input logic [11:0] address, input int delay, input int exact,
                          output logic [31:0] data, output logic [1:0] response, output int sample_edge);
    int handshake;
    int generation;
    bit taken;
    sample_edge = -1;
    generation  = abort_generation;
    send_read_address(address, delay, generation, handshake);
    if (handshake < 0)
      return;
    take_read_response(generation, data, response, taken);
    if (taken) begin
      check_read(address, handshake, exact, data, response, sample_edge);
      reads_done++;
    end
  endtask

  // Short forms for quiet directed steps.
  task automatic write_register(input int index, input logic [31:0] data, input logic [3:0] strobe);
    int handshake;
    logic [1:0] response;
    axi_write(register_address(index), data, strobe, $urandom_range(2), $urandom_range(2), handshake, response);
  endtask

  task automatic read_register(input int index);
    logic [31:0] data;
    logic [1:0]  response;
    int          sample_edge;
    axi_read(register_address(index), $urandom_range(2), 0, data, response, sample_edge);
  endtask

  task automatic read_all;
    for (int i = 0; i <= INDEX_STATUS; i++)
      read_register(i);
  endtask

  task automatic quiet(input int cycles);
    event_percent = 0;
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // RESET COVERAGE
  // Accesses handled at the edges around each core reset, seen with the
  // expected response.
  bit seen_core_k2 = 1'b0;
  bit seen_core_k3 = 1'b0;
  bit seen_core_m2 = 1'b0;
  bit seen_core_m3 = 1'b0;
  bit seen_cfg_k0  = 1'b0;
  bit seen_cfg_k1  = 1'b0;
  bit seen_cfg_k2  = 1'b0;
  bit seen_cfg_m4  = 1'b0;

  function automatic void note_reset_coverage(input int handled, input logic [1:0] response);
    if (handled == core_k + 2 && response == RESP_OKAY)
      seen_core_k2 = 1'b1;
    if (handled == core_k + 3 && response == RESP_SLVERR)
      seen_core_k3 = 1'b1;
    if (handled == core_m + 2 && response == RESP_SLVERR)
      seen_core_m2 = 1'b1;
    if (handled == core_m + 3 && response == RESP_OKAY)
      seen_core_m3 = 1'b1;
  endfunction

  // RESET DRIVERS
  // The pins change between edges, as an asynchronous reset does.
  task automatic drive_core_reset(input logic value);
    @(negedge core_clk);
    #0.2;
    core_rst_n = value;
  endtask

  task automatic drive_cfg_reset(input logic value);
    @(negedge core_clk);
    #0.2;
    cfg_rst_n = value;
  endtask

  // TESTS
  task automatic measure_latency;
    int          handshake;
    logic [1:0]  response;
    logic [31:0] value;
    logic [31:0] data;
    int          sample_edge;

    // Read latency, from a counter that counts every cycle.
    event_mask    = 27'h1;
    event_percent = 100;
    repeat (4) @(posedge cfg_clk);
    axi_read(register_address(0), 0, 0, data, response, sample_edge);
    read_latency = sample_edge - last_read_handshake;
    $display("read latency %0d core cycles", read_latency);
    if (read_latency < 1 || read_latency > WINDOW)
      fail($sformatf("read sampled %0d cycles after its handshake", read_latency));
    event_mask = '1;
    quiet(4);

    // Write latency, from the COORD output.
    model_compare = 1'b0;
    value         = 32'h0A0B0C0D;
    axi_write(REG_COORD, value, 4'hF, 0, 0, handshake, response);
    repeat (2) sample_point();
    write_latency = coord_change_edge - handshake;
    $display("write latency %0d core cycles", write_latency);
    if (coord !== value || response !== RESP_OKAY)
      fail("first COORD write");
    if (write_latency < 1 || write_latency > WINDOW)
      fail($sformatf("write applied %0d cycles after its handshake", write_latency));
    model[INDEX_COORD] = value;
    model_compare = 1'b1;
    @(posedge cfg_clk);
  endtask

  task automatic test_reset_values;
    logic [31:0] data;
    logic [1:0]  response;
    int          sample_edge;
    rx_up = 8'h5A;
    tx_up = 8'hC3;
    for (int word = 0; word < 1024; word++)
      axi_read({word[9:0], 2'($urandom_range(3))}, 0, 0, data, response, sample_edge);
  endtask

  task automatic test_register_access;
    int          handshake;
    logic [1:0]  response;
    for (int i = 0; i < REGISTERS; i++)
      write_register(i, $urandom, 4'hF);
    read_all();

    // Read-only and unmapped words change nothing.
    for (int i = INDEX_RESERVE; i <= INDEX_STATUS; i++)
      write_register(i, $urandom, 4'hF);
    for (int word = 0; word < 1024; word++) begin
      if (register_index({word[9:0], 2'b00}) == INDEX_NONE)
        axi_write({word[9:0], 2'($urandom_range(3))}, $urandom, 4'hF, 0, 0, handshake, response);
    end
    read_all();
  endtask

  task automatic test_strobes;
    int targets [5] = '{INDEX_COORD, INDEX_RING, INDEX_DATELINE, INDEX_CONTROL, 13};
    foreach (targets[t]) begin
      for (int strobe = 0; strobe < 16; strobe++) begin
        write_register(targets[t], $urandom, 4'(strobe));
        read_register(targets[t]);
      end
    end
  endtask

  task automatic test_write_orders;
    int          handshake;
    logic [1:0]  response;
    for (int aw_delay = 0; aw_delay < 4; aw_delay++) begin
      for (int w_delay = 0; w_delay < 4; w_delay++) begin
        axi_write(register_address(INDEX_DATELINE), $urandom, 4'hF, aw_delay, w_delay, handshake, response);
        read_register(INDEX_DATELINE);
        axi_write(register_address(20), $urandom, 4'hF, aw_delay, w_delay, handshake, response);
        read_register(20);
      end
    end
  endtask

  // A read offered while the write before it waits for its response.
  task automatic test_write_then_read;
    int          handshake;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] data;
    int          sample_edge;
    for (int i = 0; i < 8; i++) begin
      fork
        begin
          axi_write(register_address(INDEX_COORD), $urandom, 4'hF, 0, 0, handshake, write_response);
        end
        begin
          axi_read(register_address(INDEX_COORD), 2 + i, 0, data, read_response, sample_edge);
        end
      join
      if (data !== model[INDEX_COORD])
        fail("read after write did not return the written value");
    end
  endtask

  // A write and a read ready in the same cycle: the write goes first.
  task automatic test_simultaneous;
    int          write_handshake;
    int          sample_edge;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] value;
    logic [31:0] data;
    int          target;
    int          read_handshake;
    for (int i = 0; i < 12; i++) begin
      target = (i % 3 == 0) ? INDEX_RING : $urandom_range(COUNTERS - 1);
      value  = $urandom;
      @(posedge cfg_clk);
      fork
        begin
          axi_write(register_address(target), value, 4'hF, 0, (i % 2 == 0) ? 0 : 3,
                    write_handshake, write_response);
        end
        begin
          axi_read(register_address(target), (i % 2 == 0) ? 0 : 3, 0, data, read_response, sample_edge);
        end
      join
      read_handshake = last_read_handshake;
      checks++;
      if (read_handshake != write_handshake)
        fail("simultaneous test: read and write were not taken at one edge");
      if (data !== value || read_response !== RESP_OKAY || write_response !== RESP_OKAY)
        fail($sformatf("simultaneous read returned %h, written %h", data, value));
      if (sample_edge - read_handshake > WINDOW)
        fail("read after a simultaneous write sampled too late");
    end

    // The same on a counter that counts every cycle, which gives the edge at
    // which the read sampled. It must come after the write was applied.
    for (int i = 0; i < 8; i++) begin
      target        = $urandom_range(COUNTERS - 1);
      value         = $urandom;
      event_mask    = 27'(1) << target;
      event_percent = 100;
      @(posedge cfg_clk);
      fork
        begin
          axi_write(register_address(target), value, 4'hF, 0, 0, write_handshake, write_response);
        end
        begin
          axi_read(register_address(target), 0, 0, data, read_response, sample_edge);
        end
      join
      read_handshake = last_read_handshake;
      checks++;
      if (read_handshake != write_handshake)
        fail("simultaneous test: read and write were not taken at one edge");
      if (sample_edge <= write_handshake + write_latency)
        fail($sformatf("read sampled at edge %0d, before the write of edge %0d was applied",
                       sample_edge, write_handshake));
      if (sample_edge - read_handshake > WINDOW)
        fail("read after a simultaneous write sampled too late");
      quiet(2);
      event_mask = '1;
    end

    // A read taken while the write still lacks its data goes first.
    for (int i = 0; i < 4; i++) begin
      logic [31:0] old_value;
      target = INDEX_DATELINE;
      old_value = model[target];
      @(posedge cfg_clk);
      fork
        begin
          axi_write(register_address(target), ~old_value, 4'hF, 0, 8, write_handshake, write_response);
        end
        begin
          axi_read(register_address(target), 1, 0, data, read_response, sample_edge);
        end
      join
      checks++;
      if (data !== old_value)
        fail("read taken before the write data returned the written value");
    end
  endtask

  task automatic test_counter_events;
    // Every counter under random events, then wrap-around.
    event_mask    = '1;
    event_percent = 50;
    repeat (1000) @(posedge cfg_clk);
    quiet(4);
    for (int n = 0; n < COUNTERS; n++)
      read_register(n);
    for (int n = 0; n < COUNTERS; n++)
      write_register(n, 32'hFFFF_FFFE, 4'hF);
    event_percent = 100;
    repeat (2) @(posedge cfg_clk);
    quiet(4);
    for (int n = 0; n < COUNTERS; n++) begin
      read_register(n);
      checks++;
      if (model[n] > 32'h10)
        fail("counter did not wrap");
    end
  endtask

  task automatic test_counter_write_event;
    logic [31:0] value;
    logic [3:0]  strobe;
    logic [31:0] expected;
    int          target;
    // Passes 0 to 2 take a random counter; pass 3 takes INJ_ERRORS, whose
    // event in revisions 1.1 and 2.1 also comes from a bad-length head.
    for (int pass = 0; pass < 4; pass++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        target = (pass == 3) ? register_index(REG_INJ_ERRORS) : $urandom_range(COUNTERS - 1);
        value  = $urandom;
        strobe = (pass == 0 || pass == 3) ? 4'hF : 4'($urandom_range(1, 15));
        quiet(2);
        event_offset   = offset;
        event_on_write = 27'(1) << target;
        write_register(target, value, strobe);
        quiet(2);
        read_register(target);
        if (pass == 0 || pass == 3) begin
          expected = (offset >= 0) ? value + 1 : value;
          checks++;
          if (model[target] !== expected)
            fail($sformatf("event %0d cycles from the write: model %h, expected %h",
                           offset, model[target], expected));
        end
      end
    end
    directed_edge = -1;
  endtask

  task automatic test_slverr;
    logic [31:0] data;
    logic [1:0]  response;
    int          sample_edge;
    drive_core_reset(1'b0);
    repeat (4) @(posedge cfg_clk);
    for (int i = 0; i <= INDEX_STATUS; i++) begin
      write_register(i, $urandom, 4'hF);
      read_register(i);
    end
    axi_read(12'h00C, 0, 0, data, response, sample_edge);
    axi_read(register_address(INDEX_STATUS), 0, 0, data, response, sample_edge);
    checks++;
    if (data[0] !== 1'b1)
      fail("STATUS does not show the core in reset");
    drive_core_reset(1'b1);
    repeat (4) @(posedge cfg_clk);
    read_all();
  endtask

  // Core reset asserted, or released, at each offset around one access.
  task automatic core_reset_sweep(input bit release_phase, input bit do_read);
    int          handshake;
    logic [1:0]  response;
    logic [31:0] data;
    int          sample_edge;
    for (int offset = 0; offset < 16; offset++) begin
      quiet(2);
      if (release_phase) begin
        drive_core_reset(1'b0);
        repeat (4) @(posedge cfg_clk);
      end else begin
        write_register(INDEX_COORD, $urandom | 1, 4'hF);
        write_register(INDEX_RING, $urandom | 1, 4'hF);
        write_register(INDEX_CONTROL, 32'h1, 4'h1);
      end
      event_percent = 50;
      @(posedge cfg_clk);
      fork
        begin
          if (do_read)
            axi_read(register_address((offset % 2 == 0) ? INDEX_COORD : 4), 0, read_latency,
                     data, response, sample_edge);
          else
            axi_write(register_address((offset % 2 == 0) ? INDEX_COORD : 4), $urandom, 4'hF, 0, 0,
                      handshake, response);
        end
        begin
          repeat (offset) @(posedge core_clk);
          drive_core_reset(release_phase);
        end
      join
      if (!release_phase) begin
        repeat (6) @(posedge cfg_clk);
        drive_core_reset(1'b1);
      end
      repeat (4) @(posedge cfg_clk);
      quiet(2);
      read_register(INDEX_COORD);
      read_register(4);
    end
  endtask

  // cfg reset at each offset around one write, for several pulse lengths
  // and for a master that keeps offering for a few edges after the pin fell.
  // A pin sampled low at one edge only puts edge k + 2 after m, so a
  // transfer offered at once after such a pulse can be taken and lost. After
  // that pulse the master waits one more cycle before it offers.
  task automatic cfg_reset_sweep;
    int          handshake;
    logic [1:0]  response;
    logic [31:0] data;
    int          sample_edge;
    int          target;
    int          pulses [3] = '{1, 2, 5};
    foreach (pulses[p]) begin
      for (int linger = 0; linger < 4 && linger < pulses[p]; linger++) begin
        for (int offset = 0; offset < 18; offset++) begin
          quiet(2);
          target = $urandom_range(COUNTERS - 1);
          write_register(target, $urandom, 4'hF);
          event_percent = 60;
          @(posedge cfg_clk);
          fork
            begin
              repeat (4) @(posedge core_clk);
              axi_write(register_address((offset % 3 == 0) ? INDEX_DATELINE : target), $urandom, 4'hF,
                        offset % 2, (offset / 2) % 2, handshake, response);
            end
            begin
              repeat (offset) @(posedge core_clk);
              drive_cfg_reset(1'b0);
              @(posedge cfg_clk);
              repeat (linger) @(posedge cfg_clk);
              abort_generation++;
              repeat (pulses[p] - 1 - linger) @(posedge cfg_clk);
              drive_cfg_reset(1'b1);
              @(posedge cfg_clk);
              axi_read(register_address(target), (pulses[p] == 1) ? 1 : 0, 0, data, response, sample_edge);
              checks++;
              if (last_read_handshake != cfg_m + 8)
                fail($sformatf("first read after a cfg reset taken at edge %0d, m = %0d",
                               last_read_handshake, cfg_m));
              else
                seen_cfg_m4 = 1'b1;
            end
          join
          if (handshake >= 0) begin
            if (handshake <= cfg_k)
              seen_cfg_k0 = 1'b1;
            if (handshake == cfg_k + 2)
              seen_cfg_k1 = 1'b1;
            if (handshake == cfg_k + 4)
              seen_cfg_k2 = 1'b1;
          end
          quiet(2);
          read_register(target);
          read_register(INDEX_DATELINE);
        end
      end
    end
  endtask

  // A master that offers the next address before the last response. The
  // slave takes one transaction at a time, so every beat still gets exactly
  // one response in order.
  task automatic test_outstanding(input int count);
    logic [11:0] read_address [];
    logic [11:0] write_address [];
    logic [31:0] write_data [];
    logic [3:0]  write_strobe [];
    int          read_handshake [];
    int          aw_handshake [];
    int          w_handshake [];
    bit          aw_ok [];
    bit          w_ok [];
    int          reads_sent;
    int          aw_sent;
    int          w_sent;
    int          generation;
    read_address   = new[count];
    write_address  = new[count];
    write_data     = new[count];
    write_strobe   = new[count];
    read_handshake = new[count];
    aw_handshake   = new[count];
    w_handshake    = new[count];
    aw_ok          = new[count];
    w_ok           = new[count];
    reads_sent     = 0;
    aw_sent        = 0;
    w_sent         = 0;
    generation     = abort_generation;
    for (int i = 0; i < count; i++) begin
      read_address[i]  = register_address($urandom_range(INDEX_STATUS));
      write_address[i] = register_address($urandom_range(INDEX_CONTROL));
      write_data[i]    = $urandom;
      write_strobe[i]  = 4'($urandom);
    end
    event_percent = 20;
    backpressure  = 60;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          send_read_address(read_address[i], 0, generation, read_handshake[i]);
          reads_sent++;
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          logic [31:0] data;
          logic [1:0]  response;
          bit          taken;
          int          sample_edge;
          take_read_response(generation, data, response, taken);
          wait (reads_sent > i);
          if (taken)
            check_read(read_address[i], read_handshake[i], 0, data, response, sample_edge);
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          send_write_address(write_address[i], 0, generation, aw_handshake[i], aw_ok[i]);
          aw_sent++;
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          send_write_data(write_data[i], write_strobe[i], $urandom_range(1), generation, w_handshake[i], w_ok[i]);
          w_sent++;
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          logic [1:0] response;
          bit         taken;
          int         handshake;
          write_t     entry;
          wait (aw_sent > i && w_sent > i);
          handshake         = (aw_handshake[i] > w_handshake[i]) ? aw_handshake[i] : w_handshake[i];
          entry.answer_edge = handshake + read_latency;
          entry.apply_edge  = handshake + write_latency;
          entry.index      = register_index(write_address[i]);
          entry.data       = write_data[i];
          entry.strobe     = write_strobe[i];
          write_queue.push_back(entry);
          take_write_response(generation, response, taken);
          if (taken)
            check_write_response(write_address[i], handshake, response);
        end
      end
    join
    backpressure = 0;
    quiet(4);
    read_all();
  endtask

  // Random traffic from two master threads.
  task automatic test_random(input int count);
    event_percent = 30;
    backpressure  = 30;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          int          handshake;
          logic [1:0]  response;
          int          index;
          logic [11:0] address;
          index   = $urandom_range(INDEX_STATUS + 4);
          address = (index > INDEX_STATUS) ? 12'($urandom) : register_address(index);
          axi_write(address, $urandom, 4'($urandom), $urandom_range(3), $urandom_range(3), handshake, response);
          repeat ($urandom_range(3)) @(posedge cfg_clk);
        end
      end
      begin
        for (int i = 0; i < count; i++) begin
          int          index;
          logic [11:0] address;
          logic [31:0] data;
          logic [1:0]  response;
          int          sample_edge;
          index   = $urandom_range(INDEX_STATUS + 4);
          address = (index > INDEX_STATUS) ? 12'($urandom) : register_address(index);
          axi_read(address, $urandom_range(3), 0, data, response, sample_edge);
          repeat ($urandom_range(3)) @(posedge cfg_clk);
        end
      end
    join
    backpressure = 0;
    quiet(4);
    read_all();
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("configuration unit bench, seed %0d", seed);

    for (int i = 0; i < REGISTERS; i++)
      model[i] = reset_value(i);

    // Both resets at power-up, released apart.
    repeat (6) @(posedge core_clk);
    drive_core_reset(1'b1);
    repeat (3) @(posedge core_clk);
    drive_cfg_reset(1'b1);
    repeat (8) @(posedge cfg_clk);

    test_reset_values();
    measure_latency();
    test_register_access();
    test_strobes();
    test_write_orders();
    test_write_then_read();
    test_simultaneous();
    test_counter_events();
    test_counter_write_event();
    test_slverr();
    core_reset_sweep(1'b0, 1'b0);
    core_reset_sweep(1'b0, 1'b1);
    core_reset_sweep(1'b1, 1'b0);
    core_reset_sweep(1'b1, 1'b1);
    cfg_reset_sweep();
    test_outstanding(200);
    test_random(1500);

    if (!(seen_core_k2 && seen_core_k3 && seen_core_m2 && seen_core_m3))
      fail($sformatf("core reset edges not all reached: k+2 %0d k+3 %0d m+2 %0d m+3 %0d",
                     seen_core_k2, seen_core_k3, seen_core_m2, seen_core_m3));
    if (!(seen_cfg_k0 && seen_cfg_k1 && seen_cfg_k2 && seen_cfg_m4))
      fail($sformatf("cfg reset edges not all reached: k %0d k+1 %0d k+2 %0d m+4 %0d",
                     seen_cfg_k0, seen_cfg_k1, seen_cfg_k2, seen_cfg_m4));

    $display("%0d writes, %0d reads, %0d checks, %0d errors", writes_done, reads_done, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "configuration bench failed");
    end
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "configuration bench timed out");
  end

endmodule
