// Four-state bench: no control output of rtr_core is unknown once the resets have acted.
module rtr_xstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 12;     // core_clk cycles with both resets low
  localparam int FIRST_CHECK = 8;       // core_clk edge after which both resets have acted
  localparam int RUN_CYCLES = 50;       // core_clk cycles after the release

  // CLOCKS AND RESETS
  // cfg_clk rises with every other core_clk edge, both set in one step.
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  int   edges = 0;

  initial forever begin
    #0.5;
    core_clk = 1;
    cfg_clk = !cfg_clk;
    edges++;
    #0.5;
    core_clk = 0;
  end

  // PORTS
  // Links are up with no traffic and no credits, the host takes every flit and the AXI master
  // takes every response.
  logic         rx_valid[8];
  logic [127:0] rx_flit[8];
  logic [2:0]   rx_side[8];
  logic         rx_up[8];
  logic [1:0]   rx_credit[8];
  logic         tx_valid[8];
  logic [127:0] tx_flit[8];
  logic [2:0]   tx_side[8];
  logic [1:0]   tx_credit[8];
  logic         tx_up[8];
  logic         inj_valid = 0;
  logic [127:0] inj_flit = '0;
  logic [1:0]   inj_type = '0;
  logic         inj_ready;
  logic         ej_valid;
  logic [127:0] ej_flit;
  logic [1:0]   ej_type;
  logic         ej_ready = 1;
  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  initial begin
    for (int link = 0; link < 8; link++) begin
      rx_valid[link] = 0;
      rx_flit[link] = '0;
      rx_side[link] = '0;
      rx_up[link] = 1;
      tx_credit[link] = '0;
      tx_up[link] = 1;
    end
  end

  // DESIGN
  rtr_core dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .rx_xp_valid  (rx_valid[0]), .rx_xp_flit (rx_flit[0]), .rx_xp_side (rx_side[0]), .rx_xp_up (rx_up[0]), .rx_xp_credit (rx_credit[0]),
    .rx_xm_valid  (rx_valid[1]), .rx_xm_flit (rx_flit[1]), .rx_xm_side (rx_side[1]), .rx_xm_up (rx_up[1]), .rx_xm_credit (rx_credit[1]),
    .rx_yp_valid  (rx_valid[2]), .rx_yp_flit (rx_flit[2]), .rx_yp_side (rx_side[2]), .rx_yp_up (rx_up[2]), .rx_yp_credit (rx_credit[2]),
    .rx_ym_valid  (rx_valid[3]), .rx_ym_flit (rx_flit[3]), .rx_ym_side (rx_side[3]), .rx_ym_up (rx_up[3]), .rx_ym_credit (rx_credit[3]),
    .rx_zp_valid  (rx_valid[4]), .rx_zp_flit (rx_flit[4]), .rx_zp_side (rx_side[4]), .rx_zp_up (rx_up[4]), .rx_zp_credit (rx_credit[4]),
    .rx_zm_valid  (rx_valid[5]), .rx_zm_flit (rx_flit[5]), .rx_zm_side (rx_side[5]), .rx_zm_up (rx_up[5]), .rx_zm_credit (rx_credit[5]),
    .rx_wp_valid  (rx_valid[6]), .rx_wp_flit (rx_flit[6]), .rx_wp_side (rx_side[6]), .rx_wp_up (rx_up[6]), .rx_wp_credit (rx_credit[6]),
    .rx_wm_valid  (rx_valid[7]), .rx_wm_flit (rx_flit[7]), .rx_wm_side (rx_side[7]), .rx_wm_up (rx_up[7]), .rx_wm_credit (rx_credit[7]),
    .tx_xp_valid  (tx_valid[0]), .tx_xp_flit (tx_flit[0]), .tx_xp_side (tx_side[0]), .tx_xp_credit (tx_credit[0]), .tx_xp_up (tx_up[0]),
    .tx_xm_valid  (tx_valid[1]), .tx_xm_flit (tx_flit[1]), .tx_xm_side (tx_side[1]), .tx_xm_credit (tx_credit[1]), .tx_xm_up (tx_up[1]),
    .tx_yp_valid  (tx_valid[2]), .tx_yp_flit (tx_flit[2]), .tx_yp_side (tx_side[2]), .tx_yp_credit (tx_credit[2]), .tx_yp_up (tx_up[2]),
    .tx_ym_valid  (tx_valid[3]), .tx_ym_flit (tx_flit[3]), .tx_ym_side (tx_side[3]), .tx_ym_credit (tx_credit[3]), .tx_ym_up (tx_up[3]),
    .tx_zp_valid  (tx_valid[4]), .tx_zp_flit (tx_flit[4]), .tx_zp_side (tx_side[4]), .tx_zp_credit (tx_credit[4]), .tx_zp_up (tx_up[4]),
    .tx_zm_valid  (tx_valid[5]), .tx_zm_flit (tx_flit[5]), .tx_zm_side (tx_side[5]), .tx_zm_credit (tx_credit[5]), .tx_zm_up (tx_up[5]),
    .tx_wp_valid  (tx_valid[6]), .tx_wp_flit (tx_flit[6]), .tx_wp_side (tx_side[6]), .tx_wp_credit (tx_credit[6]), .tx_wp_up (tx_up[6]),
    .tx_wm_valid  (tx_valid[7]), .tx_wm_flit (tx_flit[7]), .tx_wm_side (tx_side[7]), .tx_wm_credit (tx_credit[7]), .tx_wm_up (tx_up[7]),
    .inj_valid    (inj_valid),
    .inj_flit     (inj_flit),
    .inj_type     (inj_type),
    .inj_ready    (inj_ready),
    .ej_valid     (ej_valid),
    .ej_flit      (ej_flit),
    .ej_type      (ej_type),
    .ej_ready     (ej_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  // Every output but the flit and read data buses, as one vector with the name of each bit.
  localparam int CONTROL_BITS = 8 * (2 + 1 + 3) + 1 + 1 + 2 + 3 + 1 + 2 + 1 + 2 + 16;

  string control_name[CONTROL_BITS];
  logic  control[CONTROL_BITS];
  string link_name[8] = '{"xp", "xm", "yp", "ym", "zp", "zm", "wp", "wm"};

  function automatic void sample();
    int index = 0;
    for (int link = 0; link < 8; link++) begin
      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        control_name[index] = $sformatf("rx_%s_credit[%0d]", link_name[link], bit_index);
        control[index++] = rx_credit[link][bit_index];
      end
      control_name[index] = $sformatf("tx_%s_valid", link_name[link]);
      control[index++] = tx_valid[link];
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        control_name[index] = $sformatf("tx_%s_side[%0d]", link_name[link], bit_index);
        control[index++] = tx_side[link][bit_index];
      end
    end
    control_name[index] = "inj_ready";
    control[index++] = inj_ready;
    control_name[index] = "ej_valid";
    control[index++] = ej_valid;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      control_name[index] = $sformatf("ej_type[%0d]", bit_index);
      control[index++] = ej_type[bit_index];
    end
    control_name[index] = "axi_awready";
    control[index++] = axi_awready;
    control_name[index] = "axi_wready";
    control[index++] = axi_wready;
    control_name[index] = "axi_arready";
    control[index++] = axi_arready;
    control_name[index] = "axi_bvalid";
    control[index++] = axi_bvalid;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      control_name[index] = $sformatf("axi_bresp[%0d]", bit_index);
      control[index++] = axi_bresp[bit_index];
    end
    control_name[index] = "axi_rvalid";
    control[index++] = axi_rvalid;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      control_name[index] = $sformatf("axi_rresp[%0d]", bit_index);
      control[index++] = axi_rresp[bit_index];
    end
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      control_name[index] = $sformatf("scan_out[%0d]", bit_index);
      control[index++] = scan_out[bit_index];
    end
  endfunction

  // CHECK
  // Outputs are sampled in the middle of each core_clk cycle.
  int unknown_bits = 0;
  int samples = 0;
  bit reported[CONTROL_BITS];

  always @(negedge core_clk) begin
    if (edges >= FIRST_CHECK) begin
      sample();
      samples++;
      for (int index = 0; index < CONTROL_BITS; index++) begin
        if ($isunknown(control[index])) begin
          unknown_bits++;
          if (!reported[index]) begin
            reported[index] = 1;
            $display("unknown %s = %b after core_clk edge %0d", control_name[index], control[index], edges);
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1;
    cfg_rst_n = 1;
    repeat (RUN_CYCLES) @(posedge core_clk);
    #0.7;
    $display("xstate: not checked: flit buses, axi_rdata, and edges before %0d, where a reset may not have acted yet", FIRST_CHECK);
    if (samples == 0) begin
      $error("xstate FAIL: no output was sampled");
    end else if (unknown_bits != 0) begin
      $error("xstate FAIL: %0d unknown control bits over %0d samples of %0d outputs", unknown_bits, samples, CONTROL_BITS);
    end else begin
      $display("xstate PASS: %0d control bits known at all %0d samples from core_clk edge %0d", CONTROL_BITS, samples, FIRST_CHECK);
    end
    $finish;
  end

endmodule
