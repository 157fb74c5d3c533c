// Reach check of the tied read slot in which last_vc picks the VC to read.
module rtr_flit_queue_tie
  import rtr_pkg::*;
#(
  parameter int TIE_WORDS = 2         // holding words on each VC
) (
  input logic       clk,
  input logic [1:0] in_valid,
  input logic [1:0] lane_pop
);

  // RESET
  logic started = 1'b0;
  logic reset;

  assign reset = !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // QUEUE
  logic [1:0]      lane_valid;
  logic [1:0][7:0] occupancy;

  rtr_flit_queue #(
    .VCS (2)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_flit     ('0),
    .lane_valid  (lane_valid),
    .lane_flit   (),
    .lane_head   (),
    .lane_tail   (),
    .lane_length (),
    .lane_pop    (lane_pop),
    .lane_load   (),
    .next_flit   (),
    .occupancy   (occupancy),
    .freed       ()
  );

  // BUFFER RULES
  always_comb begin
    assume ((in_valid & (in_valid - 2'd1)) == 2'd0);
    assume ((lane_pop & (lane_pop - 2'd1)) == 2'd0);
    assume (!reset || in_valid == 2'd0);
    for (int vc = 0; vc < 2; vc++) begin
      assume (!in_valid[vc] || occupancy[vc] != 8'(VC_ENTRIES));
      assume (!lane_pop[vc] || lane_valid[vc]);
    end
  end

  // TIED READ SLOT
  // Both VCs may be read and hold equal words, no lane was popped in the cycle before, and the
  // last pop was on VC1. With three words a VC is never eligible, so that setting must fail.
  logic tied;

  assign tied = !u_queue.write_slot
                && u_queue.read_eligible == 2'b11
                && u_queue.hold_count[0] == u_queue.hold_count[1]
                && u_queue.hold_count[0] == 2'(TIE_WORDS)
                && u_queue.popped == 2'b00
                && u_queue.gen_two_vcs.last_vc;

  always_comb begin
    if (!reset) begin
      cover (tied);
    end
  end

endmodule
