module rtr_tb_host (
  input  logic         core_clk,
  output logic         inj_valid,
  output logic [127:0] inj_flit,
  output logic [1:0]   inj_type,
  input  logic         inj_ready,
  input  logic         ej_valid,
  input  logic [127:0] ej_flit,
  input  logic [1:0]   ej_type,
  output logic         ej_ready
);
  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;
  import rtr_tb_env::*;

  // INJECTION STATE
  packet current = null;
  int index = 0;
  int last_accept = -1;                 // edge of the latest transfer
  int first_accept = -1;                // edge of the first transfer since cleared

  // EJECTION STATE
  bit waiting = 0;
  bit [127:0] waiting_flit = '0;
  bit [1:0] waiting_type = '0;

  initial begin
    inj_valid = 0;
    inj_flit = '0;
    inj_type = '0;
    ej_ready = 0;
  end

  // INJECTION
  always @(posedge core_clk) begin
    if (judge && $isunknown(inj_ready))
      fail("inj_ready unknown");

    // transfer at this edge
    if (inj_valid && inj_ready === 1'b1) begin
      last_accept = cycle;
      if (first_accept < 0)
        first_accept = cycle;
      if (current == null) begin
        fail("bench: injection transfer with no packet");
      end else begin
        count_event(CNT_INJ_FLITS);
        if (index == 0)
          head_sent(current, cycle - 1);
        flit_sent(current, index, cycle - 1);
        index++;
        if (index == current.data.size()) begin
          if (inj_queue.size() != 0 && inj_queue[0] == current)
            void'(inj_queue.pop_front());
          current = null;
        end
      end
    end

    // A core reset discards a packet whose head was taken, so the host
    // starts over with its next packet.
    if (current != null && (inj_queue.size() == 0 || inj_queue[0] != current))
      current = null;
    if (current != null && current.state == LOST && core_in_reset) begin
      void'(inj_queue.pop_front());
      current = null;
    end

    // next offer, without gaps once a head is taken
    if (current == null && inj_queue.size() != 0 && $urandom_range(0, 99) >= inj_gap_percent) begin
      current = inj_queue[0];
      index = 0;
    end
    if (current != null) begin
      inj_valid <= 1;
      inj_flit <= current.data[index];
      inj_type <= current.sent_type[index];
    end else begin
      inj_valid <= 0;
      inj_flit <= {$urandom, $urandom, $urandom, $urandom};
      inj_type <= 2'($urandom);
    end
  end

  // EJECTION
  // ej_valid and the data hold until taken, so a refused flit must be seen
  // again unchanged.
  always @(posedge core_clk) begin
    if (core_in_reset)
      waiting = 0;
    if (judge && $isunknown(ej_valid)) begin
      fail("ej_valid unknown");
    end else if (judge && ej_valid === 1'b1) begin
      if ($isunknown(ej_flit) || $isunknown(ej_type))
        fail("ej: unknown bits in a valid flit");
      if (waiting && (ej_flit !== waiting_flit || ej_type !== waiting_type))
        fail("ej: flit changed before it was taken");
      if (ej_ready) begin
        count_event(CNT_EJ_FLITS);
        out_flit(HOST, 1'b0, ej_type[1], ej_type[0], ej_flit, cycle - 1);
        waiting = 0;
      end else begin
        waiting = 1;
        waiting_flit = ej_flit;
        waiting_type = ej_type;
      end
    end else if (judge && waiting) begin
      fail("ej_valid fell before the flit was taken");
      waiting = 0;
    end
    ej_ready <= $urandom_range(0, 99) < ej_ready_percent;
  end

endmodule
