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

endpackage
