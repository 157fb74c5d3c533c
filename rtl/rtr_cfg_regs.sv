// Routing registers and per-port counters on core_clk.
module rtr_cfg_regs
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        reset_sync,
  input  logic        scan_en,

  input  logic        cfg_in_reset,      // reset register of the AXI side
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic        answer_mapped,
  output logic        answer_error,
  output logic [31:0] answer_data,
  output logic        in_reset,          // unit reset register

  output logic [31:0] coord,
  output logic [31:0] ring_size,
  output logic [31:0] dateline,
  output logic        enable,            // CONTROL bit 0

  input  logic [7:0]  rx_flit_event,
  input  logic        inj_flit_event,
  input  logic [7:0]  tx_flit_event,
  input  logic        ej_flit_event,
  input  logic [7:0]  rx_error_event,
  input  logic        inj_error_event
);

  localparam int COUNTERS = 27;          // in register map order, RX_FLITS[0] first
  localparam int ROUTING  = 3;           // COORD, RING_SIZE, DATELINE

  function automatic logic [11:0] counter_offset(input int index);
    logic [11:0] offset;
    if (index < 8)
      offset = REG_RX_FLITS + 12'(4 * index);
    else if (index == 8)
      offset = REG_INJ_FLITS;
    else if (index < 17)
      offset = REG_TX_FLITS + 12'(4 * (index - 9));
    else if (index == 17)
      offset = REG_EJ_FLITS;
    else if (index < 26)
      offset = REG_RX_ERRORS + 12'(4 * (index - 18));
    else
      offset = REG_INJ_ERRORS;
    return offset;
  endfunction

  function automatic logic [11:0] routing_offset(input int index);
    logic [11:0] offset;
    if (index == 0)
      offset = REG_COORD;
    else if (index == 1)
      offset = REG_RING_SIZE;
    else
      offset = REG_DATELINE;
    return offset;
  endfunction

  function automatic logic [31:0] routing_reset(input int index);
    return (index == 1) ? RING_SIZE_RESET : 32'h0;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  logic                reset;
  logic                pending;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_hit;
  logic [ROUTING-1:0]  routing_hit;
  logic [COUNTERS-1:0] counter_write;    // write enables, one cycle after the request
  logic [ROUTING-1:0]  routing_write;
  logic                control_hit;
  logic                control_write;
  logic                reserve_hit;
  logic                mapped;
  logic [31:0]         selected;
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         routing [ROUTING];

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  assign in_reset = reset;

  // REQUEST
  // A cfg reset can return the request toggle to 0 while the acknowledge is
  // 1. The acknowledge is held at 0 and requests are ignored while the AXI
  // side is in reset, so that this change is never taken for a new request.
  assign pending = (request != acknowledge) && !cfg_in_reset;

  always_ff @(posedge clk) begin
    acknowledge <= request && !cfg_in_reset;
  end

  // DECODE
  always_comb begin
    for (int n = 0; n < COUNTERS; n++)
      counter_hit[n] = {request_address, 2'b00} == counter_offset(n);
    for (int r = 0; r < ROUTING; r++)
      routing_hit[r] = {request_address, 2'b00} == routing_offset(r);
    control_hit = {request_address, 2'b00} == REG_CONTROL;
    reserve_hit = {request_address, 2'b00} == REG_INJ_RESERVE;
    mapped      = (|counter_hit) || (|routing_hit) || control_hit || reserve_hit;
  end

  // WRITE ENABLES
  // A write takes effect one cycle after its request is answered, which keeps
  // the request decode off the counter adders. The request data is still
  // held then, because no W beat is taken before the AXI side has seen the
  // acknowledge.
  always_ff @(posedge clk) begin
    if (reset || !pending || !request_write) begin
      counter_write <= '0;
      routing_write <= '0;
      control_write <= 1'b0;
    end else begin
      counter_write <= counter_hit;
      routing_write <= routing_hit;
      control_write <= control_hit;
    end
  end

  // ROUTING REGISTERS
  for (genvar r = 0; r < ROUTING; r++) begin : g_routing
    logic        gated_clk;
    logic [31:0] value;

    assign routing[r] = value;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || routing_write[r]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        value <= routing_reset(r);
      else
        value <= merge(value, request_data, request_strobe);
    end
  end

  assign coord     = routing[0];
  assign ring_size = routing[1];
  assign dateline  = routing[2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset)
      enable <= 1'b0;
    else if (control_write && request_strobe[0])
      enable <= request_data[0];
  end

  // COUNTERS
  // An event in the cycle of a write is added to the written value.
  assign counter_event = {inj_error_event, rx_error_event, ej_flit_event,
                          tx_flit_event, inj_flit_event, rx_flit_event};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_counter
    logic        gated_clk;
    logic [31:0] base;
    logic [31:0] value;

    assign base       = counter_write[n] ? merge(value, request_data, request_strobe) : value;
    assign counter[n] = value;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || counter_write[n] || counter_event[n]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        value <= '0;
      else
        value <= base + 32'(counter_event[n]);
    end
  end

  // READ DATA
  always_comb begin
    selected = '0;
    for (int n = 0; n < COUNTERS; n++)
      selected |= counter[n] & {32{counter_hit[n]}};
    for (int r = 0; r < ROUTING; r++)
      selected |= routing[r] & {32{routing_hit[r]}};
    selected |= {31'h0, enable && control_hit};
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      answer_mapped <= mapped;
      answer_error  <= reset;
    end
    if (pending && !request_write)
      answer_data <= reset ? 32'h0 : selected;
  end

endmodule
