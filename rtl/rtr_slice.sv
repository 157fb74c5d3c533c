// Allocator, 3x3 crossbar and link transmit registers of one dimension.
module rtr_slice
  import rtr_pkg::*;
#(
  parameter int DIM     = 0,
  parameter int TARGETS = DIMS - DIM    // turn buffers of later dimensions, then E
) (
  input  logic                     clk,
  input  logic                     reset_sync,
  input  logic                     scan_en,

  input  logic [7:0]               coord,           // this dimension's fields
  input  logic [7:0]               ring_size,
  input  logic [7:0]               dateline,

  input  logic [1:0]               m_lane_valid,    // m link buffer, travelling plus
  input  logic [1:0][127:0]        m_lane_flit,
  input  logic [1:0]               m_lane_head,
  input  logic [1:0]               m_lane_tail,
  input  logic [1:0][4:0]          m_lane_length,
  input  route_t [1:0]             m_lane_route,
  output logic [1:0]               m_lane_pop,

  input  logic [1:0]               p_lane_valid,    // p link buffer, travelling minus
  input  logic [1:0][127:0]        p_lane_flit,
  input  logic [1:0]               p_lane_head,
  input  logic [1:0]               p_lane_tail,
  input  logic [1:0][4:0]          p_lane_length,
  input  route_t [1:0]             p_lane_route,
  output logic [1:0]               p_lane_pop,

  input  logic                     turn_valid,      // turn buffer of this dimension
  input  logic [127:0]             turn_flit,
  input  logic                     turn_head,
  input  logic                     turn_tail,
  input  logic [4:0]               turn_length,
  input  route_t                   turn_route,
  output logic                     turn_pop,

  output logic                     tx_p_valid,
  output logic [127:0]             tx_p_flit,
  output logic [2:0]               tx_p_side,
  input  logic [1:0]               tx_p_credit,
  input  logic                     tx_p_up,

  output logic                     tx_m_valid,
  output logic [127:0]             tx_m_flit,
  output logic [2:0]               tx_m_side,
  input  logic [1:0]               tx_m_credit,
  input  logic                     tx_m_up,

  output logic                     queue_write,
  output logic [127:0]             queue_flit,
  output logic                     queue_head,
  output logic                     queue_tail,
  output logic [4:0]               queue_length,
  output route_t                   queue_route,
  output logic [TARGETS-1:0]       queue_target,
  input  logic                     queue_ready,

  output logic                     event_p_flit,
  output logic                     event_m_flit,
  output logic                     event_p_up,
  output logic                     event_m_up
);

  localparam int LANES   = 5;           // m VC0, m VC1, p VC0, p VC1, turn
  localparam int PORTS   = 3;           // m buffer, p buffer, turn buffer
  localparam int OUTPUTS = 3;           // p link, m link, turn queue
  localparam int LANE_TURN = 4;
  localparam int OUT_P = 0;
  localparam int OUT_M = 1;
  localparam int OUT_Q = 2;

  // Lanes that can reach each output. Only the X slice turns packets from its turn buffer, toward E.
  localparam logic [OUTPUTS-1:0][LANES-1:0] CONNECT = {(DIM == 0) ? 5'b11111 : 5'b01111, 5'b11100, 5'b10011};

  // Lowest requester at or above the mask, else the lowest overall.
  function automatic logic [PORTS-1:0] round_robin(input logic [PORTS-1:0] request,
                                                    input logic [PORTS-1:0] mask);
    logic [PORTS-1:0] masked;
    logic [PORTS-1:0] pick;
    logic             found;
    masked = request & mask;
    if (masked == '0) begin
      masked = request;
    end
    pick = '0;
    found = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (masked[port] && !found) begin
        pick[port] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // Ports after the winner get the next packet.
  function automatic logic [PORTS-1:0] after(input logic [PORTS-1:0] winner);
    logic [PORTS-1:0] mask;
    logic             seen;
    seen = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      mask[port] = seen;
      seen = seen | winner[port];
    end
    return mask;
  endfunction

  // First later dimension with a move, else E.
  function automatic logic [TARGETS-1:0] turn_target(input logic [DIMS-1:0] move);
    logic [TARGETS-1:0] target;
    logic               found;
    target = '0;
    found = 1'b0;
    for (int step = 0; step < TARGETS - 1; step++) begin
      if (move[DIM + 1 + step] && !found) begin
        target[step] = 1'b1;
        found = 1'b1;
      end
    end
    if (!found) begin
      target[TARGETS-1] = 1'b1;
    end
    return target;
  endfunction

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // DATELINE
  // The comparisons are registered, so a DATELINE write reaches the VC choice one cycle after it
  // reaches the route.
  logic [8:0] dateline_next;
  logic [7:0] after_dateline;
  logic       dateline_plus;            // leaving this node going plus crosses the dateline
  logic       dateline_minus;           // leaving this node going minus crosses it

  assign dateline_next  = {1'b0, dateline} + 9'd1;
  assign after_dateline = (dateline_next == {1'b0, ring_size}) ? 8'd0 : dateline_next[7:0];

  always_ff @(posedge clk) begin
    dateline_plus  <= coord == dateline;
    dateline_minus <= coord == after_dateline;
  end

  // LINK INPUT REGISTERS
  logic [1:0][1:0] credit_in;           // [link][vc]
  logic [1:0]      link_up;

  always_ff @(posedge clk) begin
    credit_in[OUT_P] <= tx_p_credit;
    credit_in[OUT_M] <= tx_m_credit;
    link_up[OUT_P]   <= tx_p_up;
    link_up[OUT_M]   <= tx_m_up;
  end

  // LANES
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][127:0] lane_flit;
  logic [LANES-1:0]        lane_head;
  logic [LANES-1:0]        lane_tail;
  logic [LANES-1:0][4:0]   lane_length;
  route_t [LANES-1:0]      lane_route;

  assign lane_valid  = {turn_valid, p_lane_valid, m_lane_valid};
  assign lane_flit   = {turn_flit, p_lane_flit, m_lane_flit};
  assign lane_head   = {turn_head, p_lane_head, m_lane_head};
  assign lane_tail   = {turn_tail, p_lane_tail, m_lane_tail};
  assign lane_length = {turn_length, p_lane_length, m_lane_length};
  assign lane_route  = {turn_route, p_lane_route, m_lane_route};

  // OUTPUT STATE
  logic [OUTPUTS-1:0]            busy;            // held from head to tail
  logic [OUTPUTS-1:0][LANES-1:0] owner;
  logic [OUTPUTS-1:0][PORTS-1:0] priority_mask;
  logic [1:0]                    link_vc;         // VC of the packet on each link
  logic [1:0]                    discard;         // link went down inside the packet
  logic [1:0][1:0][6:0]          credit;          // [link][vc]
  logic [TARGETS-1:0]            held_target;
  logic [1:0]                    favour_vc1;      // per link buffer

  // HEAD ROUTES
  logic [LANES-1:0][OUTPUTS-1:0] head_output;
  logic [LANES-1:0]              head_vc;
  logic [LANES-1:0][TARGETS-1:0] head_target;

  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      head_output[vc]     = lane_route[vc].move[DIM] ? 3'b001 : 3'b100;
      head_output[2 + vc] = lane_route[2 + vc].move[DIM] ? 3'b010 : 3'b100;
    end
    if (DIM == 0 && !lane_route[LANE_TURN].move[DIM]) begin
      head_output[LANE_TURN] = 3'b100;
    end else if (lane_route[LANE_TURN].minus[DIM]) begin
      head_output[LANE_TURN] = 3'b010;
    end else begin
      head_output[LANE_TURN] = 3'b001;
    end

    head_vc[0]         = dateline_plus;
    head_vc[1]         = 1'b1;
    head_vc[2]         = dateline_minus;
    head_vc[3]         = 1'b1;
    head_vc[LANE_TURN] = lane_route[LANE_TURN].minus[DIM] ? dateline_minus : dateline_plus;

    for (int lane = 0; lane < LANES; lane++) begin
      head_target[lane] = turn_target(lane_route[lane].move);
    end
  end

  // LANE READINESS
  // A lane is ready only when its flit can move now, so a blocked VC never takes its buffer's only pop.
  logic [LANES-1:0]              head_fits;
  logic [LANES-1:0]              body_fits;
  logic [LANES-1:0]              ready;
  logic [OUTPUTS-1:0][LANES-1:0] holds;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_output[lane][OUT_Q]) begin
        head_fits[lane] = !busy[OUT_Q] && queue_ready;
      end else if (head_output[lane][OUT_M]) begin
        head_fits[lane] = !busy[OUT_M] && link_up[OUT_M]
                          && credit[OUT_M][head_vc[lane]] >= {2'b00, lane_length[lane]};
      end else begin
        head_fits[lane] = !busy[OUT_P] && link_up[OUT_P]
                          && credit[OUT_P][head_vc[lane]] >= {2'b00, lane_length[lane]};
      end

      for (int out = 0; out < OUTPUTS; out++) begin
        holds[out][lane] = CONNECT[out][lane] && busy[out] && owner[out][lane];
      end
      body_fits[lane] = holds[OUT_P][lane] || holds[OUT_M][lane] || (holds[OUT_Q][lane] && queue_ready);

      ready[lane] = lane_valid[lane] && (lane_head[lane] ? head_fits[lane] : body_fits[lane]);
    end
  end

  // CONTENDED LANES
  // A VC that holds an output for which a head of another input waits takes its buffer's pop
  // first, so that output never idles inside the packet. Only registered terms feed the choice,
  // which keeps it off the path from the ready terms to the pop.
  logic [OUTPUTS-1:0][PORTS-1:0] waiting;
  logic [3:0]                    contended;
  logic [1:0]                    favour_now;

  always_comb begin
    for (int out = 0; out < OUTPUTS; out++) begin
      waiting[out] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (CONNECT[out][lane] && lane_valid[lane] && lane_head[lane] && head_output[lane][out]) begin
          waiting[out][lane / 2] = 1'b1;
        end
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      contended[lane] = 1'b0;
      for (int out = 0; out < OUTPUTS; out++) begin
        for (int port = 0; port < PORTS; port++) begin
          if (port != lane / 2 && holds[out][lane] && waiting[out][port]) begin
            contended[lane] = 1'b1;
          end
        end
      end
    end

    for (int buffer = 0; buffer < 2; buffer++) begin
      if (contended[2*buffer] != contended[2*buffer + 1]) begin
        favour_now[buffer] = contended[2*buffer + 1];
      end else begin
        favour_now[buffer] = favour_vc1[buffer];
      end
    end
  end

  // ONE LANE A BUFFER
  logic [LANES-1:0] pick;

  assign pick[0]         = ready[0] && (!ready[1] || !favour_now[0]);
  assign pick[1]         = ready[1] && (!ready[0] || favour_now[0]);
  assign pick[2]         = ready[2] && (!ready[3] || !favour_now[1]);
  assign pick[3]         = ready[3] && (!ready[2] || favour_now[1]);
  assign pick[LANE_TURN] = ready[LANE_TURN];

  // OUTPUT ARBITRATION
  // A held output has one requester, its owner, so the round robin acts only on new heads.
  logic [OUTPUTS-1:0][LANES-1:0] request;
  logic [OUTPUTS-1:0][PORTS-1:0] port_request;
  logic [OUTPUTS-1:0][PORTS-1:0] port_grant;
  logic [OUTPUTS-1:0][LANES-1:0] grant;
  logic [LANES-1:0]              pop;
  logic [OUTPUTS-1:0]            moved;
  logic [OUTPUTS-1:0]            moved_head;
  logic [OUTPUTS-1:0]            moved_tail;

  always_comb begin
    pop = '0;
    for (int out = 0; out < OUTPUTS; out++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        request[out][lane] = CONNECT[out][lane] && pick[lane]
                             && (lane_head[lane] ? head_output[lane][out] : holds[out][lane]);
      end
      port_request[out] = {request[out][LANE_TURN],
                           request[out][3] || request[out][2],
                           request[out][1] || request[out][0]};
      port_grant[out] = round_robin(port_request[out], priority_mask[out]);
      for (int lane = 0; lane < LANES; lane++) begin
        grant[out][lane] = request[out][lane] && port_grant[out][lane / 2];
      end
      moved[out]      = |grant[out];
      moved_head[out] = |(grant[out] & lane_head);
      moved_tail[out] = |(grant[out] & lane_tail);
      pop             = pop | grant[out];
    end
  end

  assign m_lane_pop = pop[1:0];
  assign p_lane_pop = pop[3:2];
  assign turn_pop   = pop[LANE_TURN];

  // LINK SENDS
  // Once a link goes down inside a packet, the rest of that packet is popped and dropped.
  logic [1:0] dropping;
  logic [1:0] send;
  logic [1:0] send_vc;

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      dropping[link] = busy[link] && (discard[link] || !link_up[link]);
      send[link]     = moved[link] && !dropping[link];
      send_vc[link]  = busy[link] ? link_vc[link] : |(grant[link] & head_vc);
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= '0;
      priority_mask <= '1;
      discard       <= '0;
      credit        <= '0;
      favour_vc1    <= '0;
    end else begin
      for (int out = 0; out < OUTPUTS; out++) begin
        if (moved[out]) begin
          busy[out] <= !moved_tail[out];
        end
        if (moved[out] && moved_head[out]) begin
          priority_mask[out] <= after(port_grant[out]);
        end
      end

      for (int link = 0; link < 2; link++) begin
        discard[link] <= dropping[link] && !(moved[link] && moved_tail[link]);
        for (int vc = 0; vc < 2; vc++) begin
          if (!link_up[link]) begin
            credit[link][vc] <= '0;
          end else begin
            credit[link][vc] <= credit[link][vc] + 7'(credit_in[link][vc])
                                - 7'(send[link] && send_vc[link] == vc[0]);
          end
        end
      end

      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pop[2*buffer]) begin
          favour_vc1[buffer] <= 1'b1;
        end else if (pop[2*buffer + 1]) begin
          favour_vc1[buffer] <= 1'b0;
        end
      end
    end
  end

  // Owner, VC and turn target are read only while their output is busy.
  always_ff @(posedge clk) begin
    for (int out = 0; out < OUTPUTS; out++) begin
      if (moved[out] && moved_head[out]) begin
        owner[out] <= grant[out];
      end
    end
    for (int link = 0; link < 2; link++) begin
      if (moved[link] && moved_head[link]) begin
        link_vc[link] <= send_vc[link];
      end
    end
    if (moved[OUT_Q] && moved_head[OUT_Q]) begin
      held_target <= queue_target;
    end
  end

  // CROSSBAR
  // A link buffer sends one lane a cycle, so its two lanes are merged on the pick before the outputs.
  logic [PORTS-1:0][127:0]       port_flit;
  logic [PORTS-1:0][4:0]         port_length;
  route_t [PORTS-1:0]            port_route;
  logic [PORTS-1:0][TARGETS-1:0] port_target;
  logic [OUTPUTS-1:0][127:0]     out_flit;
  logic [4:0]                    out_length;
  route_t                        out_route;
  logic [TARGETS-1:0]            out_target;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (pick[2*buffer + 1]) begin
        port_flit[buffer]   = lane_flit[2*buffer + 1];
        port_length[buffer] = lane_length[2*buffer + 1];
        port_route[buffer]  = lane_route[2*buffer + 1];
        port_target[buffer] = head_target[2*buffer + 1];
      end else begin
        port_flit[buffer]   = lane_flit[2*buffer];
        port_length[buffer] = lane_length[2*buffer];
        port_route[buffer]  = lane_route[2*buffer];
        port_target[buffer] = head_target[2*buffer];
      end
    end
    port_flit[PORTS-1]   = lane_flit[LANE_TURN];
    port_length[PORTS-1] = lane_length[LANE_TURN];
    port_route[PORTS-1]  = lane_route[LANE_TURN];
    port_target[PORTS-1] = head_target[LANE_TURN];

    out_flit   = '0;
    out_length = '0;
    out_route  = '0;
    out_target = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int out = 0; out < OUTPUTS; out++) begin
        out_flit[out] = out_flit[out] | ({128{port_grant[out][port]}} & port_flit[port]);
      end
      out_length = out_length | ({5{port_grant[OUT_Q][port]}} & port_length[port]);
      out_route  = out_route | ({$bits(route_t){port_grant[OUT_Q][port]}} & port_route[port]);
      out_target = out_target | ({TARGETS{port_grant[OUT_Q][port]}} & port_target[port]);
    end
  end

  // TURN QUEUE WRITE
  assign queue_write  = moved[OUT_Q];
  assign queue_flit   = out_flit[OUT_Q];
  assign queue_head   = moved_head[OUT_Q];
  assign queue_tail   = moved_tail[OUT_Q];
  assign queue_length = out_length;
  assign queue_route  = out_route;
  assign queue_target = busy[OUT_Q] ? held_target : out_target;

  // TRANSMIT REGISTERS
  // The flit registers are clocked only when a lane that feeds them holds a flit.
  logic tx_p_enable;
  logic tx_m_enable;
  logic tx_p_clk;
  logic tx_m_clk;

  assign tx_p_enable = |m_lane_valid || turn_valid;
  assign tx_m_enable = |p_lane_valid || turn_valid;

  rtr_clock_gate u_gate_tx_p (
    .clk         (clk),
    .enable      (tx_p_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_p_clk)
  );

  rtr_clock_gate u_gate_tx_m (
    .clk         (clk),
    .enable      (tx_m_enable),
    .test_enable (scan_en),
    .gated_clk   (tx_m_clk)
  );

  always_ff @(posedge tx_p_clk) begin
    tx_p_flit <= out_flit[OUT_P];
  end

  always_ff @(posedge tx_m_clk) begin
    tx_m_flit <= out_flit[OUT_M];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_p_valid <= 1'b0;
      tx_m_valid <= 1'b0;
    end else begin
      tx_p_valid <= send[OUT_P];
      tx_m_valid <= send[OUT_M];
    end
  end

  always_ff @(posedge clk) begin
    tx_p_side <= {3{send[OUT_P]}} & {send_vc[OUT_P], moved_head[OUT_P], moved_tail[OUT_P]};
    tx_m_side <= {3{send[OUT_M]}} & {send_vc[OUT_M], moved_head[OUT_M], moved_tail[OUT_M]};
  end

  // EVENTS
  always_ff @(posedge clk) begin
    event_p_flit <= tx_p_valid;
    event_m_flit <= tx_m_valid;
    event_p_up   <= link_up[OUT_P];
    event_m_up   <= link_up[OUT_M];
  end

endmodule
