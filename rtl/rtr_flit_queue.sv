// Flit queue of one buffer: an SRAM shared by one or two VCs, with pairing, staging and holding registers.
module rtr_flit_queue
  import rtr_pkg::*;
#(
  parameter int VCS = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic [VCS-1:0]                in_valid,       // one-hot, the flit is stored at this edge
  input  logic [FLIT_BITS-1:0]          in_flit,

  output logic [VCS-1:0]                lane_valid,
  output logic [VCS-1:0][FLIT_BITS-1:0] lane_flit,
  output logic [VCS-1:0]                lane_head,
  output logic [VCS-1:0]                lane_tail,
  output logic [VCS-1:0][4:0]           lane_length,
  input  logic [VCS-1:0]                lane_pop,

  output logic [VCS-1:0]                lane_load,      // the lane takes next_flit at this edge
  output logic [VCS-1:0][FLIT_BITS-1:0] next_flit,

  output logic [VCS-1:0][7:0]           occupancy,      // flits held, a pop counted one cycle late
  output logic [VCS-1:0]                freed           // a flit left at the previous edge
);

  localparam int WORDS        = 64 / VCS;
  localparam int POINTER_BITS = $clog2(WORDS);
  // Reads come every other cycle and land a cycle later, so a lane popped every cycle from the SRAM
  // needs two holding words. With two VCs a read is chosen before the pops of its own cycle are
  // known, and some pop sequences then empty a lane whichever VC is read, so each VC has a third.
  localparam int HOLD_WORDS   = VCS == 2 ? 3 : 2;
  localparam int INDEX_BITS   = $clog2(HOLD_WORDS);
  localparam int WORD_BITS    = 2 * FLIT_BITS;

  // SHARED STATE
  logic                 write_slot;     // writes on alternate cycles, reads on the others
  logic                 write_from_stage;
  logic                 stage_valid;
  logic                 stage_vc;
  logic [WORD_BITS-1:0] stage_word;
  logic                 read_pending;   // read data is on the SRAM outputs this cycle
  logic                 read_vc;

  logic [WORD_BITS-1:0] read_data;

  // PER-VC STATE
  logic [VCS-1:0]                          first_valid;
  logic [VCS-1:0][FLIT_BITS-1:0]           first_flit;
  logic [VCS-1:0]                          second_valid;
  logic [VCS-1:0][FLIT_BITS-1:0]           second_flit;
  logic [VCS-1:0][HOLD_WORDS-1:0][WORD_BITS-1:0] hold_word;
  logic [VCS-1:0][HOLD_WORDS-1:0]          hold_low_used;
  logic [VCS-1:0][INDEX_BITS-1:0]          hold_head;
  logic [VCS-1:0][1:0]                     hold_count;
  logic [VCS-1:0][POINTER_BITS-1:0]        write_pointer;
  logic [VCS-1:0][POINTER_BITS-1:0]        read_pointer;
  logic [VCS-1:0][POINTER_BITS:0]          sram_words;
  logic [VCS-1:0][4:0]                     remaining;
  logic [VCS-1:0]                          popped;
  logic [VCS-1:0][7:0]                     held;

  // PER-VC DECISIONS
  logic [VCS-1:0] pair_full;
  logic [VCS-1:0] pair_to_hold;
  logic [VCS-1:0] pair_write;
  logic [VCS-1:0] pair_stage;
  logic [VCS-1:0] want_sram;
  logic [VCS-1:0] read_eligible;
  logic [VCS-1:0] read_here;
  logic [VCS-1:0] behind;

  // SRAM SCHEDULE
  // A pair that cannot go to its holding registers is written directly in a write slot when the
  // staging word is empty, otherwise it takes the staging word, which is written in the next slot.
  logic         write_issue;
  logic         write_vc;
  logic         read_issue;
  logic         read_choice;
  logic         stage_load;
  logic         stage_load_vc;


  if (VCS == 1) begin : gen_one_vc
    always_comb begin
      pair_write = '0;
      pair_stage = '0;
      if (write_slot && !stage_valid) begin
        pair_write[0] = want_sram[0];
      end else if (!stage_valid || write_slot) begin
        pair_stage[0] = want_sram[0];
      end
    end

    assign stage_load_vc = 1'b0;
    assign read_choice   = 1'b0;
  end else begin : gen_two_vcs
    always_comb begin
      pair_write = '0;
      pair_stage = '0;
      if (write_slot && !stage_valid) begin
        pair_write[0] = want_sram[0];
        pair_write[1] = want_sram[1] && !want_sram[0];
        pair_stage[1] = want_sram[1] && want_sram[0];
      end else if (!stage_valid || write_slot) begin
        pair_stage[0] = want_sram[0];
        pair_stage[1] = want_sram[1] && !want_sram[0];
      end
    end

    assign stage_load_vc = pair_stage[1];

    logic last_vc;
    logic prefer_vc;

    always_ff @(posedge clk) begin
      if (reset) begin
        last_vc <= 1'b0;
      end else if (|popped) begin
        last_vc <= popped[1];
      end
    end

    assign prefer_vc = |popped ? popped[1] : last_vc;

    // Reads go to the VC with fewer held words, then to the VC popped last, and only where a
    // holding word is sure to be free when the data arrives.
    assign read_choice = read_eligible[1] && (!read_eligible[0]
                         || hold_count[1] < hold_count[0]
                         || (hold_count[1] == hold_count[0] && prefer_vc));
  end

  assign stage_load = |pair_stage;

  assign write_issue = write_from_stage || |pair_write;
  assign write_vc    = write_from_stage ? stage_vc : pair_write[VCS-1] && VCS == 2;

  assign read_issue = !write_slot && |read_eligible;

  // SRAM
  logic [WORD_BITS-1:0]    write_word;
  logic [POINTER_BITS-1:0] write_address;
  logic [POINTER_BITS-1:0] read_address;
  logic [5:0]              sram_address;

  always_comb begin
    if (write_from_stage) begin
      write_word = stage_word;
    end else begin
      write_word = {second_flit[write_vc], first_flit[write_vc]};
    end
  end

  assign write_address = write_pointer[write_vc];
  assign read_address  = read_pointer[read_choice];
  assign sram_address  = write_issue ? 6'({write_vc, write_address}) : 6'({read_choice, read_address});

  rtr_sram u_sram (
    .clk        (clk),
    .enable     (write_issue || read_issue),
    .write      (write_issue),
    .address    (sram_address),
    .write_data (write_word),
    .read_data  (read_data)
  );

  // STAGING WORD
  logic stage_clk;

  rtr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= {second_flit[stage_load_vc], first_flit[stage_load_vc]};
  end

  // The staging word is written in the next cycle when that cycle is a write slot and the word
  // is still held. The choice is registered because it selects all 256 bits of write data.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot       <= 1'b1;
      write_from_stage <= 1'b0;
      stage_valid      <= 1'b0;
      stage_vc         <= 1'b0;
      read_pending     <= 1'b0;
      read_vc          <= 1'b0;
    end else begin
      write_slot       <= !write_slot;
      write_from_stage <= !write_slot && (stage_valid || stage_load);
      stage_valid      <= (stage_valid && !write_slot) || stage_load;
      if (stage_load) begin
        stage_vc <= stage_load_vc;
      end
      read_pending     <= read_issue;
      read_vc          <= read_choice;
    end
  end

  // VIRTUAL CHANNELS
  for (genvar vc = 0; vc < VCS; vc++) begin : gen_vc
    logic                 stage_holds;
    logic                 hold_empty;
    logic                 hold_room;
    logic [WORD_BITS-1:0] head_word;
    logic                 head_low_used;
    logic                 from_hold;
    logic                 from_read;
    logic                 from_first;
    logic                 from_input;
    logic                 candidate_valid;
    logic [FLIT_BITS-1:0] candidate_flit;
    logic                 candidate_head;
    logic                 candidate_tail;
    logic [4:0]           candidate_length;
    logic [4:0]           length_field;
    logic                 take;
    logic                 pair_leaves;
    logic                 first_load;
    logic                 second_load;
    logic                 push;
    logic                 push_low_used;
    logic                 release_head;
    logic [WORD_BITS-1:0] push_word;
    logic [2:0]           tail_sum;
    logic [INDEX_BITS-1:0] tail_index;
    logic [INDEX_BITS-1:0] head_after;
    logic [HOLD_WORDS-1:0] head_select;
    logic [HOLD_WORDS-1:0] tail_select;

    // OLDEST FLIT OUTSIDE THE LANE
    // Age order is holding words, the read in flight, SRAM and staging, then the pairing registers
    // and the arriving flit. Data in the SRAM or staging word blocks the younger sources.
    assign stage_holds   = stage_valid && stage_vc == 1'(vc);
    assign read_here[vc] = read_pending && read_vc == 1'(vc);
    assign hold_empty    = hold_count[vc] == 2'd0;
    assign hold_room     = hold_count[vc] < 2'(HOLD_WORDS);

    // The ring's head and tail are decoded to one-hot selects, so that no read passes the last of
    // three entries.
    assign tail_sum   = 3'(hold_head[vc]) + 3'(hold_count[vc]);
    assign tail_index = INDEX_BITS'(tail_sum >= 3'(HOLD_WORDS) ? tail_sum - 3'(HOLD_WORDS) : tail_sum);
    assign head_after = hold_head[vc] == INDEX_BITS'(HOLD_WORDS - 1) ? '0 : hold_head[vc] + 1'b1;

    for (genvar entry = 0; entry < HOLD_WORDS; entry++) begin : gen_select
      assign head_select[entry] = hold_head[vc] == INDEX_BITS'(entry);
      assign tail_select[entry] = tail_index == INDEX_BITS'(entry);
    end

    always_comb begin
      head_word     = '0;
      head_low_used = 1'b0;
      for (int entry = 0; entry < HOLD_WORDS; entry++) begin
        head_word     = head_word | ({WORD_BITS{head_select[entry]}} & hold_word[vc][entry]);
        head_low_used = head_low_used | (head_select[entry] & hold_low_used[vc][entry]);
      end
    end

    assign from_hold  = !hold_empty;
    assign from_read  = hold_empty && read_here[vc];
    assign from_first = hold_empty && !read_here[vc] && !behind[vc] && first_valid[vc];
    assign from_input = hold_empty && !read_here[vc] && !behind[vc] && !first_valid[vc] && in_valid[vc];

    assign candidate_valid = from_hold || from_read || from_first || from_input;

    always_comb begin
      if (from_hold) begin
        candidate_flit = head_low_used ? head_word[WORD_BITS-1:FLIT_BITS] : head_word[FLIT_BITS-1:0];
      end else if (from_read) begin
        candidate_flit = read_data[FLIT_BITS-1:0];
      end else if (from_first) begin
        candidate_flit = first_flit[vc];
      end else begin
        candidate_flit = in_flit;
      end
    end

    // OUTPUT FRAMING
    // Head and tail bits are not stored. They are framed again from the length field, which
    // gives the same result as the input framing because flits leave in order.
    assign length_field     = candidate_flit[LENGTH_MSB:LENGTH_LSB];
    assign candidate_head   = remaining[vc] == 5'd0;
    assign candidate_length = (length_field == 5'd0 || length_field > 5'(MAX_LENGTH)) ? 5'd1 : length_field;
    assign candidate_tail   = candidate_head ? candidate_length == 5'd1 : remaining[vc] == 5'd1;

    // The pop arrives late, so it only enables loads from sources chosen before it.
    assign take           = candidate_valid && (!lane_valid[vc] || lane_pop[vc]);
    assign lane_load[vc]  = take;
    assign next_flit[vc]  = candidate_flit;

    // PAIRING
    // A pair leaves the pairing registers one cycle after it forms, to its holding words when the
    // VC has nothing in the SRAM, else to the SRAM or the staging word. The second pairing
    // register lets that choice wait for a cycle, so that the late pop never reaches the SRAM.
    assign pair_full[vc]    = first_valid[vc] && second_valid[vc];
    assign pair_to_hold[vc] = pair_full[vc] && hold_room && !behind[vc] && !read_here[vc];
    assign want_sram[vc]    = pair_full[vc] && !pair_to_hold[vc];
    assign pair_leaves      = pair_to_hold[vc] || pair_write[vc] || pair_stage[vc];

    always_comb begin
      if (pair_full[vc]) begin
        first_load = in_valid[vc] && pair_leaves;
      end else if (first_valid[vc]) begin
        first_load = in_valid[vc] && from_first && take;
      end else begin
        first_load = in_valid[vc];
      end
    end

    assign second_load = in_valid[vc] && first_valid[vc] && !pair_full[vc];

    // HOLDING WORDS
    // A word arriving while the lane takes its first flit is kept with that half marked used.
    assign push          = read_here[vc] || pair_to_hold[vc];
    assign push_word     = read_here[vc] ? read_data : {second_flit[vc], first_flit[vc]};
    assign push_low_used = take && (from_read || from_first);
    assign release_head  = take && from_hold && head_low_used;

    assign read_eligible[vc] = sram_words[vc] != '0 && hold_room;

    // SRAM AND STAGING OCCUPANCY
    // Whether older flits wait in the SRAM or the staging word is kept in a flop, because it
    // selects the lane's source ahead of the route logic.
    logic                    write_here;
    logic                    read_issue_here;
    logic [POINTER_BITS:0]   sram_words_next;
    logic                    stage_holds_next;
    logic                    behind_stored;

    assign write_here       = write_issue && write_vc == 1'(vc);
    assign read_issue_here  = read_issue && read_choice == 1'(vc);
    assign sram_words_next  = sram_words[vc] + (POINTER_BITS + 1)'(write_here) - (POINTER_BITS + 1)'(read_issue_here);
    assign stage_holds_next = stage_load ? stage_load_vc == 1'(vc) : stage_holds && !write_slot;
    assign behind[vc]       = behind_stored;

    // REGISTERS
    logic lane_clk;
    logic first_clk;
    logic second_clk;

    rtr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    rtr_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rtr_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    logic [FLIT_BITS-1:0] lane_flit_stored;
    logic                 lane_head_stored;
    logic                 lane_tail_stored;
    logic [4:0]           lane_length_stored;
    logic [FLIT_BITS-1:0] first_stored;
    logic [FLIT_BITS-1:0] second_stored;

    always_ff @(posedge lane_clk) begin
      lane_flit_stored   <= candidate_flit;
      lane_length_stored <= candidate_length;
    end

    // The type bits reach the ejection port, so they are known from reset on.
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_head_stored <= 1'b0;
        lane_tail_stored <= 1'b0;
      end else if (take) begin
        lane_head_stored <= candidate_head;
        lane_tail_stored <= candidate_tail;
      end
    end

    always_ff @(posedge first_clk) begin
      first_stored <= in_flit;
    end

    always_ff @(posedge second_clk) begin
      second_stored <= in_flit;
    end

    assign lane_flit[vc]   = lane_flit_stored;
    assign lane_head[vc]   = lane_head_stored;
    assign lane_tail[vc]   = lane_tail_stored;
    assign lane_length[vc] = lane_length_stored;
    assign first_flit[vc]  = first_stored;
    assign second_flit[vc] = second_stored;

    for (genvar entry = 0; entry < HOLD_WORDS; entry++) begin : gen_hold
      logic                 hold_clk;
      logic [WORD_BITS-1:0] word_stored;

      rtr_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (push && tail_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        word_stored <= push_word;
      end

      assign hold_word[vc][entry] = word_stored;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[vc]    <= 1'b0;
        first_valid[vc]   <= 1'b0;
        second_valid[vc]  <= 1'b0;
        hold_low_used[vc] <= '0;
        hold_head[vc]     <= '0;
        hold_count[vc]    <= 2'd0;
        write_pointer[vc] <= '0;
        read_pointer[vc]  <= '0;
        sram_words[vc]    <= '0;
        behind_stored     <= 1'b0;
        remaining[vc]     <= 5'd0;
        popped[vc]        <= 1'b0;
        held[vc]          <= 8'd0;
      end else begin
        // LANE
        if (!lane_valid[vc] || lane_pop[vc]) begin
          lane_valid[vc] <= candidate_valid;
        end
        if (take) begin
          remaining[vc] <= candidate_head ? candidate_length - 5'd1 : remaining[vc] - 5'd1;
        end

        // PAIRING REGISTERS
        if (pair_full[vc]) begin
          if (pair_leaves) begin
            first_valid[vc]  <= in_valid[vc];
            second_valid[vc] <= 1'b0;
          end
        end else if (first_valid[vc]) begin
          if (from_first && take) begin
            first_valid[vc] <= in_valid[vc];
          end else begin
            second_valid[vc] <= in_valid[vc];
          end
        end else begin
          first_valid[vc] <= in_valid[vc] && !(from_input && take);
        end

        // HOLDING WORDS
        for (int entry = 0; entry < HOLD_WORDS; entry++) begin
          if (push && tail_select[entry]) begin
            hold_low_used[vc][entry] <= push_low_used;
          end
          if (take && from_hold && !head_low_used && head_select[entry]) begin
            hold_low_used[vc][entry] <= 1'b1;
          end
        end
        if (release_head) begin
          hold_head[vc] <= head_after;
        end
        hold_count[vc] <= hold_count[vc] + 2'(push) - 2'(release_head);

        // SRAM POINTERS
        if (write_here) begin
          write_pointer[vc] <= write_pointer[vc] + 1'b1;
        end
        if (read_issue_here) begin
          read_pointer[vc] <= read_pointer[vc] + 1'b1;
        end
        sram_words[vc] <= sram_words_next;
        behind_stored  <= sram_words_next != '0 || stage_holds_next;

        // ACCOUNTING
        popped[vc] <= lane_valid[vc] && lane_pop[vc];
        held[vc]   <= held[vc] + 8'(in_valid[vc]) - 8'(popped[vc]);
      end
    end
  end

  assign occupancy = held;
  assign freed     = popped;

endmodule
