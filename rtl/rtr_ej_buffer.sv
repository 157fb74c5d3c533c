// Ejection buffer: the 128-flit queue behind turn buffer E and the ejection port registers.
module rtr_ej_buffer
  import rtr_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_sync,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [FLIT_BITS-1:0] in_flit,
  input  logic                 in_head,
  input  logic                 in_tail,
  output logic                 in_pop,

  output logic                 ej_valid,
  output logic [FLIT_BITS-1:0] ej_flit,
  output logic [1:0]           ej_type,
  input  logic                 ej_ready,

  output logic                 event_flit
);

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // INPUT
  // Room for one more flit is decided a cycle ahead, so the pop to turn buffer E leaves a flop.
  logic [7:0] held;
  logic [7:0] held_next;
  logic       room;
  logic       store;
  logic       freed;

  assign store     = in_valid && room && !reset;
  assign in_pop    = store;
  assign held_next = held + 8'(store) - 8'(freed);

  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= held_next != 8'(HOST_ENTRIES);
    end
  end

  // QUEUE
  // ej_ready is the lane pop, so it reaches the port registers as a load enable in its own cycle.
  logic                 lane_head;
  logic                 lane_tail;
  logic [4:0]           lane_length;
  logic                 lane_load;
  logic [FLIT_BITS-1:0] next_flit;

  rtr_flit_queue #(
    .VCS (1)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (store),
    .in_flit     (in_flit),
    .lane_valid  (ej_valid),
    .lane_flit   (ej_flit),
    .lane_head   (lane_head),
    .lane_tail   (lane_tail),
    .lane_length (lane_length),
    .lane_pop    (ej_ready),
    .lane_load   (lane_load),
    .next_flit   (next_flit),
    .occupancy   (held),
    .freed       (freed)
  );

  assign ej_type    = {lane_head, lane_tail};
  assign event_flit = freed;

  // The queue frames packets again from the length field, so the lane's type bits, the length
  // and the next flit are left unused here and removed by synthesis.
  logic unused;

  assign unused = ^{in_head, in_tail, lane_length, lane_load, next_flit};

endmodule
