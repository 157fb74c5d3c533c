package rtr_ref_cfg;

  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;

  // AXI CHANNELS
  localparam int CHANNEL_AW = 0;
  localparam int CHANNEL_W  = 1;
  localparam int CHANNEL_AR = 2;

  // CONFIGURATION UNIT
  // The AXI side moves at cfg_clk edges and the registers and counters at
  // every core_clk edge. A transaction is handed to the core side by a toggle
  // that the core side copies at its next edge, and the AXI side answers at
  // the cfg_clk edge after that. Each domain sees the other's state as it
  // stood before the edge.
  class cfg_model;
    // port inputs sampled at the edge
    bit cfg_edge;                       // this core_clk edge is also a cfg_clk edge
    bit core_rst_n;
    bit cfg_rst_n;
    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;
    bit rx_up[8];
    bit tx_up[8];

    // AXI outputs
    bit ready[3];                       // awready, wready, arready
    bit bvalid;
    bit [1:0] bresp;
    bit rvalid;
    bit [1:0] rresp;
    bit [31:0] rdata;
    bit known;                          // cleared by a cfg reset at least once
    bit rdata_known;                    // no reset clears rdata, only a read answer loads it

    // AXI side
    bit cfg_first;
    bit cfg_sync;
    bit cfg_reset;
    bit held[3];
    bit [11:0] aw_address;
    bit [11:0] ar_address;
    bit [31:0] write_data;
    bit [3:0] write_strobes;
    bit executing;
    bit request;                        // toggles once a transaction
    bit request_write;
    bit [11:0] request_address;
    bit [31:0] request_data;
    bit [3:0] request_strobes;

    // core side
    bit core_first;
    bit core_sync;
    bit core_reset;
    bit acknowledge;
    bit answer_mapped;
    bit answer_error;
    bit [31:0] answer_data;
    bit apply;                          // a write takes effect at the next edge
    bit [11:0] apply_address;
    bit [31:0] routing[3];              // COORD, RING_SIZE, DATELINE
    bit enable;
    bit reserve_writable;               // INJ_RESERVE is a register in the second revision
    bit reserve;
    bit [31:0] counter[COUNTERS];
    bit counted[COUNTERS];              // events registered at the last edge
    bit observed[COUNTERS];             // events seen in the core model before this edge
    bit rx_up_seen[8];
    bit tx_up_first[8];
    bit tx_up_seen[8];

    function new();
      reserve_writable = reg_access(ADDR_INJ_RESERVE) == REG_RW;
      cfg_edge = 0;
      core_rst_n = 0;
      cfg_rst_n = 0;
      awvalid = 0;
      awaddr = 0;
      wvalid = 0;
      wdata = 0;
      wstrb = 0;
      bready = 0;
      arvalid = 0;
      araddr = 0;
      rready = 0;
      rdata = 0;
      known = 0;
      rdata_known = 0;
      cfg_first = 0;
      cfg_sync = 0;
      cfg_reset = 0;
      aw_address = 0;
      ar_address = 0;
      write_data = 0;
      write_strobes = 0;
      request_address = 0;
      request_data = 0;
      request_strobes = 0;
      clear_axi();
      core_first = 0;
      core_sync = 0;
      core_reset = 0;
      acknowledge = 0;
      answer_mapped = 0;
      answer_error = 0;
      answer_data = 0;
      clear_core();
      for (int link = 0; link < LINKS; link++) begin
        rx_up[link] = 0;
        tx_up[link] = 0;
        rx_up_seen[link] = 0;
        tx_up_first[link] = 0;
        tx_up_seen[link] = 0;
      end
      for (int n = 0; n < COUNTERS; n++) begin
        counted[n] = 0;
        observed[n] = 0;
      end
    endfunction

    function void clear_axi();
      ready = '{0, 0, 0};
      held = '{0, 0, 0};
      executing = 0;
      request = 0;
      request_write = 0;
      bvalid = 0;
      bresp = RESP_OKAY;
      rvalid = 0;
      rresp = RESP_OKAY;
    endfunction

    function void clear_core();
      apply = 0;
      apply_address = 0;
      routing = '{CONFIG_RESET.coord, CONFIG_RESET.ring_size, CONFIG_RESET.dateline};
      enable = 0;
      reserve = reserve_writable;
      for (int n = 0; n < COUNTERS; n++)
        counter[n] = 0;
    endfunction

    function config_t routing_config();
      return '{coord: routing[0], ring_size: routing[1], dateline: routing[2]};
    endfunction

    // REGISTER READ
    // Value of a register at 0x010 and above, as it stands before the edge.
    function bit [31:0] core_value(bit [11:0] addr);
      bit [11:0] word;
      word = {addr[11:2], 2'b00};
      for (int n = 0; n < COUNTERS; n++)
        if (word == counter_addr(n))
          return counter[n];
      case (word)
        ADDR_COORD:       return routing[0];
        ADDR_RING_SIZE:   return routing[1];
        ADDR_DATELINE:    return routing[2];
        ADDR_CONTROL:     return {31'h0, enable};
        ADDR_INJ_RESERVE: return {31'h0, reserve && reserve_writable};
        default:          return 32'h0;
      endcase
    endfunction

    // COUNTER EVENTS
    // Each unit registers its events at the edge at which it acts on a flit,
    // and the counter adds them at the next edge. The ejection buffer's event
    // is its popped flag, set at the transfer, so it is added at the edge that
    // observes it. Call before the core model steps, since stepping moves this
    // state on.
    function void observe(core_model core);
      rx_model rx;
      bit taken;
      bit fill;
      bit head_now;
      bit flit_vc;
      bit [4:0] length_field;
      bit [4:0] length;
      bit tail_due;
      bit framing_error;
      bit overrun;

      for (int link = 0; link < LINKS; link++) begin
        rx = core.rx[link];
        taken = rx.in_valid && rx.in_up && !rx.filling && !rx.reset;
        fill = rx.in_packet && (!rx.in_up || rx.filling) && !rx.reset;
        head_now = !rx.in_packet;
        flit_vc = head_now ? rx.in_side[2] : rx.packet_vc;
        length_field = rx.in_flit[36:32];
        length = framed_length(rx.in_flit);
        tail_due = head_now ? length == 1 : rx.left == 1;
        framing_error = rx.in_side[1] != head_now || rx.in_side[0] != tail_due ||
                        (!head_now && rx.in_side[2] != rx.packet_vc) ||
                        (head_now && (length_field == 0 || length_field > MAX_LENGTH));
        overrun = rx.queue.held[flit_vc] == VC_CREDITS;
        observed[CNT_RX_FLITS + link] = taken;
        observed[CNT_RX_ERRORS + link] = (taken && (framing_error || overrun)) || (fill && !rx.filling);
        observed[CNT_TX_FLITS + link] = core.tx_valid(link);
      end

      taken = core.host.in_valid && !core.host.reset;
      head_now = !core.host.in_packet;
      length = framed_length(core.host.in_flit);
      tail_due = head_now ? length == 1 : core.host.left == 1;
      observed[CNT_INJ_FLITS] = taken;
      observed[CNT_INJ_ERRORS] = taken && core.host.in_type != {head_now, tail_due};
      observed[CNT_EJ_FLITS] = core.eject.queue.popped[0];
    endfunction

    // EDGE
    function void step();
      bit acknowledge_before;
      bit answer_mapped_before;
      bit answer_error_before;
      bit [31:0] answer_data_before;
      bit core_reset_before;
      bit [7:0] rx_bits;
      bit [7:0] tx_bits;
      bit pending;
      bit [11:0] word;
      bit [31:0] value;
      bit event_now;

      // what the AXI side reads of the core side
      acknowledge_before = acknowledge;
      answer_mapped_before = answer_mapped;
      answer_error_before = answer_error;
      answer_data_before = answer_data;
      core_reset_before = core_reset;
      for (int link = 0; link < LINKS; link++) begin
        rx_bits[link] = rx_up_seen[link];
        tx_bits[link] = tx_up_seen[link];
      end

      // core side takes a request
      pending = request != acknowledge && !cfg_reset;
      word = {request_address[11:2], 2'b00};
      if (pending) begin
        answer_mapped = reg_access(request_address) != REG_UNMAPPED;
        answer_error = core_reset;
      end
      if (pending && !request_write)
        answer_data = core_reset ? 32'h0 : core_value(request_address);
      acknowledge = request && !cfg_reset;

      // registers and counters
      if (core_reset) begin
        clear_core();
      end else begin
        for (int n = 0; n < COUNTERS; n++) begin
          event_now = (n == CNT_EJ_FLITS) ? observed[n] : counted[n];
          value = counter[n];
          if (apply && apply_address == counter_addr(n))
            value = apply_strobes(value, request_data, request_strobes);
          counter[n] = value + 32'(event_now);
        end
        if (apply) begin
          case (apply_address)
            ADDR_COORD:     routing[0] = apply_strobes(routing[0], request_data, request_strobes);
            ADDR_RING_SIZE: routing[1] = apply_strobes(routing[1], request_data, request_strobes);
            ADDR_DATELINE:  routing[2] = apply_strobes(routing[2], request_data, request_strobes);
            ADDR_CONTROL:   if (request_strobes[0]) enable = request_data[0];
            ADDR_INJ_RESERVE: if (request_strobes[0] && reserve_writable) reserve = request_data[0];
            default: ;
          endcase
        end
        apply = pending && request_write;
        apply_address = word;
      end
      for (int n = 0; n < COUNTERS; n++)
        counted[n] = observed[n];

      // STATUS inputs and the core reset synchronizer
      for (int link = 0; link < LINKS; link++) begin
        rx_up_seen[link] = rx_up[link];
        tx_up_seen[link] = tx_up_first[link];
        tx_up_first[link] = tx_up[link];
      end
      core_reset = core_sync;
      core_sync = core_first;
      core_first = !core_rst_n;

      if (cfg_edge)
        step_axi(acknowledge_before, answer_mapped_before, answer_error_before, answer_data_before,
                 core_reset_before, rx_bits, tx_bits);
    endfunction

    // AXI SIDE
    // A ready is high for one cycle at a time, set only while the slave is
    // idle and its channel holds no beat. A taken beat is held until its
    // transaction is handed over, a write first when both are complete.
    function void step_axi(bit acknowledge_seen, bit mapped_seen, bit error_seen, bit [31:0] data_seen,
                           bit core_reset_seen, bit [7:0] rx_bits, bit [7:0] tx_bits);
      bit done;
      bit free;
      bit write_complete;
      bit issue_write;
      bit issue_read;
      bit idle;
      bit local_register;
      bit [11:0] word;
      bit [1:0] response;
      bit [31:0] read_value;
      bit ready_next[3];

      done = executing && acknowledge_seen == request;
      word = {request_address[11:2], 2'b00};
      local_register = word == ADDR_ID || word == ADDR_STATUS;
      if (local_register)
        response = RESP_OKAY;
      else if (!mapped_seen)
        response = RESP_DECERR;
      else if (error_seen)
        response = RESP_SLVERR;
      else
        response = RESP_OKAY;
      if (word == ADDR_ID)
        read_value = ID_VALUE;
      else if (word == ADDR_STATUS)
        read_value = status_value(core_reset_seen, rx_bits, tx_bits);
      else
        read_value = data_seen;

      // rdata has no reset, so an answer at the first edge of a cfg reset still loads it
      if (done && !request_write) begin
        rdata = read_value;
        rdata_known = 1;
      end

      if (cfg_reset) begin
        clear_axi();
        known = 1;
      end else begin
        free = !executing || done;
        write_complete = held[CHANNEL_AW] && held[CHANNEL_W];
        issue_write = free && write_complete;
        issue_read = free && held[CHANNEL_AR] && !write_complete;
        idle = !executing && !issue_write && !issue_read && !bvalid && !rvalid;
        for (int channel = 0; channel < 3; channel++)
          ready_next[channel] = !cfg_sync && idle && !ready[channel] && !held[channel];

        // beats
        if (ready[CHANNEL_AW]) begin
          held[CHANNEL_AW] = awvalid;
          aw_address = awaddr;
        end else if (issue_write) begin
          held[CHANNEL_AW] = 0;
        end
        if (ready[CHANNEL_W]) begin
          held[CHANNEL_W] = wvalid;
          write_data = wdata;
          write_strobes = wstrb;
        end else if (issue_write) begin
          held[CHANNEL_W] = 0;
        end
        if (ready[CHANNEL_AR]) begin
          held[CHANNEL_AR] = arvalid;
          ar_address = araddr;
        end else if (issue_read) begin
          held[CHANNEL_AR] = 0;
        end

        // responses
        if (done && request_write) begin
          bvalid = 1;
          bresp = response;
        end else if (bready) begin
          bvalid = 0;
        end
        if (done && !request_write) begin
          rvalid = 1;
          rresp = response;
        end else if (rready) begin
          rvalid = 0;
        end

        // hand-over, from beats held before this edge, since no ready is high on a channel that holds one
        if (issue_write || issue_read) begin
          request = !request;
          request_write = issue_write;
          request_address = issue_write ? aw_address : ar_address;
          if (issue_write) begin
            request_data = write_data;
            request_strobes = write_strobes;
          end
          executing = 1;
        end else if (done) begin
          executing = 0;
        end
        ready = ready_next;
      end

      cfg_reset = cfg_sync;
      cfg_sync = cfg_first;
      cfg_first = !cfg_rst_n;
    endfunction

  endclass

endpackage
