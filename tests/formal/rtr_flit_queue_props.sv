// Properties of the two-VC flit queue under the rules that the receive buffer keeps.
module rtr_flit_queue_props
  import rtr_pkg::*;
(
  input logic                 clk,
  input logic                 reset,
  input logic                 checking,       // a reset has been applied
  input logic [1:0]           in_valid,
  input logic [FLIT_BITS-1:0] in_flit,
  input logic [1:0]           lane_pop
);

  logic [1:0]                lane_valid;
  logic [1:0][FLIT_BITS-1:0] lane_flit;
  logic [1:0]                lane_head;
  logic [1:0]                lane_tail;
  logic [1:0][4:0]           lane_length;
  logic [1:0]                lane_load;
  logic [1:0][FLIT_BITS-1:0] next_flit;
  logic [1:0][7:0]           occupancy;
  logic [1:0]                freed;

  rtr_flit_queue #(
    .VCS (2)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_flit     (in_flit),
    .lane_valid  (lane_valid),
    .lane_flit   (lane_flit),
    .lane_head   (lane_head),
    .lane_tail   (lane_tail),
    .lane_length (lane_length),
    .lane_pop    (lane_pop),
    .lane_load   (lane_load),
    .next_flit   (next_flit),
    .occupancy   (occupancy),
    .freed       (freed)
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

  // QUEUE STATE
  logic [1:0]      read_here;
  logic [1:0]      behind;
  logic [1:0][1:0] hold_count;

  assign read_here[0]  = u_queue.read_pending && !u_queue.read_vc;
  assign read_here[1]  = u_queue.read_pending && u_queue.read_vc;
  assign behind[0]     = u_queue.gen_vc[0].behind_stored;
  assign behind[1]     = u_queue.gen_vc[1].behind_stored;
  assign hold_count    = u_queue.hold_count;

  function automatic logic [1:0] hold_offset(logic [1:0] entry, logic [1:0] head);
    return entry >= head ? entry - head : entry + 2'd3 - head;
  endfunction

  // FLITS HELD
  // Only the head word of a ring can have its low flit gone, because a word is pushed with that
  // half used only when it becomes the head.
  logic [1:0][7:0] queued;
  logic [1:0][3:0] hold_flits;
  logic [1:0]      head_used;

  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      head_used[vc]  = u_queue.hold_low_used[vc][u_queue.hold_head[vc]];
      hold_flits[vc] = 4'd0;
      for (int entry = 0; entry < 3; entry++) begin
        if (hold_offset(2'(entry), u_queue.hold_head[vc]) < hold_count[vc]) begin
          hold_flits[vc] = hold_flits[vc] + (u_queue.hold_low_used[vc][entry] ? 4'd1 : 4'd2);
        end
      end
      queued[vc] = 8'(lane_valid[vc]) + 8'(u_queue.first_valid[vc]) + 8'(u_queue.second_valid[vc])
                   + 8'(hold_flits[vc]) + 8'(2 * read_here[vc]) + 8'(2 * u_queue.sram_words[vc])
                   + 8'(2 * (u_queue.stage_valid && u_queue.stage_vc == 1'(vc)));
    end
  end

  // Flits waiting for a write, a staged word counting two. A read slot that began with four of
  // them could meet a flit for a VC whose full pair cannot leave, and that flit would be lost.
  logic [2:0] unwritten;

  assign unwritten = 3'(2 * u_queue.stage_valid)
                     + 3'(u_queue.first_valid[0]) + 3'(u_queue.second_valid[0])
                     + 3'(u_queue.first_valid[1]) + 3'(u_queue.second_valid[1]);

  // INVARIANTS
  always_comb begin
    if (checking && !reset) begin
      assert (unwritten <= (u_queue.write_slot ? 3'd4 : 3'd3));
      assert (u_queue.write_from_stage == (u_queue.write_slot && u_queue.stage_valid));
      assert (!u_queue.read_pending || u_queue.write_slot);
      for (int vc = 0; vc < 2; vc++) begin
        assert (u_queue.hold_head[vc] < 2'd3);
        assert (hold_count[vc] <= 2'd3);
        assert (!read_here[vc] || hold_count[vc] < 2'd3);
        assert (!u_queue.second_valid[vc] || u_queue.first_valid[vc]);
        assert (hold_flits[vc] == 4'(2 * hold_count[vc]) - 4'(hold_count[vc] != 2'd0 && head_used[vc]));
        assert (u_queue.sram_words[vc] <= 6'd32);
        assert (5'(u_queue.write_pointer[vc] - u_queue.read_pointer[vc]) == 5'(u_queue.sram_words[vc]));
        assert (behind[vc] == (u_queue.sram_words[vc] != '0
                               || (u_queue.stage_valid && u_queue.stage_vc == 1'(vc))));
        assert (occupancy[vc] == queued[vc] + 8'(u_queue.popped[vc]));
        assert (occupancy[vc] <= 8'(VC_ENTRIES));
        assert (!u_queue.popped[vc] || !u_queue.popped[1 - vc]);
      end
    end
  end

  // STARVED LANE
  // A VC whose ring is empty, with no read landing and older flits in the SRAM or the staging
  // word, has nothing that its lane may load. This state is reachable, so it is covered as well.
  logic [1:0] starved;
  logic [1:0] starved_before;

  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      starved[vc] = hold_count[vc] == 2'd0 && !read_here[vc] && behind[vc];
    end
  end

  always_ff @(posedge clk) begin
    starved_before <= starved;
  end

  // ORDER AND FLOW
  // The lane loads nothing while starved, because every flit it could reach is younger than the
  // ones in the SRAM. Outside that, a VC that holds a flit shows one in its lane.
  always_comb begin
    if (checking && !reset) begin
      for (int vc = 0; vc < 2; vc++) begin
        assert (!(starved[vc] && lane_load[vc]));
        assert (queued[vc] == 8'd0 || lane_valid[vc] || starved_before[vc]);
        cover (starved[vc]);
      end
    end
  end

endmodule
