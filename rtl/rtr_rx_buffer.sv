// Receive buffer of one link: input register, framing, credits, the two-VC queue and the head routes.
module rtr_rx_buffer
  import rtr_pkg::*;
#(
  parameter int DIM   = 0,
  parameter bit MINUS = 1'b0
) (
  input  logic                          clk,
  input  logic                          reset_sync,
  input  logic                          scan_en,

  input  logic                          rx_valid,
  input  logic [FLIT_BITS-1:0]          rx_flit,
  input  logic [2:0]                    rx_side,
  input  logic                          rx_up,
  output logic [1:0]                    rx_credit,

  input  logic [31:0]                   coord,
  input  logic [31:0]                   ring_size,
  input  logic                          enable,         // CONTROL.ENABLE

  output logic [1:0]                    lane_valid,
  output logic [1:0][FLIT_BITS-1:0]     lane_flit,
  output logic [1:0]                    lane_head,
  output logic [1:0]                    lane_tail,
  output logic [1:0][4:0]               lane_length,
  output route_t [1:0]                  lane_route,
  input  logic [1:0]                    lane_pop,

  output logic                          event_flit,
  output logic                          event_error,
  output logic                          link_up
);

  localparam logic [7:0] VC_FREE = 8'(VC_ENTRIES);

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // INPUT REGISTERS
  logic                 in_valid;
  logic [FLIT_BITS-1:0] in_flit;
  logic [2:0]           in_side;
  logic                 in_up;

  always_ff @(posedge clk) begin
    in_valid <= rx_valid;
    in_flit  <= rx_flit;
    in_side  <= rx_side;
    in_up    <= rx_up;
  end

  assign link_up = in_up;

  // ENABLE COPY
  logic enabled;

  always_ff @(posedge clk) begin
    enabled <= enable;
  end

  // FRAMING
  // The link is closed while it is down and while a cut packet is being completed with fillers,
  // so that a new packet never meets the fillers of the last one.
  logic       in_packet;
  logic       filling;
  logic [4:0] left;                     // flits still due in the current packet
  logic       packet_vc;

  logic       link_open;
  logic       taken;
  logic       headless;
  logic       framed;
  logic       fill;
  logic       head_now;
  logic       flit_vc;
  logic [4:0] length_field;
  logic       length_bad;
  logic [4:0] length;
  logic       tail_due;
  logic       framing_error;
  logic       overrun;
  logic [1:0][7:0] held;

  assign link_open = in_up && !filling;
  assign taken     = in_valid && link_open && !reset;
  assign fill      = in_packet && (!in_up || filling) && !reset;

  assign head_now     = !in_packet;
  assign flit_vc      = head_now ? in_side[SIDE_VC] : packet_vc;
  assign length_field = in_flit[LENGTH_MSB:LENGTH_LSB];
  assign length_bad   = length_field == 5'd0 || length_field > 5'(MAX_LENGTH);
  assign length       = length_bad ? 5'd1 : length_field;
  assign tail_due     = head_now ? length == 5'd1 : left == 5'd1;

  // A body flit where a head is due is the rest of a packet that lost its head. It is dropped,
  // counted as an error and its credit returned, so that no data word is taken for a route.
  assign headless = taken && head_now && !in_side[SIDE_HEAD];
  assign framed   = taken && !headless;

  assign framing_error = in_side[SIDE_HEAD] != head_now
                         || in_side[SIDE_TAIL] != tail_due
                         || (!head_now && in_side[SIDE_VC] != packet_vc)
                         || (head_now && length_bad);

  // A flit beyond the VC's credits is dropped. A filler always has room unless the sender overran.
  assign overrun = held[flit_vc] == VC_FREE;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      filling   <= 1'b0;
      left      <= 5'd0;
      packet_vc <= 1'b0;
    end else if (fill) begin
      left      <= left - 5'd1;
      in_packet <= left != 5'd1;
      filling   <= left != 5'd1;
    end else if (framed) begin
      if (head_now) begin
        left      <= length - 5'd1;
        in_packet <= length != 5'd1;
        packet_vc <= in_side[SIDE_VC];
      end else begin
        left      <= left - 5'd1;
        in_packet <= left != 5'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    event_flit  <= taken;
    event_error <= (taken && (framing_error || overrun)) || (fill && !filling);
  end

  // QUEUE
  logic [1:0]                store;
  logic [FLIT_BITS-1:0]      store_flit;
  logic [1:0]                lane_load;
  logic [1:0][FLIT_BITS-1:0] next_flit;
  logic [1:0]                freed;

  assign store[0]   = (framed && !overrun && !flit_vc) || (fill && !packet_vc && held[0] != VC_FREE);
  assign store[1]   = (framed && !overrun && flit_vc) || (fill && packet_vc && held[1] != VC_FREE);
  assign store_flit = fill ? '0 : in_flit;

  rtr_flit_queue #(
    .VCS (2)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (store),
    .in_flit     (store_flit),
    .lane_valid  (lane_valid),
    .lane_flit   (lane_flit),
    .lane_head   (lane_head),
    .lane_tail   (lane_tail),
    .lane_length (lane_length),
    .lane_pop    (lane_pop),
    .lane_load   (lane_load),
    .next_flit   (next_flit),
    .occupancy   (held),
    .freed       (freed)
  );

  // ROUTES
  // A packet keeps the direction of its link and never goes back to an earlier dimension.
  for (genvar vc = 0; vc < 2; vc++) begin : gen_route
    route_t computed;
    route_t adjusted;
    route_t route_stored;
    logic   route_clk;

    rtr_route u_route (
      .coord     (coord),
      .ring_size (ring_size),
      .dest      (next_flit[vc][DEST_LSB +: 32]),
      .route     (computed)
    );

    always_comb begin
      adjusted = computed;
      for (int dim = 0; dim < DIM; dim++) begin
        adjusted.move[dim] = 1'b0;
      end
      adjusted.minus[DIM] = MINUS;
    end

    rtr_clock_gate u_route_gate (
      .clk         (clk),
      .enable      (lane_load[vc]),
      .test_enable (scan_en),
      .gated_clk   (route_clk)
    );

    always_ff @(posedge route_clk) begin
      route_stored <= adjusted;
    end

    assign lane_route[vc] = route_stored;
  end

  // CREDITS
  // While the link is closed the sender's counters are zero, so each VC owes its free entries.
  // Once open, a credit leaves for each flit that leaves or is dropped headless, one a VC a cycle.
  // While ENABLE is low the credits are kept owed.
  logic [1:0][6:0] owed;
  logic [1:0]      credit_next;
  logic [1:0]      dropped;

  always_ff @(posedge clk) begin
    dropped[0] <= headless && !overrun && !flit_vc;
    dropped[1] <= headless && !overrun && flit_vc;
  end

  for (genvar vc = 0; vc < 2; vc++) begin : gen_credit
    logic [7:0] held_next;
    logic [6:0] free_next;

    assign held_next       = held[vc] + 8'(store[vc]) - 8'(freed[vc]);
    assign free_next       = 7'(VC_FREE - held_next);
    assign credit_next[vc] = link_open && enabled && !reset && !reset_sync
                             && (owed[vc] != 7'd0 || freed[vc] || dropped[vc]);

    always_ff @(posedge clk) begin
      if (reset) begin
        owed[vc] <= 7'(VC_ENTRIES);
      end else if (!link_open) begin
        owed[vc] <= free_next;
      end else begin
        owed[vc] <= owed[vc] + 7'(freed[vc]) + 7'(dropped[vc]) - 7'(credit_next[vc]);
      end
    end
  end

  always_ff @(posedge clk) begin
    rx_credit <= credit_next;
  end

endmodule
