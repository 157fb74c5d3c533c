// Turn buffer of flops with its source arbiter and free-entry count.
module rtr_turn_buffer
  import rtr_pkg::*;
#(
  parameter int SOURCES   = 4,
  parameter bit INJECTION = 1'b1,        // source 0 is the injection lane
  parameter int DEPTH     = TURN_DEPTH
) (
  input  logic                       clk,
  input  logic                       reset_sync,
  input  logic                       scan_en,

  input  logic [SOURCES-1:0]         request,
  input  logic [SOURCES-1:0][127:0]  source_flit,
  input  logic [SOURCES-1:0]         source_head,
  input  logic [SOURCES-1:0]         source_tail,
  input  logic [SOURCES-1:0][4:0]    source_length,
  input  route_t [SOURCES-1:0]       source_route,
  output logic [SOURCES-1:0]         grant,

  output logic                       lane_valid,
  output logic [127:0]               lane_flit,
  output logic                       lane_head,
  output logic                       lane_tail,
  output logic [4:0]                 lane_length,
  output route_t                     lane_route,
  input  logic                       lane_pop
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  // Bit of the pair (first, second), first below second, in the order kept by the arbiter.
  function automatic int pair(input int first, input int second);
    return first * SOURCES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // Sources after the winner get the next packet.
  function automatic logic [SOURCES-1:0] after(input logic [SOURCES-1:0] winner);
    logic [SOURCES-1:0] mask;
    logic               seen;
    seen = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      mask[source] = seen;
      seen = seen | winner[source];
    end
    return mask;
  endfunction

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // FREE ENTRIES
  // The consumer's pop is registered before it reaches the count, so its long wire stays out of the
  // one-cycle grant loop. The count may lag the entries but never runs ahead of them.
  logic [COUNT_BITS-1:0] free;
  logic                  pop_seen;
  logic                  free_enough;              // a network source may write
  logic                  free_enough_injection;    // the injection source may write

  assign free_enough = free != '0;

  // Injection has a term of its own, so that a reserve for network traffic can be added here alone.
  assign free_enough_injection = free_enough;

  // ARBITER
  // A source holds the buffer from head to tail, and the round robin moves at packet boundaries. The round
  // robin is kept as the order of every pair of sources, so that a grant is two gates after its request.
  logic               locked;
  logic [SOURCES-1:0] owner;
  logic [SOURCES-1:0] source_free;
  logic [SOURCES-1:0] eligible;
  logic               granted;
  logic               granted_head;
  logic               granted_tail;

  always_comb begin
    source_free = {SOURCES{free_enough}};
    if (INJECTION) begin
      source_free[0] = free_enough_injection;
    end
  end

  assign eligible = request & source_free & (locked ? owner : '1);

  if (SOURCES == 1) begin : gen_single
    assign grant = eligible;
  end else begin : gen_order
    localparam int PAIRS = SOURCES * (SOURCES - 1) / 2;

    logic [PAIRS-1:0]   first_wins;     // the lower source of the pair goes first
    logic [SOURCES-1:0] above;          // sources after the packet's winner

    always_comb begin
      for (int source = 0; source < SOURCES; source++) begin
        grant[source] = eligible[source];
        for (int other = 0; other < SOURCES; other++) begin
          if (other < source && first_wins[pair(other, source)] && eligible[other]) begin
            grant[source] = 1'b0;
          end
          if (other > source && !first_wins[pair(source, other)] && eligible[other]) begin
            grant[source] = 1'b0;
          end
        end
      end
    end

    assign above = after(grant);

    always_ff @(posedge clk) begin
      if (reset) begin
        first_wins <= '1;
      end else if (granted && granted_head) begin
        for (int first = 0; first < SOURCES; first++) begin
          for (int second = first + 1; second < SOURCES; second++) begin
            first_wins[pair(first, second)] <= above[first] || !above[second];
          end
        end
      end
    end
  end

  assign granted      = |grant;
  assign granted_head = |(grant & source_head);
  assign granted_tail = |(grant & source_tail);

  // CONTROL
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      free          <= COUNT_BITS'(DEPTH);
      pop_seen      <= 1'b0;
      locked        <= 1'b0;
      owner         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_valid   <= '0;
    end else begin
      pop_seen <= lane_pop;
      if (granted && !pop_seen) begin
        free <= free - 1'b1;
      end else if (pop_seen && !granted) begin
        free <= free + 1'b1;
      end

      if (granted) begin
        locked        <= !granted_tail;
        owner         <= grant;
        write_pointer <= next(write_pointer);
        entry_valid[write_pointer] <= 1'b1;
      end
      if (lane_pop) begin
        read_pointer <= next(read_pointer);
        entry_valid[read_pointer] <= 1'b0;
      end
    end
  end

  // WRITE DATA
  logic [127:0] write_flit;
  logic         write_head;
  logic         write_tail;
  logic [4:0]   write_length;
  route_t       write_route;

  always_comb begin
    write_flit   = '0;
    write_length = '0;
    write_route  = '0;
    for (int source = 0; source < SOURCES; source++) begin
      write_flit   = write_flit | ({128{grant[source]}} & source_flit[source]);
      write_length = write_length | ({5{grant[source]}} & source_length[source]);
      write_route  = write_route | ({$bits(route_t){grant[source]}} & source_route[source]);
    end
  end

  assign write_head = granted_head;
  assign write_tail = granted_tail;

  // ENTRIES
  // While the count shows a free entry, the one under the write pointer is free, so it is loaded every
  // such cycle. Its clock enable comes from flops and stays out of the grant loop.
  logic [DEPTH-1:0][127:0] entry_flit;
  logic [DEPTH-1:0]        entry_head;
  logic [DEPTH-1:0]        entry_tail;
  logic [DEPTH-1:0][4:0]   entry_length;
  route_t [DEPTH-1:0]      entry_route;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         gated_clk;
    logic [127:0] flit_stored;
    logic         head_stored;
    logic         tail_stored;
    logic [4:0]   length_stored;
    route_t       route_stored;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (free_enough && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_stored   <= write_flit;
      head_stored   <= write_head;
      tail_stored   <= write_tail;
      length_stored <= write_length;
      route_stored  <= write_route;
    end

    assign entry_flit[i]   = flit_stored;
    assign entry_head[i]   = head_stored;
    assign entry_tail[i]   = tail_stored;
    assign entry_length[i] = length_stored;
    assign entry_route[i]  = route_stored;
  end

  // OUTPUT LANE
  assign lane_valid  = entry_valid[read_pointer];
  assign lane_flit   = entry_flit[read_pointer];
  assign lane_head   = entry_head[read_pointer];
  assign lane_tail   = entry_tail[read_pointer];
  assign lane_length = entry_length[read_pointer];
  assign lane_route  = entry_route[read_pointer];

endmodule
