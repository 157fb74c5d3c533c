// Host buffer: injection port register, framing, the 128-flit queue and the injection source lane.
module rtr_host_buffer
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,

  input  logic                 inj_valid,
  input  logic [FLIT_BITS-1:0] inj_flit,
  input  logic [1:0]           inj_type,
  output logic                 inj_ready,

  input  logic [31:0]          coord,
  input  logic [31:0]          ring_size,
  input  logic                 enable,         // CONTROL.ENABLE

  output logic                 lane_valid,
  output logic [FLIT_BITS-1:0] lane_flit,
  output logic                 lane_head,
  output logic                 lane_tail,
  output logic [4:0]           lane_length,
  output route_t               lane_route,
  input  logic                 lane_pop,

  output logic                 event_flit,
  output logic                 event_error
);

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // INPUT REGISTERS
  logic                 in_valid;
  logic [FLIT_BITS-1:0] in_flit;
  logic [1:0]           in_type;

  always_ff @(posedge clk) begin
    in_valid <= inj_valid && inj_ready;
    in_flit  <= inj_flit;
    in_type  <= inj_type;
  end

  // ENABLE COPY
  logic enabled;

  always_ff @(posedge clk) begin
    enabled <= enable;
  end

  // FRAMING
  // A body flit where a head is due is dropped, as on a link.
  logic       in_packet;
  logic [4:0] left;                     // flits still due in the current packet
  logic       taken;
  logic       headless;
  logic       framed;
  logic       head_now;
  logic [4:0] length_field;
  logic [4:0] length;
  logic       tail_due;

  assign taken        = in_valid && !reset;
  assign headless     = taken && head_now && !in_type[SIDE_HEAD];
  assign framed       = taken && !headless;
  assign head_now     = !in_packet;
  assign length_field = in_flit[LENGTH_MSB:LENGTH_LSB];
  assign length       = (length_field == 5'd0 || length_field > 5'(MAX_LENGTH)) ? 5'd1 : length_field;
  assign tail_due     = head_now ? length == 5'd1 : left == 5'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      left      <= 5'd0;
    end else if (framed) begin
      if (head_now) begin
        left      <= length - 5'd1;
        in_packet <= length != 5'd1;
      end else begin
        left      <= left - 5'd1;
        in_packet <= left != 5'd1;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    event_flit  <= taken;
    event_error <= taken && in_type != {head_now, tail_due};
  end

  // QUEUE
  logic                 lane_load;
  logic [FLIT_BITS-1:0] next_flit;
  logic [7:0]           held;
  logic                 freed;

  rtr_flit_queue #(
    .VCS (1)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (framed),
    .in_flit     (in_flit),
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

  // READY
  // The flit in the input register and one more transfer at this edge may still arrive, and pops
  // are counted a cycle late, so ready leaves room for two flits beyond the count.
  logic [8:0] committed;

  assign committed = 9'(held) + 9'(in_valid) + 9'(inj_ready);

  always_ff @(posedge clk) begin
    inj_ready <= !reset_sync && !reset && enabled && committed < 9'(HOST_ENTRIES);
  end

  // ROUTE
  route_t computed;
  logic   route_clk;

  rtr_route u_route (
    .coord     (coord),
    .ring_size (ring_size),
    .dest      (next_flit[DEST_LSB +: 32]),
    .route     (computed)
  );

  rtr_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (route_clk)
  );

  always_ff @(posedge route_clk) begin
    lane_route <= computed;
  end

  // Only the destination field of the next flit is routed, and no credit depends on a pop.
  logic unused;

  assign unused = ^{next_flit[FLIT_BITS-1:32], freed};

endmodule
