  // TIED READ SLOT
  // rx_yp carries single-flit packets in the order of the arrival string, one character a cycle:
  // VC0 packets go straight to tx_ym and VC1 packets turn toward tx_zp. Both outputs come up again
  // with no credits and the Y to Z turn path is filled from rx_ym, so each credit that a partner
  // pays moves exactly one flit, and the pop string gives the VC popped in each cycle. In the 22nd
  // cycle the buffer has a read slot with two holding words and SRAM data on both VCs, no pop in
  // the cycle before, and VC1 popped last, so the read must go to VC1. VC0's lane is then empty in
  // the 31st cycle and tx_ym idles once, which the cycle model checks.
  string tied_arrivals = "00000001111111101011.0.110";
  string tied_pops     = "..........0...1...01.11000000000";

  task automatic tied_read_slot();
    packet p;
    int index;

    // outputs up again without credits
    tx_credit_hold[LINK_YM] = 1;
    tx_credit_hold[LINK_ZP] = 1;
    tx_up_request[LINK_YM] = 0;
    tx_up_request[LINK_ZP] = 0;
    repeat (10) @(posedge core_clk);
    tx_up_request[LINK_YM] = 1;
    tx_up_request[LINK_ZP] = 1;
    repeat (10) @(posedge core_clk);

    // turn queue Y and turn buffer Z
    repeat (6)
      void'(send(LINK_YM, LINK_ZP, 1));
    repeat (58) @(posedge core_clk);

    // The first flit must reach the queue in a write slot, as in the starved lane case.
    if ((cycle - core_run_edge) % 2 == 0)
      @(posedge core_clk);

    // A packet queued at a step reaches the queue two steps later. A tx_ym credit released at a
    // step pops VC0 three steps later, and a tx_zp credit pops VC1 six steps later through the
    // full turn path, so all three strings are read six steps ahead of the queue.
    for (int step = 0; step < tied_pops.len() + 3; step++) begin
      @(negedge core_clk);
      index = step - 4;
      if (index >= 0 && index < tied_arrivals.len() && tied_arrivals[index] == "0") begin
        p = build(LINK_YP, LINK_YM, 1, 0);
        force_vc(p, 0);
        queue_packet(p);
      end else if (index >= 0 && index < tied_arrivals.len() && tied_arrivals[index] == "1") begin
        p = build(LINK_YP, LINK_ZP, 1, 1);
        force_vc(p, 1);
        queue_packet(p);
      end
      index = step - 3;
      tx_credit_hold[LINK_YM] = !(index >= 0 && index < tied_pops.len() && tied_pops[index] == "0");
      tx_credit_hold[LINK_ZP] = !(step < tied_pops.len() && tied_pops[step] == "1");
    end

    tx_credit_hold[LINK_YM] = 0;
    tx_credit_hold[LINK_ZP] = 0;
    wait_idle();
  endtask
