module rtr_tb_link #(
  parameter int LINK = 0
) (
  input  logic         core_clk,
  output logic         rx_valid,
  output logic [127:0] rx_flit,
  output logic [2:0]   rx_side,
  output logic         rx_up,
  input  logic [1:0]   rx_credit,
  input  logic         tx_valid,
  input  logic [127:0] tx_flit,
  input  logic [2:0]   tx_side,
  output logic [1:0]   tx_credit,
  output logic         tx_up
);
  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;
  import rtr_tb_env::*;

  // SENDER STATE
  // The partner is the neighbour's transmitter into rx_<link>. Its counters
  // are zero while the link is down, and a head waits for credits covering
  // the whole packet.
  int credits[2] = '{0, 0};
  int credits_since_up[2] = '{0, 0};
  packet current = null;
  int index = 0;
  int last_vc = 0;
  int rx_down_cycle = -100;
  int rx_up_cycle = 0;
  bit advertise_check = 0;
  int advertise_deadline = 0;

  // RECEIVER STATE
  // The partner is the neighbour's receive buffer behind tx_<link>, 64
  // entries a VC.
  int given[2] = '{0, 0};
  int taken[2] = '{0, 0};
  int owed[2] = '{0, 0};
  int held[2] = '{0, 0};
  int release_at[2][$];
  bit pulse_last[2] = '{0, 0};
  int tx_down_cycle = -100;
  int tx_up_cycle = 0;

  initial begin
    rx_valid = 0;
    rx_flit = '0;
    rx_side = '0;
    rx_up = 0;
    tx_credit = '0;
    tx_up = 0;
  end

  // CREDITS FROM THE ROUTER
  function automatic void take_credits();
    for (int vc = 0; vc < 2; vc++) begin
      if (judge && $isunknown(rx_credit[vc])) begin
        fail($sformatf("rx_%s_credit[%0d] unknown", port_name(LINK), vc));
      end else if (judge && rx_credit[vc] === 1'b1) begin
        // The credit outputs act on ENABLE two edges after it changes.
        if (!(enabled && cycle >= enable_edge + 3) && !(!enabled && cycle <= disable_edge + 2))
          fail($sformatf("rx_%s_credit[%0d] while ENABLE is 0", port_name(LINK), vc));
        if (rx_up) begin
          credits[vc]++;
          credits_since_up[vc]++;
          if (!rx_credit_sum_only[LINK] && credits[vc] > VC_CREDITS)
            fail($sformatf("rx_%s: VC%0d credits exceed %0d", port_name(LINK), vc, VC_CREDITS));
          if (rx_credit_sum_only[LINK] && credits[0] + credits[1] > 2 * VC_CREDITS)
            fail($sformatf("rx_%s: credits exceed %0d", port_name(LINK), 2 * VC_CREDITS));
        end else if (cycle - 1 - rx_down_cycle >= 2) begin
          fail($sformatf("rx_%s_credit[%0d] while rx_up is low", port_name(LINK), vc));
        end
      end
    end
    rx_credits_seen[LINK][0] = credits[0];
    rx_credits_seen[LINK][1] = credits[1];

    // The router advertises every free entry, one a VC a cycle, starting
    // within 4 cycles of the link rising or the core leaving reset, and two
    // edges after ENABLE is set, whichever is last.
    if (advertise_check && rx_up && !core_in_reset && enabled) begin
      advertise_deadline = ((core_run_edge > rx_up_cycle) ? core_run_edge : rx_up_cycle) + 5;
      if (enable_edge + 3 > advertise_deadline)
        advertise_deadline = enable_edge + 3;
      for (int vc = 0; vc < 2; vc++) begin
        if (cycle == advertise_deadline && credits_since_up[vc] == 0)
          fail($sformatf("rx_%s: no credit on VC%0d within 4 cycles of link up, reset or enable", port_name(LINK), vc));
        if (cycle == advertise_deadline + VC_CREDITS - 1 && credits_since_up[vc] < VC_CREDITS)
          fail($sformatf("rx_%s: VC%0d advertised %0d credits in 64 cycles", port_name(LINK), vc, credits_since_up[vc]));
      end
      if (cycle >= advertise_deadline + VC_CREDITS - 1)
        advertise_check = 0;
    end
  endfunction

  // SENDER
  always @(posedge core_clk) begin
    bit send;
    int vc;
    packet candidate;
    take_credits();
    send = 0;
    if (!rx_up_request[LINK] && rx_up) begin
      rx_up <= 0;
      rx_valid <= 0;
      rx_down_cycle = cycle;
      credits = '{0, 0};
      advertise_check = 0;
      if (current != null) begin
        if (!current.headless) begin
          if (core_in_reset || current.overrun || rx_undefined[LINK])
            set_lost(current, cycle + 8);
          else
            rx_cut(current, index);
        end
        link_queue[LINK][current.src_vc].pop_front();
        current = null;
      end
    end else if (rx_up_request[LINK] && !rx_up) begin
      rx_up <= 1;
      rx_valid <= 0;
      rx_up_cycle = cycle;
      credits = '{0, 0};
      credits_since_up = '{0, 0};
      // Check the advertisement only when nothing of ours is left inside.
      advertise_check = !rx_undefined[LINK] && !rx_credit_sum_only[LINK] && open_from_link();
    end else if (rx_up) begin
      if (current == null) begin
        for (int i = 1; i <= 2; i++) begin
          vc = (last_vc + i) % 2;
          if (current == null && link_queue[LINK][vc].size() != 0) begin
            candidate = link_queue[LINK][vc][0];
            if (credits[vc] >= candidate.data.size() || candidate.overrun) begin
              current = candidate;
              index = 0;
              last_vc = vc;
            end
          end
        end
      end
      if (current != null) begin
        vc = int'(current.sent_vc[index]);
        if ($urandom_range(0, 99) >= rx_gap_percent[LINK] && (credits[vc] > 0 || current.overrun))
          send = 1;
      end
      if (send) begin
        rx_valid <= 1;
        rx_flit <= current.data[index];
        rx_side <= {current.sent_vc[index], current.sent_type[index]};
        if (credits[vc] > 0)
          credits[vc]--;
        count_event(CNT_RX_FLITS + LINK);
        if (index == 0)
          head_sent(current, cycle);
        flit_sent(current, index, cycle);
        index++;
        if (index == current.data.size()) begin
          link_queue[LINK][current.src_vc].pop_front();
          current = null;
        end
      end else begin
        rx_valid <= 0;
        rx_flit <= {$urandom, $urandom, $urandom, $urandom};
        rx_side <= 3'($urandom);
      end
    end else begin
      // The router must ignore rx_valid while rx_up is low, so drive noise.
      rx_valid <= 1'($urandom_range(0, 1));
      rx_flit <= {$urandom, $urandom, $urandom, $urandom};
      rx_side <= 3'($urandom);
    end
  end

  function automatic bit open_from_link();
    foreach (packets[id])
      if (packets[id].src == LINK && (packets[id].state == SENDING || packets[id].state == INSIDE ||
                                      packets[id].state == ARRIVING))
        return 0;
    return 1;
  endfunction

  // RECEIVER
  always @(posedge core_clk) begin
    int usable;
    int vc;

    // flit of the cycle that just ended
    if (judge && $isunknown(tx_valid)) begin
      fail($sformatf("tx_%s_valid unknown", port_name(LINK)));
    end else if (judge && tx_valid === 1'b1) begin
      count_event(CNT_TX_FLITS + LINK);
      vc = int'(tx_side[2]);
      if ($isunknown(tx_side) || $isunknown(tx_flit)) begin
        fail($sformatf("tx_%s: unknown bits in a valid flit", port_name(LINK)));
      end else if (tx_up) begin
        usable = given[vc] - (pulse_last[vc] ? 1 : 0);
        if (taken[vc] >= usable)
          fail($sformatf("tx_%s: flit on VC%0d without a credit (overflow at the partner)", port_name(LINK), vc));
        taken[vc]++;
        held[vc]++;
        release_at[vc].push_back(cycle + tx_credit_delay[LINK] + $urandom_range(0, tx_credit_jitter[LINK]));
        out_flit(LINK, tx_side[2], tx_side[1], tx_side[0], tx_flit, cycle - 1);
      end else if (cycle - 1 - tx_down_cycle < 2) begin
        out_flit_dropped(LINK, tx_side[1], tx_flit, cycle - 1);
      end else begin
        fail($sformatf("tx_%s_valid while tx_up is low", port_name(LINK)));
      end
    end

    // entries leave the partner buffer
    for (int c = 0; c < 2; c++) begin
      while (!tx_credit_hold[LINK] && !tx_release_hold[LINK] && release_at[c].size() != 0 &&
             release_at[c][0] <= cycle) begin
        void'(release_at[c].pop_front());
        held[c]--;
        if (tx_up)
          owed[c]++;
      end
    end

    // link state
    if (tx_up_request[LINK] && !tx_up) begin
      tx_up <= 1;
      tx_up_cycle = cycle;
      given = '{0, 0};
      taken = '{0, 0};
      owed[0] = VC_CREDITS - held[0];
      owed[1] = VC_CREDITS - held[1];
    end else if (!tx_up_request[LINK] && tx_up) begin
      tx_up <= 0;
      tx_down_cycle = cycle;
      owed = '{0, 0};
      out_cut(LINK, cycle);
    end

    // Credit pulses, one a VC a cycle. The partner's receiver sees its rx_up
    // rise no earlier than our tx_up, so it pays from two cycles after it.
    for (int c = 0; c < 2; c++) begin
      pulse_last[c] = 0;
      if (tx_up && tx_up_request[LINK] && cycle >= tx_up_cycle + tx_credit_start[LINK] && owed[c] > 0 &&
          !tx_credit_hold[LINK]) begin
        tx_credit[c] <= 1;
        owed[c]--;
        given[c]++;
        pulse_last[c] = 1;
      end else begin
        tx_credit[c] <= 0;
      end
    end
  end

endmodule
