// Scan shift bench for the gate netlist of rtr_core.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;      // chain 15 is on cfg_clk
  localparam int PATTERN_BITS = 1024;
  localparam int RUN_BITS = 32;         // pattern alternates 0011 runs and random runs of this size
  localparam int SETTLE = 64;           // flush pulses over which scan_out must stay constant

  // PORTS
  logic              core_clk = 0;
  logic              cfg_clk = 0;
  logic              scan_en = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [1:0]        rx_credit[8];
  logic              tx_valid[8];
  logic [127:0]      tx_flit[8];
  logic [2:0]        tx_side[8];
  logic              inj_ready;
  logic              ej_valid;
  logic [127:0]      ej_flit;
  logic [1:0]        ej_type;
  logic              axi_awready;
  logic              axi_wready;
  logic              axi_bvalid;
  logic [1:0]        axi_bresp;
  logic              axi_arready;
  logic              axi_rvalid;
  logic [31:0]       axi_rdata;
  logic [1:0]        axi_rresp;

  // DESIGN
  // Every input other than the clocks and scan_en is held low, and the resets are held inactive.
  rtr_core dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (1'b1),
    .cfg_rst_n    (1'b1),
    .rx_xp_valid  (1'b0), .rx_xp_flit (128'd0), .rx_xp_side (3'd0), .rx_xp_up (1'b0), .rx_xp_credit (rx_credit[0]),
    .rx_xm_valid  (1'b0), .rx_xm_flit (128'd0), .rx_xm_side (3'd0), .rx_xm_up (1'b0), .rx_xm_credit (rx_credit[1]),
    .rx_yp_valid  (1'b0), .rx_yp_flit (128'd0), .rx_yp_side (3'd0), .rx_yp_up (1'b0), .rx_yp_credit (rx_credit[2]),
    .rx_ym_valid  (1'b0), .rx_ym_flit (128'd0), .rx_ym_side (3'd0), .rx_ym_up (1'b0), .rx_ym_credit (rx_credit[3]),
    .rx_zp_valid  (1'b0), .rx_zp_flit (128'd0), .rx_zp_side (3'd0), .rx_zp_up (1'b0), .rx_zp_credit (rx_credit[4]),
    .rx_zm_valid  (1'b0), .rx_zm_flit (128'd0), .rx_zm_side (3'd0), .rx_zm_up (1'b0), .rx_zm_credit (rx_credit[5]),
    .rx_wp_valid  (1'b0), .rx_wp_flit (128'd0), .rx_wp_side (3'd0), .rx_wp_up (1'b0), .rx_wp_credit (rx_credit[6]),
    .rx_wm_valid  (1'b0), .rx_wm_flit (128'd0), .rx_wm_side (3'd0), .rx_wm_up (1'b0), .rx_wm_credit (rx_credit[7]),
    .tx_xp_valid  (tx_valid[0]), .tx_xp_flit (tx_flit[0]), .tx_xp_side (tx_side[0]), .tx_xp_credit (2'd0), .tx_xp_up (1'b0),
    .tx_xm_valid  (tx_valid[1]), .tx_xm_flit (tx_flit[1]), .tx_xm_side (tx_side[1]), .tx_xm_credit (2'd0), .tx_xm_up (1'b0),
    .tx_yp_valid  (tx_valid[2]), .tx_yp_flit (tx_flit[2]), .tx_yp_side (tx_side[2]), .tx_yp_credit (2'd0), .tx_yp_up (1'b0),
    .tx_ym_valid  (tx_valid[3]), .tx_ym_flit (tx_flit[3]), .tx_ym_side (tx_side[3]), .tx_ym_credit (2'd0), .tx_ym_up (1'b0),
    .tx_zp_valid  (tx_valid[4]), .tx_zp_flit (tx_flit[4]), .tx_zp_side (tx_side[4]), .tx_zp_credit (2'd0), .tx_zp_up (1'b0),
    .tx_zm_valid  (tx_valid[5]), .tx_zm_flit (tx_flit[5]), .tx_zm_side (tx_side[5]), .tx_zm_credit (2'd0), .tx_zm_up (1'b0),
    .tx_wp_valid  (tx_valid[6]), .tx_wp_flit (tx_flit[6]), .tx_wp_side (tx_side[6]), .tx_wp_credit (2'd0), .tx_wp_up (1'b0),
    .tx_wm_valid  (tx_valid[7]), .tx_wm_flit (tx_flit[7]), .tx_wm_side (tx_side[7]), .tx_wm_credit (2'd0), .tx_wm_up (1'b0),
    .inj_valid    (1'b0),
    .inj_flit     (128'd0),
    .inj_type     (2'd0),
    .inj_ready    (inj_ready),
    .ej_valid     (ej_valid),
    .ej_flit      (ej_flit),
    .ej_type      (ej_type),
    .ej_ready     (1'b0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (12'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b0),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (12'd0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b0),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT STATE
  int  max_length = 40000;
  int  length[CHAINS];                  // pulses from scan_in to scan_out, 0 until found
  bit  inverted[CHAINS];                // scan_out is the complement of the bit shifted in
  int  errors[CHAINS];
  int  first_error[CHAINS];
  bit  shifted[CHAINS][$];              // bits each chain has taken, oldest first
  bit  core_enable = 1;
  bit  cfg_enable = 1;
  int  pulses = 0;

  function automatic bit clocked(int chain);
    return chain < CORE_CHAINS ? core_enable : cfg_enable;
  endfunction

  // One shift clock at 100 MHz. Both clocks rise in the same step, as they do in shift mode.
  task automatic pulse(logic [CHAINS-1:0] bits);
    scan_in = bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clocked(chain)) begin
        shifted[chain].push_back(bits[chain]);
      end
    end
    #5;
    core_clk = core_enable;
    cfg_clk = cfg_enable;
    #5;
    core_clk = 0;
    cfg_clk = 0;
    pulses++;
  endtask

  // A chain of length L shows at scan_out the bit it took L pulses ago, or its complement.
  function automatic void check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int taken = shifted[chain].size();
      bit expected;
      if (length[chain] == 0 || taken < length[chain]) continue;
      expected = shifted[chain][taken - length[chain]] ^ inverted[chain];
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) begin
          first_error[chain] = pulses;
        end
        errors[chain]++;
      end
    end
  endfunction

  // PATTERN
  // Each chain gets its own stream: runs of 0011 alternate with runs from a 32-bit LFSR.
  bit [31:0] lfsr[CHAINS];

  function automatic logic [CHAINS-1:0] pattern(int index);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((index / RUN_BITS) % 2 == 0) begin
        bits[chain] = ((index + chain) % 4) >= 2;
      end else begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
      end
    end
    return bits;
  endfunction

  task automatic shift_pattern(int count);
    for (int index = 0; index < count; index++) begin
      pulse(pattern(index));
      check();
    end
  endtask

  // SEQUENCE
  initial begin
    logic [CHAINS-1:0] settled;
    logic [CHAINS-1:0] found;
    int longest = 0;
    int failures = 0;

    void'($value$plusargs("max_length=%d", max_length));
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    end
    scan_en = 1;
    #10;

    // Flush with zeros. What a chain then shows at scan_out is its polarity.
    settled = '1;
    for (int index = 0; index < max_length; index++) begin
      pulse('0);
      if (index == max_length - SETTLE) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          inverted[chain] = scan_out[chain];
        end
      end else if (index > max_length - SETTLE) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (scan_out[chain] !== inverted[chain]) begin
            settled[chain] = 0;
          end
        end
      end
    end

    // Shift ones until each chain's scan_out turns. The pulse count is the chain's length.
    found = '0;
    for (int count = 1; count <= max_length && (found | ~settled) != '1; count++) begin
      pulse('1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && settled[chain] && scan_out[chain] !== inverted[chain]) begin
          found[chain] = 1;
          length[chain] = count;
          longest = count > longest ? count : longest;
        end
      end
    end

    // Pattern with both clocks, then with each clock alone, in which the other domain's chains
    // must hold still.
    shift_pattern(longest + PATTERN_BITS);
    cfg_enable = 0;
    shift_pattern(longest + PATTERN_BITS);
    cfg_enable = 1;
    core_enable = 0;
    shift_pattern(longest + PATTERN_BITS);
    core_enable = 1;

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock;
      string result;
      clock = chain < CORE_CHAINS ? "core_clk" : "cfg_clk";
      if (!settled[chain]) begin
        result = "FAIL scan_out does not settle after a flush";
      end else if (length[chain] == 0) begin
        result = $sformatf("FAIL no bit reaches scan_out within %0d pulses", max_length);
      end else if (errors[chain] != 0) begin
        result = $sformatf("FAIL %0d wrong bits, first at pulse %0d", errors[chain], first_error[chain]);
      end else begin
        result = "PASS";
      end
      if (result != "PASS") failures++;
      $display("scan chain %2d  %-8s  length %5d  %-9s  %s", chain, clock, length[chain],
               inverted[chain] ? "inverted" : "true", result);
    end
    $display("scan shift: %0d pulses, %0d of %0d chains failed", pulses, failures, CHAINS);
    if (failures != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
