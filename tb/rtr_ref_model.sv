package rtr_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LINKS      = 8;
  localparam int DIMS       = 4;
  localparam int HOST       = 8;        // port number of injection and ejection
  localparam int PORTS      = 9;
  localparam int VC_CREDITS = 64;
  localparam int MAX_LENGTH = 17;

  // LINKS
  // Link xp leads to the plus neighbour, so rx_xp brings packets that travel minus.
  localparam int LINK_XP = 0;
  localparam int LINK_XM = 1;
  localparam int LINK_YP = 2;
  localparam int LINK_YM = 3;
  localparam int LINK_ZP = 4;
  localparam int LINK_ZM = 5;
  localparam int LINK_WP = 6;
  localparam int LINK_WM = 7;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_STATUS      = 12'h004;
  localparam bit [11:0] ADDR_COORD       = 12'h010;
  localparam bit [11:0] ADDR_RING_SIZE   = 12'h014;
  localparam bit [11:0] ADDR_DATELINE    = 12'h018;
  localparam bit [11:0] ADDR_INJ_RESERVE = 12'h01C;
  localparam bit [11:0] ADDR_CONTROL     = 12'h020;
  localparam bit [11:0] ADDR_RX_FLITS    = 12'h100;
  localparam bit [11:0] ADDR_INJ_FLITS   = 12'h120;
  localparam bit [11:0] ADDR_TX_FLITS    = 12'h140;
  localparam bit [11:0] ADDR_EJ_FLITS    = 12'h160;
  localparam bit [11:0] ADDR_RX_ERRORS   = 12'h180;
  localparam bit [11:0] ADDR_INJ_ERRORS  = 12'h1A0;

  localparam bit [31:0] ID_VALUE         = 32'h5254_0001;
  localparam bit [31:0] RING_SIZE_RESET  = 32'h0101_0101;
  localparam bit [31:0] CONTROL_ENABLE   = 32'h0000_0001;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // COUNTERS
  // Counter numbers: RX_FLITS 0..7, INJ_FLITS 8, TX_FLITS 9..16, EJ_FLITS 17,
  // RX_ERRORS 18..25, INJ_ERRORS 26.
  localparam int COUNTERS      = 27;
  localparam int CNT_RX_FLITS  = 0;
  localparam int CNT_INJ_FLITS = 8;
  localparam int CNT_TX_FLITS  = 9;
  localparam int CNT_EJ_FLITS  = 17;
  localparam int CNT_RX_ERRORS = 18;
  localparam int CNT_INJ_ERRORS = 26;

  typedef enum int {REG_UNMAPPED, REG_RO, REG_RW} access_t;

  typedef struct packed {
    bit [31:0] coord;
    bit [31:0] ring_size;
    bit [31:0] dateline;
  } config_t;

  localparam config_t CONFIG_RESET = '{coord: 32'h0, ring_size: RING_SIZE_RESET, dateline: 32'h0};

  // Route of a packet through this node.
  typedef struct {
    int port;                           // output link, or HOST
    int vc;                             // output VC on a link
    int turns;                          // changes into a later dimension
  } hop_t;

  // ROUTING
  function automatic int field(bit [31:0] value, int dim);
    return int'(value[8*dim +: 8]);
  endfunction

  function automatic int distance(config_t cfg, bit [31:0] dest, int dim);
    int size;
    int delta;
    size = field(cfg.ring_size, dim);
    if (size == 0)
      return 0;
    delta = (field(dest, dim) - field(cfg.coord, dim)) % size;
    if (delta < 0)
      delta += size;
    return delta;
  endfunction

  function automatic bit goes_minus(config_t cfg, bit [31:0] dest, int dim);
    return 2 * distance(cfg, dest, dim) > field(cfg.ring_size, dim);
  endfunction

  function automatic int tx_link(int dim, bit minus);
    return 2 * dim + int'(minus);
  endfunction

  function automatic bit rx_travels_minus(int link);
    return (link % 2) == 0;
  endfunction

  function automatic bit crosses_dateline(config_t cfg, int dim, bit minus);
    int size;
    int coord;
    int dateline;
    size = field(cfg.ring_size, dim);
    coord = field(cfg.coord, dim);
    dateline = field(cfg.dateline, dim);
    if (size == 0)
      return 0;
    if (minus)
      return coord == (dateline + 1) % size;
    return coord == dateline;
  endfunction

  function automatic hop_t route(config_t cfg, bit [31:0] dest, int in_port, int in_vc);
    hop_t hop;
    int first;
    bit minus;
    hop.port = HOST;
    hop.vc = 0;
    hop.turns = 0;
    first = (in_port == HOST) ? 0 : in_port / 2;
    for (int dim = first; dim < DIMS; dim++) begin
      if (distance(cfg, dest, dim) != 0) begin
        if (in_port != HOST && dim == first) begin
          minus = rx_travels_minus(in_port);
          hop.vc = (in_vc != 0 || crosses_dateline(cfg, dim, minus)) ? 1 : 0;
        end else begin
          minus = goes_minus(cfg, dest, dim);
          hop.vc = crosses_dateline(cfg, dim, minus) ? 1 : 0;
          hop.turns = (in_port == HOST) ? 0 : 1;
        end
        hop.port = tx_link(dim, minus);
        return hop;
      end
    end
    return hop;
  endfunction

  // LATENCY
  // A turn queue requests the turn buffer of the first later dimension that
  // is not done, so a packet makes at most one turn inside one node.
  function automatic int latency(int in_port, hop_t hop);
    if (in_port == HOST)
      return (hop.port == HOST) ? 6 : 4 + 2 * hop.turns;
    if (hop.port == HOST)
      return 5 + 2 * hop.turns;
    return 3 + 2 * hop.turns;
  endfunction

  function automatic int latency_budget(int in_port, hop_t hop);
    if (in_port == HOST)
      return 8 + 2 * hop.turns;
    if (hop.port == HOST)
      return 8 + 2 * hop.turns;
    return 6 + 2 * hop.turns;
  endfunction

  // FRAMING
  // The router frames by the length field. Each flit is checked against that
  // framing and counts at most one protocol error. A flit without the head
  // bit where a head is due is dropped and leaves the framing where it was.
  class framer;
    bit busy;
    int length;
    int count;
    bit vc;

    function new();
      busy = 0;
      length = 0;
      count = 0;
      vc = 0;
    endfunction

    // after a core reset, a link rising, a tail or a filled packet
    function void clear();
      busy = 0;
    endfunction

    function bit take(bit vc_in, bit head_in, bit tail_in, bit [4:0] length_field, bit check_vc,
                      output bit head, output bit tail, output bit dropped);
      bit error;
      error = 0;
      dropped = 0;
      head = 0;
      tail = 0;
      if (!busy && !head_in) begin
        dropped = 1;
        return 1;
      end
      if (!busy) begin
        head = 1;
        count = 1;
        vc = vc_in;
        length = int'(length_field);
        if (length == 0 || length > MAX_LENGTH) begin
          error = 1;
          length = 1;
        end
      end else begin
        count++;
        if (head_in)
          error = 1;
        if (check_vc && vc_in != vc)
          error = 1;
      end
      tail = (count == length);
      if (tail_in != tail)
        error = 1;
      busy = !tail;
      return error;
    endfunction
  endclass

  // REGISTERS
  function automatic access_t reg_access(bit [11:0] addr);
    bit [11:0] word;
    word = {addr[11:2], 2'b00};
    case (word)
      ADDR_ID, ADDR_STATUS, ADDR_INJ_RESERVE: return REG_RO;
      ADDR_COORD, ADDR_RING_SIZE, ADDR_DATELINE, ADDR_CONTROL: return REG_RW;
      ADDR_INJ_FLITS, ADDR_EJ_FLITS, ADDR_INJ_ERRORS: return REG_RW;
      default: ;
    endcase
    if (word >= ADDR_RX_FLITS && word < ADDR_RX_FLITS + 12'h20)
      return REG_RW;
    if (word >= ADDR_TX_FLITS && word < ADDR_TX_FLITS + 12'h20)
      return REG_RW;
    if (word >= ADDR_RX_ERRORS && word < ADDR_RX_ERRORS + 12'h20)
      return REG_RW;
    return REG_UNMAPPED;
  endfunction

  function automatic bit [11:0] counter_addr(int counter);
    if (counter < CNT_INJ_FLITS)
      return ADDR_RX_FLITS + 12'(4 * counter);
    if (counter == CNT_INJ_FLITS)
      return ADDR_INJ_FLITS;
    if (counter < CNT_EJ_FLITS)
      return ADDR_TX_FLITS + 12'(4 * (counter - CNT_TX_FLITS));
    if (counter == CNT_EJ_FLITS)
      return ADDR_EJ_FLITS;
    if (counter < CNT_INJ_ERRORS)
      return ADDR_RX_ERRORS + 12'(4 * (counter - CNT_RX_ERRORS));
    return ADDR_INJ_ERRORS;
  endfunction

  function automatic string counter_name(int counter);
    string links[8] = '{"xp", "xm", "yp", "ym", "zp", "zm", "wp", "wm"};
    if (counter < CNT_INJ_FLITS)
      return {"RX_FLITS_", links[counter]};
    if (counter == CNT_INJ_FLITS)
      return "INJ_FLITS";
    if (counter < CNT_EJ_FLITS)
      return {"TX_FLITS_", links[counter - CNT_TX_FLITS]};
    if (counter == CNT_EJ_FLITS)
      return "EJ_FLITS";
    if (counter < CNT_INJ_ERRORS)
      return {"RX_ERRORS_", links[counter - CNT_RX_ERRORS]};
    return "INJ_ERRORS";
  endfunction

  // Registers at 0x010 and above answer SLVERR while the core is in reset.
  function automatic bit [1:0] expected_resp(bit [11:0] addr, bit core_in_reset);
    bit [11:0] word;
    word = {addr[11:2], 2'b00};
    if (reg_access(addr) == REG_UNMAPPED)
      return RESP_DECERR;
    if (core_in_reset && word >= ADDR_COORD)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic bit [31:0] apply_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobes);
    bit [31:0] value;
    value = old_value;
    for (int i = 0; i < 4; i++)
      if (strobes[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic bit [31:0] status_value(bit core_in_reset, bit [7:0] rx_up, bit [7:0] tx_up);
    return {8'h00, tx_up, rx_up, 7'h00, core_in_reset};
  endfunction

  function automatic string port_name(int port);
    string names[9] = '{"xp", "xm", "yp", "ym", "zp", "zm", "wp", "wm", "host"};
    if (port < 0 || port > HOST)
      return "none";
    return names[port];
  endfunction

  // CYCLE MODEL
  // The classes below follow the buffers, slices and turn buffers of the
  // specification edge by edge from the port inputs alone, so that every
  // output port can be compared in every cycle. Each class first works out
  // its decisions from the state it holds, and update applies them.
  localparam int HOST_FLITS = 128;
  localparam int TURN_DEPTH = 4;

  typedef bit [127:0] flit_t;

  typedef struct packed {
    flit_t high;
    flit_t low;
  } word_t;

  typedef struct {
    bit valid;
    flit_t flit;
    bit head;
    bit tail;
    bit [4:0] length;
    bit [3:0] move;                     // dimension not done
    bit [3:0] minus;                    // goes the minus way
    int target;                         // turn queue entry: later turn buffer, counted from the next dimension
  } lane_t;

  function automatic bit [4:0] framed_length(flit_t flit);
    bit [4:0] field;
    field = flit[36:32];
    return (field == 0 || field > MAX_LENGTH) ? 5'd1 : field;
  endfunction

  function automatic void route_bits(config_t cfg, flit_t flit, output bit [3:0] move, output bit [3:0] minus);
    int size;
    int delta;
    for (int dim = 0; dim < DIMS; dim++) begin
      size = field(cfg.ring_size, dim);
      delta = field(flit[31:0], dim) - field(cfg.coord, dim);
      if (delta < 0)
        delta += size;
      move[dim] = size != 0 && delta != 0;
      minus[dim] = 2 * delta > size;
    end
  endfunction

  // FLIT QUEUE
  // One SRAM shared by one or two VCs, with pairing registers, a staging
  // word, holding words and a lane register for each VC.
  class queue_model;
    int vcs;
    int hold_words;
    int capacity;

    // shared
    bit write_slot;
    bit write_from_stage;
    bit stage_valid;
    bit stage_vc;
    word_t stage_word;
    bit read_pending;
    bit read_vc;
    word_t read_word;
    bit last_vc;

    // each VC
    bit first_valid[2];
    flit_t first_flit[2];
    bit second_valid[2];
    flit_t second_flit[2];
    word_t hold[2][$];
    bit hold_used[2][$];
    word_t sram[2][$];
    bit behind[2];
    bit [4:0] remaining[2];
    bit popped[2];
    int held[2];
    lane_t lane[2];

    // decisions of the current cycle
    bit load[2];
    flit_t next_flit[2];

    function new(int vcs, int capacity);
      this.vcs = vcs;
      this.capacity = capacity;
      hold_words = (vcs == 2) ? 3 : 2;
      clear();
    endfunction

    function void clear();
      write_slot = 1;
      write_from_stage = 0;
      stage_valid = 0;
      stage_vc = 0;
      read_pending = 0;
      read_vc = 0;
      last_vc = 0;
      for (int vc = 0; vc < 2; vc++) begin
        first_valid[vc] = 0;
        second_valid[vc] = 0;
        hold[vc].delete();
        hold_used[vc].delete();
        sram[vc].delete();
        behind[vc] = 0;
        remaining[vc] = 0;
        popped[vc] = 0;
        held[vc] = 0;
        lane[vc].valid = 0;
        lane[vc].head = 0;
        lane[vc].tail = 0;
        load[vc] = 0;
      end
    endfunction

    function void step(bit reset, bit in_valid[2], flit_t in_flit, bit pop[2]);
      bit read_here[2];
      bit from_hold[2];
      bit from_read[2];
      bit from_first[2];
      bit from_input[2];
      bit candidate[2];
      flit_t candidate_flit[2];
      bit candidate_head[2];
      bit candidate_tail[2];
      bit [4:0] candidate_length[2];
      bit take[2];
      bit pair_full[2];
      bit pair_to_hold[2];
      bit want_sram[2];
      bit pair_write[2];
      bit pair_stage[2];
      bit read_eligible[2];
      bit stage_load;
      bit stage_load_vc;
      bit read_choice;
      bit prefer_vc;
      bit write_issue;
      bit write_vc;
      bit read_issue;
      bit stage_holds_next[2];
      word_t write_word;
      word_t next_read_word;

      if (reset) begin
        clear();
        return;
      end

      // LANE SOURCES, OLDEST FIRST
      for (int vc = 0; vc < vcs; vc++) begin
        read_here[vc] = read_pending && read_vc == vc;
        from_hold[vc] = hold[vc].size() != 0;
        from_read[vc] = !from_hold[vc] && read_here[vc];
        from_first[vc] = !from_hold[vc] && !read_here[vc] && !behind[vc] && first_valid[vc];
        from_input[vc] = !from_hold[vc] && !read_here[vc] && !behind[vc] && !first_valid[vc] && in_valid[vc];
        candidate[vc] = from_hold[vc] || from_read[vc] || from_first[vc] || from_input[vc];
        if (from_hold[vc])
          candidate_flit[vc] = hold_used[vc][0] ? hold[vc][0].high : hold[vc][0].low;
        else if (from_read[vc])
          candidate_flit[vc] = read_word.low;
        else if (from_first[vc])
          candidate_flit[vc] = first_flit[vc];
        else
          candidate_flit[vc] = in_flit;
        candidate_head[vc] = remaining[vc] == 0;
        candidate_length[vc] = framed_length(candidate_flit[vc]);
        candidate_tail[vc] = candidate_head[vc] ? candidate_length[vc] == 1 : remaining[vc] == 1;
        take[vc] = candidate[vc] && (!lane[vc].valid || pop[vc]);
        load[vc] = take[vc];
        next_flit[vc] = candidate_flit[vc];

        pair_full[vc] = first_valid[vc] && second_valid[vc];
        pair_to_hold[vc] = pair_full[vc] && hold[vc].size() < hold_words && !behind[vc] && !read_here[vc];
        want_sram[vc] = pair_full[vc] && !pair_to_hold[vc];
        read_eligible[vc] = sram[vc].size() != 0 && hold[vc].size() < hold_words;
      end
      if (vcs == 1) begin
        want_sram[1] = 0;
        read_eligible[1] = 0;
        take[1] = 0;
        load[1] = 0;
      end

      // SRAM SCHEDULE
      pair_write = '{0, 0};
      pair_stage = '{0, 0};
      if (write_slot && !stage_valid) begin
        pair_write[0] = want_sram[0];
        pair_write[1] = want_sram[1] && !want_sram[0];
        pair_stage[1] = want_sram[1] && want_sram[0];
      end else if (!stage_valid || write_slot) begin
        pair_stage[0] = want_sram[0];
        pair_stage[1] = want_sram[1] && !want_sram[0];
      end
      stage_load = pair_stage[0] || pair_stage[1];
      stage_load_vc = pair_stage[1];

      // A tie on held words goes to the VC popped last.
      prefer_vc = (popped[0] || popped[1]) ? popped[1] : last_vc;
      read_choice = read_eligible[1] && (!read_eligible[0] || hold[1].size() < hold[0].size() ||
                                         (hold[1].size() == hold[0].size() && prefer_vc));
      write_issue = write_from_stage || pair_write[0] || pair_write[1];
      write_vc = write_from_stage ? stage_vc : pair_write[1];
      read_issue = !write_slot && (read_eligible[0] || read_eligible[1]);
      write_word = write_from_stage ? stage_word : '{high: second_flit[write_vc], low: first_flit[write_vc]};

      // SHARED STATE
      if (write_issue)
        sram[write_vc].push_back(write_word);
      next_read_word = read_word;
      if (read_issue)
        next_read_word = sram[read_choice].pop_front();
      for (int vc = 0; vc < vcs; vc++)
        stage_holds_next[vc] = stage_load ? stage_load_vc == vc : stage_valid && stage_vc == vc && !write_slot;
      write_from_stage = !write_slot && (stage_valid || stage_load);
      stage_valid = (stage_valid && !write_slot) || stage_load;
      if (stage_load) begin
        stage_vc = stage_load_vc;
        stage_word = '{high: second_flit[stage_load_vc], low: first_flit[stage_load_vc]};
      end
      write_slot = !write_slot;
      if (vcs == 2 && (popped[0] || popped[1]))
        last_vc = popped[1];

      // EACH VC
      for (int vc = 0; vc < vcs; vc++) begin
        bit pair_leaves;
        bit push;
        bit push_used;
        bit popped_next;
        word_t push_word;
        pair_leaves = pair_to_hold[vc] || pair_write[vc] || pair_stage[vc];
        push = read_here[vc] || pair_to_hold[vc];
        push_word = read_here[vc] ? read_word : '{high: second_flit[vc], low: first_flit[vc]};
        push_used = take[vc] && (from_read[vc] || from_first[vc]);

        // holding words
        if (take[vc] && from_hold[vc]) begin
          if (hold_used[vc][0]) begin
            void'(hold[vc].pop_front());
            void'(hold_used[vc].pop_front());
          end else begin
            hold_used[vc][0] = 1;
          end
        end
        if (push) begin
          hold[vc].push_back(push_word);
          hold_used[vc].push_back(push_used);
        end

        // lane
        popped_next = lane[vc].valid && pop[vc];
        if (!lane[vc].valid || pop[vc])
          lane[vc].valid = candidate[vc];
        if (take[vc]) begin
          remaining[vc] = candidate_head[vc] ? candidate_length[vc] - 5'd1 : remaining[vc] - 5'd1;
          lane[vc].flit = candidate_flit[vc];
          lane[vc].head = candidate_head[vc];
          lane[vc].tail = candidate_tail[vc];
          lane[vc].length = candidate_length[vc];
        end

        // pairing registers
        if (pair_full[vc]) begin
          if (pair_leaves) begin
            first_valid[vc] = in_valid[vc];
            first_flit[vc] = in_flit;
            second_valid[vc] = 0;
          end
        end else if (first_valid[vc]) begin
          if (from_first[vc] && take[vc]) begin
            first_valid[vc] = in_valid[vc];
            first_flit[vc] = in_flit;
          end else begin
            second_valid[vc] = in_valid[vc];
            second_flit[vc] = in_flit;
          end
        end else begin
          first_valid[vc] = in_valid[vc] && !(from_input[vc] && take[vc]);
          first_flit[vc] = in_flit;
        end

        behind[vc] = sram[vc].size() != 0 || stage_holds_next[vc];
        held[vc] = held[vc] + int'(in_valid[vc]) - int'(popped[vc]);
        popped[vc] = popped_next;
      end
      read_word = next_read_word;
      read_pending = read_issue;
      read_vc = read_choice;
    endfunction
  endclass

  // RECEIVE BUFFER
  class rx_model;
    int link;
    int dim;
    bit minus;
    queue_model queue;
    bit reset;
    bit in_valid;
    flit_t in_flit;
    bit [2:0] in_side;
    bit in_up;
    bit enabled;
    bit in_packet;
    bit filling;
    bit [4:0] left;
    bit packet_vc;
    int owed[2];
    bit dropped[2];
    bit [1:0] credit;                   // rx_<link>_credit

    function new(int link);
      this.link = link;
      dim = link / 2;
      minus = rx_travels_minus(link);
      queue = new(2, VC_CREDITS);
      reset = 1;
      owed = '{VC_CREDITS, VC_CREDITS};
      dropped = '{0, 0};
      credit = 0;
      in_packet = 0;
      filling = 0;
    endfunction

    function void step(bit reset_sync, bit rx_valid, flit_t rx_flit, bit [2:0] rx_side, bit rx_up,
                       config_t cfg, bit enable, bit pop[2]);
      bit link_open;
      bit taken;
      bit fill;
      bit head_now;
      bit flit_vc;
      bit [4:0] length;
      bit headless;
      bit framed;
      bit overrun;
      bit store[2];
      bit freed[2];
      bit credit_next[2];
      int held_before[2];

      link_open = in_up && !filling;
      taken = in_valid && link_open && !reset;
      fill = in_packet && (!in_up || filling) && !reset;
      head_now = !in_packet;
      flit_vc = head_now ? in_side[2] : packet_vc;
      length = framed_length(in_flit);
      headless = taken && head_now && !in_side[1];
      framed = taken && !headless;
      overrun = queue.held[flit_vc] == VC_CREDITS;
      for (int vc = 0; vc < 2; vc++) begin
        store[vc] = (framed && !overrun && flit_vc == vc) || (fill && packet_vc == vc && queue.held[vc] != VC_CREDITS);
        freed[vc] = queue.popped[vc];
        held_before[vc] = queue.held[vc];
      end

      // credits
      for (int vc = 0; vc < 2; vc++) begin
        credit_next[vc] = link_open && enabled && !reset && !reset_sync && (owed[vc] != 0 || freed[vc] || dropped[vc]);
        if (reset)
          owed[vc] = VC_CREDITS;
        else if (!link_open)
          owed[vc] = VC_CREDITS - (held_before[vc] + int'(store[vc]) - int'(freed[vc]));
        else
          owed[vc] = owed[vc] + int'(freed[vc]) + int'(dropped[vc]) - int'(credit_next[vc]);
      end
      credit = {credit_next[1], credit_next[0]};
      for (int vc = 0; vc < 2; vc++)
        dropped[vc] = headless && !overrun && flit_vc == vc;

      // queue and the route of each loaded head
      queue.step(reset, store, fill ? '0 : in_flit, pop);
      for (int vc = 0; vc < 2; vc++)
        if (!reset && queue.load[vc]) begin
          route_bits(cfg, queue.next_flit[vc], queue.lane[vc].move, queue.lane[vc].minus);
          for (int earlier = 0; earlier < dim; earlier++)
            queue.lane[vc].move[earlier] = 0;
          queue.lane[vc].minus[dim] = minus;
        end

      // framing
      if (reset) begin
        in_packet = 0;
        filling = 0;
        left = 0;
        packet_vc = 0;
      end else if (fill) begin
        left = left - 5'd1;
        in_packet = left != 0;
        filling = left != 0;
      end else if (framed) begin
        if (head_now) begin
          left = length - 5'd1;
          in_packet = length != 1;
          packet_vc = in_side[2];
        end else begin
          left = left - 5'd1;
          in_packet = left != 0;
        end
      end

      in_valid = rx_valid;
      in_flit = rx_flit;
      in_side = rx_side;
      in_up = rx_up;
      enabled = enable;
      reset = reset_sync;
    endfunction
  endclass

  // HOST BUFFER
  class host_model;
    queue_model queue;
    bit reset;
    bit in_valid;
    flit_t in_flit;
    bit [1:0] in_type;
    bit enabled;
    bit in_packet;
    bit [4:0] left;
    bit ready;                          // inj_ready
    int held_target;

    function new();
      queue = new(1, HOST_FLITS);
      reset = 1;
      ready = 0;
      in_packet = 0;
      held_target = 0;
    endfunction

    function int target();
      if (!queue.lane[0].head)
        return held_target;
      for (int dim = 0; dim < DIMS; dim++)
        if (queue.lane[0].move[dim])
          return dim;
      return 0;
    endfunction

    function void step(bit reset_sync, bit inj_valid, flit_t inj_flit, bit [1:0] inj_type, config_t cfg,
                       bit enable, bit pop);
      bit taken;
      bit head_now;
      bit headless;
      bit framed;
      bit [4:0] length;
      bit store[2];
      bit pops[2];
      int committed;

      if (queue.lane[0].valid && queue.lane[0].head)
        held_target = target();
      taken = in_valid && !reset;
      head_now = !in_packet;
      headless = taken && head_now && !in_type[1];
      framed = taken && !headless;
      length = framed_length(in_flit);
      committed = queue.held[0] + int'(in_valid) + int'(ready);

      store = '{framed, 0};
      pops = '{pop, 0};
      queue.step(reset, store, in_flit, pops);
      if (!reset && queue.load[0])
        route_bits(cfg, queue.next_flit[0], queue.lane[0].move, queue.lane[0].minus);

      if (reset) begin
        in_packet = 0;
        left = 0;
      end else if (framed) begin
        if (head_now) begin
          left = length - 5'd1;
          in_packet = length != 1;
        end else begin
          left = left - 5'd1;
          in_packet = left != 0;
        end
      end

      in_valid = inj_valid && ready;
      in_flit = inj_flit;
      in_type = inj_type;
      ready = !reset_sync && !reset && enabled && committed < HOST_FLITS;
      enabled = enable;
      reset = reset_sync;
    endfunction
  endclass

  // TURN QUEUE
  // Two entries between a slice and the turn buffers it feeds.
  class turn_queue_model;
    lane_t entries[$];
    bit reset;

    function new();
      reset = 1;
    endfunction

    function bit ready();
      return entries.size() < 2;
    endfunction

    function bit requests(int target);
      return entries.size() != 0 && entries[0].target == target;
    endfunction

    function void step(bit reset_sync, bit write, lane_t written, bit pop);
      if (reset) begin
        entries.delete();
      end else begin
        if (pop)
          void'(entries.pop_front());
        if (write)
          entries.push_back(written);
      end
      reset = reset_sync;
    endfunction
  endclass

  // TURN BUFFER
  // Round robin among the sources at packet boundaries, a free count that
  // sees the consumer's pop one cycle late, and the grant in the cycle of
  // the request.
  class turn_buffer_model;
    int sources;
    lane_t entries[$];
    int free;
    bit pop_seen;
    bit locked;
    int owner;
    int last_winner;
    bit reset;
    int grant;                          // source granted in this cycle, or -1

    function new(int sources);
      this.sources = sources;
      reset = 1;
      clear();
    endfunction

    function void clear();
      entries.delete();
      free = TURN_DEPTH;
      pop_seen = 0;
      locked = 0;
      owner = 0;
      last_winner = sources - 1;
      grant = -1;
    endfunction

    function lane_t lane();
      lane_t empty;
      empty.valid = 0;
      if (entries.size() == 0)
        return empty;
      return entries[0];
    endfunction

    function void arbitrate(bit request[4]);
      int source;
      grant = -1;
      if (reset || free == 0)
        return;
      if (locked) begin
        if (request[owner])
          grant = owner;
        return;
      end
      for (int i = 1; i <= sources; i++) begin
        source = (last_winner + i) % sources;
        if (request[source]) begin
          grant = source;
          return;
        end
      end
    endfunction

    function void step(bit reset_sync, lane_t written, bit pop);
      if (reset) begin
        clear();
      end else begin
        if (grant >= 0 && !pop_seen)
          free--;
        else if (pop_seen && grant < 0)
          free++;
        pop_seen = pop;
        if (pop)
          void'(entries.pop_front());
        if (grant >= 0) begin
          if (written.head)
            last_winner = grant;
          locked = !written.tail;
          owner = grant;
          written.valid = 1;
          entries.push_back(written);
        end
      end
      reset = reset_sync;
    endfunction
  endclass

  // SLICE
  // Lanes 0 and 1 are the two VCs of the buffer that travels plus, 2 and 3
  // those of the buffer that travels minus, 4 is the turn buffer. Outputs
  // are the plus link, the minus link and the turn queue.
  class slice_model;
    localparam int OUT_P = 0;
    localparam int OUT_M = 1;
    localparam int OUT_Q = 2;
    localparam int TURN_LANE = 4;

    int dim;
    int targets;
    bit reset;
    bit dateline_plus;
    bit dateline_minus;
    bit [1:0] credit_in[2];
    bit link_up[2];
    bit busy[3];
    int owner[3];
    int last_port[3];
    bit link_vc[2];
    bit discard[2];
    int credit[2][2];
    int held_target;
    bit favour_vc1[2];

    // transmit registers
    bit tx_valid[2];
    flit_t tx_flit[2];
    bit [2:0] tx_side[2];

    // decisions of the current cycle
    bit pop[5];
    bit queue_write;
    lane_t queue_entry;
    bit send[2];
    bit send_vc[2];
    bit moved[3];
    bit moved_head[3];
    bit moved_tail[3];
    int granted_port[3];
    int granted_lane[3];

    function new(int dim);
      this.dim = dim;
      targets = DIMS - dim;
      reset = 1;
      clear();
    endfunction

    function void clear();
      for (int out = 0; out < 3; out++) begin
        busy[out] = 0;
        last_port[out] = -1;
      end
      discard = '{0, 0};
      credit = '{'{0, 0}, '{0, 0}};
      favour_vc1 = '{0, 0};
      tx_valid = '{0, 0};
      tx_side = '{0, 0};
    endfunction

    function bit connects(int out, int lane);
      if (out == OUT_P)
        return lane == 0 || lane == 1 || lane == TURN_LANE;
      if (out == OUT_M)
        return lane == 2 || lane == 3 || lane == TURN_LANE;
      return lane < 4 || dim == 0;
    endfunction

    function int head_output(lane_t lane, int index);
      if (index < 2)
        return lane.move[dim] ? OUT_P : OUT_Q;
      if (index < 4)
        return lane.move[dim] ? OUT_M : OUT_Q;
      if (dim == 0 && !lane.move[0])
        return OUT_Q;
      return lane.minus[dim] ? OUT_M : OUT_P;
    endfunction

    function bit head_vc(lane_t lane, int index);
      case (index)
        0: return dateline_plus;
        2: return dateline_minus;
        TURN_LANE: return lane.minus[dim] ? dateline_minus : dateline_plus;
        default: return 1;
      endcase
    endfunction

    function int turn_target(lane_t lane);
      for (int step = 0; step < targets - 1; step++)
        if (lane.move[dim + 1 + step])
          return step;
      return targets - 1;
    endfunction

    function void decide(lane_t lanes[5], bit queue_ready);
      bit ready[5];
      bit holds[3][5];
      bit waiting[3][3];
      bit contended[4];
      bit favour_now[2];
      bit pick[5];
      bit request[3][5];
      bit port_request[3][3];
      int out;
      int port;
      bit fits;

      // lanes that can move now
      for (int lane = 0; lane < 5; lane++) begin
        out = head_output(lanes[lane], lane);
        if (out == OUT_Q)
          fits = !busy[OUT_Q] && queue_ready;
        else
          fits = !busy[out] && link_up[out] && credit[out][head_vc(lanes[lane], lane)] >= lanes[lane].length;
        for (int o = 0; o < 3; o++)
          holds[o][lane] = connects(o, lane) && busy[o] && owner[o] == lane;
        ready[lane] = lanes[lane].valid && (lanes[lane].head ? fits :
                      (holds[OUT_P][lane] || holds[OUT_M][lane] || (holds[OUT_Q][lane] && queue_ready)));
      end

      // The VC that holds an output for which a head of another input waits
      // takes its buffer's pop, else the VCs alternate.
      for (int o = 0; o < 3; o++) begin
        waiting[o] = '{0, 0, 0};
        for (int lane = 0; lane < 5; lane++)
          if (connects(o, lane) && lanes[lane].valid && lanes[lane].head && head_output(lanes[lane], lane) == o)
            waiting[o][lane / 2] = 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        contended[lane] = 0;
        for (int o = 0; o < 3; o++)
          for (int p = 0; p < 3; p++)
            if (p != lane / 2 && holds[o][lane] && waiting[o][p])
              contended[lane] = 1;
      end
      for (int buffer = 0; buffer < 2; buffer++)
        favour_now[buffer] = (contended[2*buffer] != contended[2*buffer + 1]) ? contended[2*buffer + 1] : favour_vc1[buffer];
      pick[0] = ready[0] && (!ready[1] || !favour_now[0]);
      pick[1] = ready[1] && (!ready[0] || favour_now[0]);
      pick[2] = ready[2] && (!ready[3] || !favour_now[1]);
      pick[3] = ready[3] && (!ready[2] || favour_now[1]);
      pick[TURN_LANE] = ready[TURN_LANE];

      // round robin among the three inputs at each output
      pop = '{0, 0, 0, 0, 0};
      for (int o = 0; o < 3; o++) begin
        for (int lane = 0; lane < 5; lane++)
          request[o][lane] = connects(o, lane) && pick[lane] &&
                             (lanes[lane].head ? head_output(lanes[lane], lane) == o : holds[o][lane]);
        port_request[o] = '{request[o][0] || request[o][1], request[o][2] || request[o][3], request[o][TURN_LANE]};
        granted_port[o] = -1;
        for (int i = 1; i <= 3 && granted_port[o] < 0; i++) begin
          port = last_port[o] + i;
          if (port < 3 && port_request[o][port])
            granted_port[o] = port;
        end
        for (int p = 0; p < 3 && granted_port[o] < 0; p++)
          if (port_request[o][p])
            granted_port[o] = p;
        granted_lane[o] = -1;
        for (int lane = 0; lane < 5; lane++)
          if (request[o][lane] && granted_port[o] == lane / 2) begin
            granted_lane[o] = lane;
            pop[lane] = 1;
          end
        moved[o] = granted_lane[o] >= 0;
        moved_head[o] = 0;
        moved_tail[o] = 0;
        if (moved[o]) begin
          moved_head[o] = lanes[granted_lane[o]].head;
          moved_tail[o] = lanes[granted_lane[o]].tail;
        end
      end

      // link sends, dropped once the link went down inside the packet
      for (int link = 0; link < 2; link++) begin
        send[link] = moved[link] && !(busy[link] && (discard[link] || !link_up[link]));
        if (busy[link])
          send_vc[link] = link_vc[link];
        else if (moved[link])
          send_vc[link] = head_vc(lanes[granted_lane[link]], granted_lane[link]);
        else
          send_vc[link] = 0;
      end

      queue_write = moved[OUT_Q];
      if (moved[OUT_Q]) begin
        queue_entry = lanes[granted_lane[OUT_Q]];
        queue_entry.target = busy[OUT_Q] ? held_target : turn_target(queue_entry);
      end
    endfunction

    function void update(bit reset_sync, lane_t lanes[5], bit [1:0] tx_credit[2], bit tx_up[2], config_t cfg);
      int next_dateline;
      if (reset) begin
        clear();
      end else begin
        for (int link = 0; link < 2; link++) begin
          if (moved[link]) begin
            tx_flit[link] = lanes[granted_lane[link]].flit;
            tx_side[link] = send[link] ? {send_vc[link], moved_head[link], moved_tail[link]} : 3'b000;
          end else begin
            tx_side[link] = 3'b000;
          end
          tx_valid[link] = send[link];
          discard[link] = busy[link] && (discard[link] || !link_up[link]) && !(moved[link] && moved_tail[link]);
          if (moved[link] && moved_head[link])
            link_vc[link] = send_vc[link];
          for (int vc = 0; vc < 2; vc++) begin
            if (!link_up[link])
              credit[link][vc] = 0;
            else
              credit[link][vc] = credit[link][vc] + int'(credit_in[link][vc]) - int'(send[link] && send_vc[link] == vc);
          end
        end
        for (int o = 0; o < 3; o++) begin
          if (moved[o]) begin
            busy[o] = !moved_tail[o];
            if (moved_head[o]) begin
              last_port[o] = granted_port[o];
              owner[o] = granted_lane[o];
            end
          end
        end
        if (moved[OUT_Q] && moved_head[OUT_Q])
          held_target = queue_entry.target;
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (pop[2*buffer])
            favour_vc1[buffer] = 1;
          else if (pop[2*buffer + 1])
            favour_vc1[buffer] = 0;
        end
      end
      next_dateline = field(cfg.dateline, dim) + 1;
      if (next_dateline == field(cfg.ring_size, dim))
        next_dateline = 0;
      dateline_plus = field(cfg.coord, dim) == field(cfg.dateline, dim);
      dateline_minus = field(cfg.coord, dim) == next_dateline % 256;
      credit_in = tx_credit;
      link_up = tx_up;
      reset = reset_sync;
    endfunction
  endclass

  // EJECTION BUFFER
  class ej_model;
    queue_model queue;
    bit reset;
    bit room;

    function new();
      queue = new(1, HOST_FLITS);
      reset = 1;
      room = 0;
    endfunction

    function bit takes(lane_t incoming);
      return incoming.valid && room && !reset;
    endfunction

    function void step(bit reset_sync, lane_t incoming, bit ej_ready);
      bit store[2];
      bit pops[2];
      int held_next;
      store = '{takes(incoming), 0};
      pops = '{ej_ready, 0};
      held_next = queue.held[0] + int'(store[0]) - int'(queue.popped[0]);
      queue.step(reset, store, incoming.flit, pops);
      room = !reset && held_next != HOST_FLITS;
      reset = reset_sync;
    endfunction
  endclass

  // ROUTER
  class core_model;
    // port inputs sampled at the edge
    bit rst_n;
    bit rx_valid[8];
    flit_t rx_flit[8];
    bit [2:0] rx_side[8];
    bit rx_up[8];
    bit [1:0] tx_credit[8];
    bit tx_up[8];
    bit inj_valid;
    flit_t inj_flit;
    bit [1:0] inj_type;
    bit ej_ready;
    config_t cfg;
    bit enable;                         // CONTROL.ENABLE as applied in the core

    rx_model rx[8];
    host_model host;
    slice_model slices[4];
    turn_queue_model queues[4];
    turn_buffer_model turns[5];         // X, Y, Z, W, E
    ej_model eject;
    bit sync_first;
    bit reset_sync;

    function new();
      for (int link = 0; link < LINKS; link++)
        rx[link] = new(link);
      host = new();
      for (int dim = 0; dim < DIMS; dim++) begin
        slices[dim] = new(dim);
        queues[dim] = new();
        turns[dim] = new(dim + 1);
      end
      turns[DIMS] = new(DIMS);
      eject = new();
      sync_first = 1;
      reset_sync = 1;
    endfunction

    // OUTPUTS
    function bit tx_valid(int link);
      return slices[link / 2].tx_valid[link % 2];
    endfunction

    function flit_t tx_flit(int link);
      return slices[link / 2].tx_flit[link % 2];
    endfunction

    function bit [2:0] tx_side(int link);
      return slices[link / 2].tx_side[link % 2];
    endfunction

    function bit [1:0] rx_credit(int link);
      return rx[link].credit;
    endfunction

    function bit inj_ready();
      return host.ready;
    endfunction

    function bit ej_valid();
      return eject.queue.lane[0].valid;
    endfunction

    function flit_t ej_flit();
      return eject.queue.lane[0].flit;
    endfunction

    function bit [1:0] ej_type();
      return {eject.queue.lane[0].head, eject.queue.lane[0].tail};
    endfunction

    // Source s of turn buffer t: injection first where it feeds the buffer,
    // then the slices from X on.
    function int source_slice(int turn, int source);
      return (turn < DIMS) ? source - 1 : source;
    endfunction

    function void step();
      bit request[4];
      lane_t lanes[5];
      lane_t written[5];
      lane_t host_lane;
      bit host_pop;
      bit queue_pop[4];
      bit turn_pop[5];
      bit rx_pop[8][2];
      int slice_index;
      bit [1:0] credits[2];
      bit ups[2];

      // turn buffer grants
      host_lane = host.queue.lane[0];
      host_lane.target = host.target();
      host_pop = 0;
      queue_pop = '{0, 0, 0, 0};
      for (int turn = 0; turn <= DIMS; turn++) begin
        request = '{0, 0, 0, 0};
        for (int source = 0; source < turns[turn].sources; source++) begin
          slice_index = source_slice(turn, source);
          if (slice_index < 0)
            request[source] = host_lane.valid && host_lane.target == turn;
          else
            request[source] = queues[slice_index].requests(turn - slice_index - 1);
        end
        turns[turn].arbitrate(request);
        if (turns[turn].grant >= 0) begin
          slice_index = source_slice(turn, turns[turn].grant);
          if (slice_index < 0) begin
            written[turn] = host_lane;
            host_pop = 1;
          end else begin
            written[turn] = queues[slice_index].entries[0];
            queue_pop[slice_index] = 1;
          end
        end
      end

      // slice allocation
      for (int dim = 0; dim < DIMS; dim++) begin
        lanes[0] = rx[2*dim + 1].queue.lane[0];
        lanes[1] = rx[2*dim + 1].queue.lane[1];
        lanes[2] = rx[2*dim].queue.lane[0];
        lanes[3] = rx[2*dim].queue.lane[1];
        lanes[4] = turns[dim].lane();
        slices[dim].decide(lanes, queues[dim].ready());
        rx_pop[2*dim + 1] = '{slices[dim].pop[0], slices[dim].pop[1]};
        rx_pop[2*dim] = '{slices[dim].pop[2], slices[dim].pop[3]};
        turn_pop[dim] = slices[dim].pop[4];
      end
      turn_pop[DIMS] = eject.takes(turns[DIMS].lane());

      // state updates
      for (int dim = 0; dim < DIMS; dim++) begin
        lanes[0] = rx[2*dim + 1].queue.lane[0];
        lanes[1] = rx[2*dim + 1].queue.lane[1];
        lanes[2] = rx[2*dim].queue.lane[0];
        lanes[3] = rx[2*dim].queue.lane[1];
        lanes[4] = turns[dim].lane();
        credits = '{tx_credit[2*dim], tx_credit[2*dim + 1]};
        ups = '{tx_up[2*dim], tx_up[2*dim + 1]};
        slices[dim].update(reset_sync, lanes, credits, ups, cfg);
        queues[dim].step(reset_sync, slices[dim].queue_write, slices[dim].queue_entry, queue_pop[dim]);
      end
      eject.step(reset_sync, turns[DIMS].lane(), ej_ready);
      for (int turn = 0; turn <= DIMS; turn++)
        turns[turn].step(reset_sync, written[turn], turn_pop[turn]);
      for (int link = 0; link < LINKS; link++)
        rx[link].step(reset_sync, rx_valid[link], rx_flit[link], rx_side[link], rx_up[link], cfg, enable, rx_pop[link]);
      host.step(reset_sync, inj_valid, inj_flit, inj_type, cfg, enable, host_pop);

      // reset synchronizer
      reset_sync = sync_first;
      sync_first = !rst_n;
    endfunction
  endclass

endpackage
