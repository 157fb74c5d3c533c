module rtr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;
  import rtr_ref_cfg::*;
  import rtr_tb_env::*;

  // CONFIGURATIONS
  // Ring sizes 5 to 8. Each places the node next to some datelines, so that
  // packets cross them here going plus (A: X, B: Y and Z, C: Y and W) and
  // going minus (A: Y and W, B: W with wrap-around, C: X and Z).
  localparam config_t CONFIG_A = '{coord: 32'h07_00_03_02, ring_size: 32'h08_07_06_05, dateline: 32'h06_04_02_02};
  localparam config_t CONFIG_B = '{coord: 32'h00_04_00_03, ring_size: 32'h05_06_07_08, dateline: 32'h04_04_00_01};
  localparam config_t CONFIG_C = '{coord: 32'h02_01_04_06, ring_size: 32'h06_05_08_07, dateline: 32'h02_00_04_05};
  // Node (3, 2, 1, 0), written only after a core reset with packets for it waiting.
  localparam config_t CONFIG_D = '{coord: 32'h00_01_02_03, ring_size: 32'h05_06_07_08, dateline: 32'h01_03_05_02};

  localparam int WATCHDOG_CYCLES = 40000;
  localparam int IDLE = -2;             // flow entry: source stays quiet
  localparam int ANY = -1;              // flow entry: random output

  // CLOCKS AND RESETS
  real period = 1.0;
  logic core_clk = 0;
  logic cfg_clk = 0;
  logic core_rst_n = 0;
  logic cfg_rst_n = 0;
  int cfg_cycle = 0;                    // number of the latest cfg_clk rising edge
  int core_m = 0;
  int cfg_k = 0;
  int cfg_m = 0;
  int cfg_run_core_edge = 0;            // core edge of cfg edge m + 4
  string test = "workload";

  // cfg_clk rises with every other core_clk edge, both set in one process so
  // that no delta cycle separates them.
  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0);
      cycle++;
      if (!cfg_clk)
        cfg_cycle++;
      core_clk = 1;
      cfg_clk = !cfg_clk;
      #(period / 2.0);
      core_clk = 0;
    end
  end

  // PORTS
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
  logic         inj_valid;
  logic [127:0] inj_flit;
  logic [1:0]   inj_type;
  logic         inj_ready;
  logic         ej_valid;
  logic [127:0] ej_flit;
  logic [1:0]   ej_type;
  logic         ej_ready;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic [15:0]  scan_out;

  // DESIGN
  rtr_core dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rx_xp_valid  (rx_valid[0]),
    .rx_xp_flit   (rx_flit[0]),
    .rx_xp_side   (rx_side[0]),
    .rx_xp_up     (rx_up[0]),
    .rx_xp_credit (rx_credit[0]),
    .rx_xm_valid  (rx_valid[1]),
    .rx_xm_flit   (rx_flit[1]),
    .rx_xm_side   (rx_side[1]),
    .rx_xm_up     (rx_up[1]),
    .rx_xm_credit (rx_credit[1]),
    .rx_yp_valid  (rx_valid[2]),
    .rx_yp_flit   (rx_flit[2]),
    .rx_yp_side   (rx_side[2]),
    .rx_yp_up     (rx_up[2]),
    .rx_yp_credit (rx_credit[2]),
    .rx_ym_valid  (rx_valid[3]),
    .rx_ym_flit   (rx_flit[3]),
    .rx_ym_side   (rx_side[3]),
    .rx_ym_up     (rx_up[3]),
    .rx_ym_credit (rx_credit[3]),
    .rx_zp_valid  (rx_valid[4]),
    .rx_zp_flit   (rx_flit[4]),
    .rx_zp_side   (rx_side[4]),
    .rx_zp_up     (rx_up[4]),
    .rx_zp_credit (rx_credit[4]),
    .rx_zm_valid  (rx_valid[5]),
    .rx_zm_flit   (rx_flit[5]),
    .rx_zm_side   (rx_side[5]),
    .rx_zm_up     (rx_up[5]),
    .rx_zm_credit (rx_credit[5]),
    .rx_wp_valid  (rx_valid[6]),
    .rx_wp_flit   (rx_flit[6]),
    .rx_wp_side   (rx_side[6]),
    .rx_wp_up     (rx_up[6]),
    .rx_wp_credit (rx_credit[6]),
    .rx_wm_valid  (rx_valid[7]),
    .rx_wm_flit   (rx_flit[7]),
    .rx_wm_side   (rx_side[7]),
    .rx_wm_up     (rx_up[7]),
    .rx_wm_credit (rx_credit[7]),
    .tx_xp_valid  (tx_valid[0]),
    .tx_xp_flit   (tx_flit[0]),
    .tx_xp_side   (tx_side[0]),
    .tx_xp_credit (tx_credit[0]),
    .tx_xp_up     (tx_up[0]),
    .tx_xm_valid  (tx_valid[1]),
    .tx_xm_flit   (tx_flit[1]),
    .tx_xm_side   (tx_side[1]),
    .tx_xm_credit (tx_credit[1]),
    .tx_xm_up     (tx_up[1]),
    .tx_yp_valid  (tx_valid[2]),
    .tx_yp_flit   (tx_flit[2]),
    .tx_yp_side   (tx_side[2]),
    .tx_yp_credit (tx_credit[2]),
    .tx_yp_up     (tx_up[2]),
    .tx_ym_valid  (tx_valid[3]),
    .tx_ym_flit   (tx_flit[3]),
    .tx_ym_side   (tx_side[3]),
    .tx_ym_credit (tx_credit[3]),
    .tx_ym_up     (tx_up[3]),
    .tx_zp_valid  (tx_valid[4]),
    .tx_zp_flit   (tx_flit[4]),
    .tx_zp_side   (tx_side[4]),
    .tx_zp_credit (tx_credit[4]),
    .tx_zp_up     (tx_up[4]),
    .tx_zm_valid  (tx_valid[5]),
    .tx_zm_flit   (tx_flit[5]),
    .tx_zm_side   (tx_side[5]),
    .tx_zm_credit (tx_credit[5]),
    .tx_zm_up     (tx_up[5]),
    .tx_wp_valid  (tx_valid[6]),
    .tx_wp_flit   (tx_flit[6]),
    .tx_wp_side   (tx_side[6]),
    .tx_wp_credit (tx_credit[6]),
    .tx_wp_up     (tx_up[6]),
    .tx_wm_valid  (tx_valid[7]),
    .tx_wm_flit   (tx_flit[7]),
    .tx_wm_side   (tx_side[7]),
    .tx_wm_credit (tx_credit[7]),
    .tx_wm_up     (tx_up[7]),
    .inj_valid     (inj_valid),
    .inj_flit      (inj_flit),
    .inj_type      (inj_type),
    .inj_ready     (inj_ready),
    .ej_valid      (ej_valid),
    .ej_flit       (ej_flit),
    .ej_type       (ej_type),
    .ej_ready      (ej_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // MODELS
  for (genvar link = 0; link < 8; link++) begin : g_link
    rtr_tb_link #(.LINK(link)) u_link (
      .core_clk  (core_clk),
      .rx_valid  (rx_valid[link]),
      .rx_flit   (rx_flit[link]),
      .rx_side   (rx_side[link]),
      .rx_up     (rx_up[link]),
      .rx_credit (rx_credit[link]),
      .tx_valid  (tx_valid[link]),
      .tx_flit   (tx_flit[link]),
      .tx_side   (tx_side[link]),
      .tx_credit (tx_credit[link]),
      .tx_up     (tx_up[link])
    );
  end

  rtr_tb_host u_host (
    .core_clk  (core_clk),
    .inj_valid (inj_valid),
    .inj_flit  (inj_flit),
    .inj_type  (inj_type),
    .inj_ready (inj_ready),
    .ej_valid  (ej_valid),
    .ej_flit   (ej_flit),
    .ej_type   (ej_type),
    .ej_ready  (ej_ready)
  );

  rtr_tb_axi u_axi (
    .cfg_clk (cfg_clk),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp)
  );

  // CYCLE MODEL
  // The model steps at each edge on the inputs that the design samples there,
  // and from the first reset on every output must equal the model's.
  core_model model = new();
  string output_names[19];
  int first_difference[19] = '{default: 0};

  initial begin
    for (int link = 0; link < 8; link++) begin
      output_names[link] = {"tx_", port_name(link)};
      output_names[9 + link] = {"rx_", port_name(link), "_credit"};
    end
    output_names[8] = "ej";
    output_names[17] = "inj_ready";
    output_names[18] = "scan_out";
  end

  function automatic void model_difference(int port, string text);
    if (first_difference[port] == 0)
      first_difference[port] = cycle - 1;
    fail($sformatf("model: %s", text));
  endfunction

  function automatic void compare_model();
    for (int link = 0; link < 8; link++) begin
      if (tx_valid[link] !== model.tx_valid(link))
        model_difference(link, $sformatf("tx_%s_valid %b, model %b", port_name(link), tx_valid[link],
                                         model.tx_valid(link)));
      else if (model.tx_valid(link) && (tx_side[link] !== model.tx_side(link) || tx_flit[link] !== model.tx_flit(link)))
        model_difference(link, $sformatf("tx_%s side %b flit %h, model %b %h", port_name(link), tx_side[link],
                                         tx_flit[link], model.tx_side(link), model.tx_flit(link)));
      if (rx_credit[link] !== model.rx_credit(link))
        model_difference(9 + link, $sformatf("rx_%s_credit %b, model %b", port_name(link), rx_credit[link],
                                             model.rx_credit(link)));
    end
    if (ej_valid !== model.ej_valid())
      model_difference(8, $sformatf("ej_valid %b, model %b", ej_valid, model.ej_valid()));
    else if (model.ej_valid() && (ej_type !== model.ej_type() || ej_flit !== model.ej_flit()))
      model_difference(8, $sformatf("ej type %b flit %h, model %b %h", ej_type, ej_flit, model.ej_type(),
                                    model.ej_flit()));
    if (inj_ready !== model.inj_ready())
      model_difference(17, $sformatf("inj_ready %b, model %b", inj_ready, model.inj_ready()));
    if (scan_out !== 16'h0000)
      model_difference(18, $sformatf("scan_out %h in functional mode, model 0000", scan_out));
  endfunction

  // CONFIGURATION MODEL
  // Every AXI output is compared at each cfg_clk edge from the model's first
  // cfg reset on. rdata has no reset, so it is compared once a read has
  // loaded it. The model counts the events of the cycle model, so it steps
  // before that does.
  cfg_model cfg_unit = new();
  string axi_names[8] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
                          "axi_rresp", "axi_rdata"};
  int axi_first_difference[8] = '{default: 0};
  int axi_compared = 0;

  function automatic void axi_difference(int index, logic [31:0] seen, bit [31:0] expected);
    if (axi_first_difference[index] == 0)
      axi_first_difference[index] = cycle - 1;
    fail($sformatf("model: %s %0h, model %0h", axi_names[index], seen, expected));
  endfunction

  function automatic void compare_axi();
    if (axi_awready !== cfg_unit.ready[CHANNEL_AW])
      axi_difference(0, axi_awready, cfg_unit.ready[CHANNEL_AW]);
    if (axi_wready !== cfg_unit.ready[CHANNEL_W])
      axi_difference(1, axi_wready, cfg_unit.ready[CHANNEL_W]);
    if (axi_bvalid !== cfg_unit.bvalid)
      axi_difference(2, axi_bvalid, cfg_unit.bvalid);
    if (axi_bresp !== cfg_unit.bresp)
      axi_difference(3, axi_bresp, cfg_unit.bresp);
    if (axi_arready !== cfg_unit.ready[CHANNEL_AR])
      axi_difference(4, axi_arready, cfg_unit.ready[CHANNEL_AR]);
    if (axi_rvalid !== cfg_unit.rvalid)
      axi_difference(5, axi_rvalid, cfg_unit.rvalid);
    if (axi_rresp !== cfg_unit.rresp)
      axi_difference(6, axi_rresp, cfg_unit.rresp);
    if (cfg_unit.rdata_known && axi_rdata !== cfg_unit.rdata)
      axi_difference(7, axi_rdata, cfg_unit.rdata);
    axi_compared++;
  endfunction

  function automatic void step_cfg_model();
    if (cfg_clk && cfg_unit.known)
      compare_axi();
    cfg_unit.observe(model);
    cfg_unit.cfg_edge = cfg_clk;
    cfg_unit.core_rst_n = core_rst_n;
    cfg_unit.cfg_rst_n = cfg_rst_n;
    cfg_unit.awvalid = axi_awvalid === 1'b1;
    cfg_unit.awaddr = axi_awaddr;
    cfg_unit.wvalid = axi_wvalid === 1'b1;
    cfg_unit.wdata = axi_wdata;
    cfg_unit.wstrb = axi_wstrb;
    cfg_unit.bready = axi_bready === 1'b1;
    cfg_unit.arvalid = axi_arvalid === 1'b1;
    cfg_unit.araddr = axi_araddr;
    cfg_unit.rready = axi_rready === 1'b1;
    for (int link = 0; link < 8; link++) begin
      cfg_unit.rx_up[link] = rx_up[link] === 1'b1;
      cfg_unit.tx_up[link] = tx_up[link] === 1'b1;
    end
    cfg_unit.step();
  endfunction

  always @(posedge core_clk) begin
    if (judge)
      compare_model();
    step_cfg_model();
    model.rst_n = core_rst_n;
    for (int link = 0; link < 8; link++) begin
      model.rx_valid[link] = rx_valid[link] === 1'b1;
      model.rx_flit[link] = rx_flit[link];
      model.rx_side[link] = rx_side[link];
      model.rx_up[link] = rx_up[link] === 1'b1;
      model.tx_credit[link] = tx_credit[link];
      model.tx_up[link] = tx_up[link] === 1'b1;
    end
    model.inj_valid = inj_valid === 1'b1;
    model.inj_flit = inj_flit;
    model.inj_type = inj_type;
    model.ej_ready = ej_ready === 1'b1;
    model.cfg = cfg;
    model.enable = enabled;
    model.step();
  end

  // RESET WINDOWS
  // Edges follow the reset table of the interface. k is the first edge that
  // samples the pin low and m the first that samples it high again. Ready
  // outputs are low from k + 3 to m + 3. Logic is cleared at k + 3, so other
  // outputs are low from k + 4 to m + 3. ENABLE is cleared with the logic,
  // and inj_ready follows it from the second edge after it changes.
  always @(posedge core_clk) begin
    if (judge && inj_ready === 1'b1 && !(enabled && cycle >= enable_edge + 3) &&
        !(!enabled && cycle <= disable_edge + 2))
      fail("inj_ready high while ENABLE is 0");
    if (judge && core_k != 0) begin
      if (cycle >= core_k + 3 && (core_m == 0 || cycle <= core_m + 3) && inj_ready !== 1'b0)
        fail($sformatf("inj_ready high at edge k+%0d of a core reset", cycle - core_k));
      if (cycle >= core_k + 4 && (core_m == 0 || cycle <= core_m + 3)) begin
        for (int link = 0; link < 8; link++) begin
          if (tx_valid[link] !== 1'b0)
            fail($sformatf("tx_%s_valid high in core reset", port_name(link)));
          if (rx_credit[link] !== 2'b00)
            fail($sformatf("rx_%s_credit returned in core reset", port_name(link)));
        end
        if (ej_valid !== 1'b0)
          fail("ej_valid high in core reset");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (judge && cfg_k != 0) begin
      if (cfg_cycle >= cfg_k + 3 && (cfg_m == 0 || cfg_cycle <= cfg_m + 3) &&
          {axi_awready, axi_wready, axi_arready} !== 3'b000)
        fail($sformatf("AXI ready high at cfg edge k+%0d of a cfg reset", cfg_cycle - cfg_k));
      if (cfg_cycle >= cfg_k + 4 && (cfg_m == 0 || cfg_cycle <= cfg_m + 3) &&
          {axi_bvalid, axi_rvalid} !== 2'b00)
        fail("AXI response valid in cfg reset");
      if (cfg_m != 0 && cfg_cycle == cfg_m + 4 && {axi_awready, axi_wready, axi_arready} !== 3'b111)
        fail($sformatf("AXI readies %b at cfg edge m+4 after a cfg reset, expected 111",
                       {axi_awready, axi_wready, axi_arready}));
    end
    if (cfg_m != 0 && cfg_cycle == cfg_m + 3) begin
      u_axi.clear_monitor();
      u_axi.monitor_on = 1;
    end
    if (cfg_m != 0 && cfg_cycle == cfg_m + 4)
      cfg_run_core_edge = cycle;
  end

  // Bookkeeping between edges, so that every model sees it at the next edge.
  always @(negedge core_clk) begin
    if (core_in_reset && core_k != 0 && cycle == core_k + 3) begin
      judge = 1;
      core_reset_packets(core_k + 2);
      cfg = CONFIG_RESET;
      enabled = 0;
      disable_edge = cycle;
      for (int link = 0; link < 8; link++) begin
        rx_credit_sum_only[link] = 0;
        rx_undefined[link] = 0;
      end
    end
    if (core_in_reset && core_m != 0 && cycle == core_m + 2) begin
      core_in_reset = 0;
      clear_counters();
      counting = 1;
      core_run_edge = core_m + 3;
    end
    if (control_write_edge != 0 && cycle == control_write_edge + 4) begin
      if (!core_in_reset && control_write_value != enabled) begin
        enabled = control_write_value;
        if (enabled)
          enable_edge = cycle;
        else
          disable_edge = cycle;
      end
      control_write_edge = 0;
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, WATCHDOG_CYCLES));
    report();
  end

  // RESET CONTROL
  // Pins change in the middle of a cycle, so k is the next edge.
  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 0;
    core_in_reset = 1;
    counting = 0;
    core_k = cycle + 1;
    core_m = 0;
    core_run_edge = 0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1;
    core_m = cycle + 1;
  endtask

  task automatic assert_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 0;
    cfg_k = cfg_cycle + 1;
    cfg_m = 0;
    u_axi.monitor_on = 0;
  endtask

  task automatic release_cfg_reset();
    @(negedge core_clk);
    cfg_rst_n = 1;
    cfg_m = cfg_cycle + 1;
  endtask

  task automatic wait_core_edge(int edge_number);
    while (cycle < edge_number)
      @(posedge core_clk);
  endtask

  task automatic wait_cfg_edge(int edge_number);
    while (cfg_cycle < edge_number)
      @(posedge cfg_clk);
  endtask

  // LINK LAYERS
  // The link layers lower up when either end resets and raise it once both
  // run again.
  function automatic void links_down();
    for (int link = 0; link < 8; link++) begin
      rx_up_request[link] = 0;
      tx_up_request[link] = 0;
    end
  endfunction

  task automatic links_up(int spread);
    int rx_at[8];
    int tx_at[8];
    for (int link = 0; link < 8; link++) begin
      rx_at[link] = $urandom_range(0, spread);
      tx_at[link] = $urandom_range(0, spread);
    end
    for (int step = 0; step <= spread; step++) begin
      for (int link = 0; link < 8; link++) begin
        if (rx_at[link] == step)
          rx_up_request[link] = 1;
        if (tx_at[link] == step)
          tx_up_request[link] = 1;
      end
      @(posedge core_clk);
    end
  endtask

  // AXI ACCESS
  task automatic axi_write_expect(bit [11:0] addr, bit [31:0] data, bit [3:0] strobes, bit [1:0] expected);
    bit [1:0] resp;
    u_axi.write(addr, data, strobes, resp);
    if (resp !== expected)
      fail($sformatf("AXI write %h: response %b, expected %b", addr, resp, expected));
  endtask

  task automatic axi_read_expect(bit [11:0] addr, bit [31:0] value, bit [1:0] expected);
    bit [31:0] data;
    bit [1:0] resp;
    u_axi.read(addr, data, resp);
    if (resp !== expected)
      fail($sformatf("AXI read %h: response %b, expected %b", addr, resp, expected));
    if (data !== value)
      fail($sformatf("AXI read %h: %h, expected %h", addr, data, value));
  endtask

  // The write response may come before the edge at which ENABLE changes, so
  // the bench waits for that edge before it reads the register back.
  task automatic set_enable(bit value);
    axi_write_expect(ADDR_CONTROL, {31'h0, value}, 4'hF, RESP_OKAY);
    wait_core_edge(u_axi.write_edge + 5);
    if (enabled != value)
      fail($sformatf("bench: ENABLE write of %0d not applied", value));
    axi_read_expect(ADDR_CONTROL, {31'h0, value}, RESP_OKAY);
  endtask

  // Routing registers first, then ENABLE, as software must.
  task automatic configure(config_t c);
    axi_write_expect(ADDR_COORD, c.coord, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_RING_SIZE, c.ring_size, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_DATELINE, c.dateline, 4'hF, RESP_OKAY);
    cfg = c;
    axi_read_expect(ADDR_COORD, c.coord, RESP_OKAY);
    axi_read_expect(ADDR_RING_SIZE, c.ring_size, RESP_OKAY);
    axi_read_expect(ADDR_DATELINE, c.dateline, RESP_OKAY);
    set_enable(1);
  endtask

  task automatic check_counters();
    bit [31:0] data;
    bit [1:0] resp;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      u_axi.read(counter_addr(counter), data, resp);
      if (resp !== RESP_OKAY || data !== expected_counter[counter])
        fail($sformatf("%s reads %0d (response %b), expected %0d", counter_name(counter), data, resp,
                       expected_counter[counter]));
    end
  endtask

  function automatic bit [31:0] expected_status();
    bit [7:0] rx_bits;
    bit [7:0] tx_bits;
    for (int link = 0; link < 8; link++) begin
      rx_bits[link] = rx_up[link];
      tx_bits[link] = tx_up[link];
    end
    return status_value(core_in_reset, rx_bits, tx_bits);
  endfunction

  task automatic check_reset_registers();
    axi_read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
    axi_read_expect(ADDR_COORD, 32'h0, RESP_OKAY);
    axi_read_expect(ADDR_RING_SIZE, RING_SIZE_RESET, RESP_OKAY);
    axi_read_expect(ADDR_DATELINE, 32'h0, RESP_OKAY);
    axi_read_expect(ADDR_INJ_RESERVE, 32'h0, RESP_OKAY);
    axi_read_expect(ADDR_CONTROL, 32'h0, RESP_OKAY);
    check_counters();
  endtask

  // TRAFFIC
  // flows[src] names the output of every packet from src, ANY for a random
  // one, IDLE for none. Each source is kept at least min_flits deep.
  task automatic run_traffic(int cycles, int flows[PORTS], int min_flits, int max_length);
    int dst;
    repeat (cycles) begin
      @(posedge core_clk);
      for (int src = 0; src < PORTS; src++) begin
        if (flows[src] == IDLE)
          continue;
        if (src < 8 && !rx_up_request[src])
          continue;
        while (queued_flits(src) < min_flits) begin
          dst = (flows[src] == ANY) ? random_output(src) : flows[src];
          void'(send(src, dst, $urandom_range(1, max_length)));
        end
      end
    end
  endtask

  function automatic void all_flows(output int flows[PORTS], input int value);
    for (int src = 0; src < PORTS; src++)
      flows[src] = value;
  endfunction

  task automatic wait_idle(int limit = 5000);
    int waited;
    waited = 0;
    while ((!queues_empty() || open_packets != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles (%0d packets open)", limit, open_packets));
    repeat (20) @(posedge core_clk);
  endtask

  task automatic wait_done(packet p, int limit);
    int waited;
    waited = 0;
    while (p.state != DONE && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (p.state != DONE)
      fail($sformatf("packet %0d from %s to %s not delivered in %0d cycles", p.id, port_name(p.src),
                     port_name(p.hop.port), limit));
  endtask

  // START AND FINISH
  task automatic start_up(config_t c, bit full_check = 0);
    // both resets are low from time zero, so k is edge 1 in both domains
    core_k = 1;
    cfg_k = 1;
    core_in_reset = 1;
    repeat (16) @(posedge core_clk);
    fork
      release_core_reset();
      release_cfg_reset();
    join
    wait_core_edge(core_m + 3);
    links_up(6);
    wait_cfg_edge(cfg_m + 5);
    if (full_check)
      check_reset_registers();
    else
      axi_read_expect(ADDR_RING_SIZE, RING_SIZE_RESET, RESP_OKAY);
    configure(c);
    repeat (70) @(posedge core_clk);
  endtask

  // Credits come back whole: each sender holds exactly 64 a VC once idle.
  task automatic check_credits();
    for (int link = 0; link < 8; link++) begin
      if (!rx_up[link] || rx_undefined[link])
        continue;
      if (rx_credit_sum_only[link]) begin
        if (rx_credits_seen[link][0] + rx_credits_seen[link][1] != 2 * VC_CREDITS)
          fail($sformatf("rx_%s: sender holds %0d credits once idle, expected %0d", port_name(link),
                         rx_credits_seen[link][0] + rx_credits_seen[link][1], 2 * VC_CREDITS));
      end else begin
        for (int vc = 0; vc < 2; vc++)
          if (rx_credits_seen[link][vc] != VC_CREDITS)
            fail($sformatf("rx_%s: sender holds %0d VC%0d credits once idle, expected %0d", port_name(link),
                           rx_credits_seen[link][vc], vc, VC_CREDITS));
      end
    end
  endtask

  task automatic finish_run();
    wait_idle(6000);
    repeat (80) @(posedge core_clk);
    check_credits();
    axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
    check_counters();
    check_all_delivered();
    $display("run %s: %0d packets delivered, %0d cycles", test, delivered, cycle);
    report();
  endtask

  function automatic void report();
    for (int port = 0; port < 19; port++)
      if (first_difference[port] != 0)
        $display("model: %s first differs at cycle %0d", output_names[port], first_difference[port]);
    for (int index = 0; index < 8; index++)
      if (axi_first_difference[index] != 0)
        $display("model: %s first differs at cycle %0d", axi_names[index], axi_first_difference[index]);
    $display("FIGURE axi_compared_cycles %0d", axi_compared);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload":     test_workload();
      "latency":      test_latency();
      "core_reset":   test_core_reset();
      "cfg_reset":    test_cfg_reset();
      "link_down":    test_link_down();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "axi":          test_axi();
      "odd_lengths":  test_odd_lengths();
      "turns":        test_turns();
      "ready_reset":  test_ready_reset();
      "shared_lanes": test_shared_lanes();
      default: begin
        fail($sformatf("unknown test %s", test));
        report();
      end
    endcase
  end

  // COUNTER HISTORY
  // Expected counter values after each edge, for reads and writes that meet
  // traffic and land somewhere in their 6-cycle window.
  int unsigned counter_history[64][COUNTERS] = '{default: '{default: 0}};

  always @(negedge core_clk)
    for (int counter = 0; counter < COUNTERS; counter++)
      counter_history[cycle % 64][counter] = expected_counter[counter];

  // WORKLOAD
  // Each phase is a permutation in which every output has one source, so no
  // two packets meet. The link output that a turn buffer feeds then carries
  // that turn buffer's flow alone, and the port counts measure every turn
  // buffer too. Phase 0: turn buffer X (injection) on tx_xp, Y (X slice) on
  // tx_yp, Z (Y slice) on tx_zp, W (Z slice) on tx_wp, E (W slice) on ej.
  // Phase 1 does the same on the minus links. Each 1,000-cycle window is a
  // saturated window of every turn buffer, in which the turn flow build of
  // the bench counts the buffers' own writes and reads.
  task automatic test_workload();
    int flows[PORTS];
    int unsigned start_counts[PORTS];
    int moved;
    int least;
    string line;
    least = 1 << 30;
    start_up(CONFIG_A);
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        flows = '{LINK_XM, LINK_YP, LINK_YM, LINK_ZP, LINK_ZM, LINK_WP, LINK_WM, HOST, LINK_XP};
      else
        flows = '{LINK_YM, LINK_XP, LINK_ZM, LINK_YP, LINK_WM, LINK_ZP, HOST, LINK_WP, LINK_XM};
      run_traffic(300, flows, 40, MAX_LENGTH);
      start_counts = out_flits;
      turn_window_name = phase;
      turn_window_open = '1;
      run_traffic(1000, flows, 40, MAX_LENGTH);
      turn_window_open = '0;
      line = "";
      for (int port = 0; port < PORTS; port++) begin
        moved = int'(out_flits[port] - start_counts[port]);
        line = {line, $sformatf(" %s %0d", port_name(port), moved)};
        if (moved < least)
          least = moved;
      end
      $display("workload phase %0d, flits in 1000 cycles:%s", phase, line);
      wait_idle();
    end
    turn_windows_done = 1;

    // Both VCs of rx_zm backlogged with 17-flit packets for tx_zp, its only
    // source, so the lanes take turns at each packet boundary.
    same_input_vcs(moved);
    $display("workload rx_zm VC0 and VC1 to tx_zp, flits in 1000 cycles: %0d", moved);
    if (moved < least)
      least = moved;

    // random outputs: injection into every dimension, every turn, contention
    all_flows(flows, ANY);
    run_traffic(1200, flows, 24, MAX_LENGTH);
    $display("FIGURE min_flits_per_kcycle %0d", least);
    finish_run();
  endtask

  // THROUGHPUT HELPERS
  function automatic void keep_lane_fed(int src, int dst, int vc, int min_flits, int length = MAX_LENGTH);
    packet p;
    int flits;
    flits = 0;
    foreach (link_queue[src][vc][i])
      flits += link_queue[src][vc][i].data.size();
    while (flits < min_flits) begin
      p = build(src, dst, length, vc);
      force_vc(p, vc);
      queue_packet(p);
      flits += length;
    end
  endfunction

  // tx_zp is held down until rx_zm is full on both VCs, and the window
  // starts once the flow has settled.
  task automatic same_input_vcs(output int moved);
    bit feeding;
    int unsigned start;
    tx_up_request[LINK_ZP] = 0;
    keep_lane_fed(LINK_ZM, LINK_ZP, 0, 80);
    keep_lane_fed(LINK_ZM, LINK_ZP, 1, 80);
    repeat (150) @(posedge core_clk);
    tx_up_request[LINK_ZP] = 1;
    feeding = 1;
    fork
      while (feeding) begin
        @(posedge core_clk);
        keep_lane_fed(LINK_ZM, LINK_ZP, 0, 40);
        keep_lane_fed(LINK_ZM, LINK_ZP, 1, 40);
      end
      begin
        repeat (200) @(posedge core_clk);
        start = out_flits[LINK_ZP];
        repeat (1000) @(posedge core_clk);
        moved = int'(out_flits[LINK_ZP] - start);
        feeding = 0;
      end
    join
    wait_idle();
  endtask

  // LATENCY
  function automatic bit path_exists(int src, int dst);
    if (src == HOST || dst == HOST)
      return 1;
    if (dst / 2 < src / 2)
      return 0;
    if (dst / 2 == src / 2)
      return dst == (src ^ 1);
    return 1;
  endfunction

  // One packet at a time, so each is uncontended and must match the latency
  // table exactly, every flit one cycle behind the one ahead. Both VCs of
  // each link buffer are timed, the arrival VC forced where the path
  // upstream would not give it. A flit leaves its receive buffer before it
  // reaches the output, and its credit follows within 4 cycles, so the
  // sender holds all 64 again 4 cycles after the tail is out.
  task automatic timed_packet(int src, int dst, int length, int vc);
    packet p;
    p = build(src, dst, length, vc);
    if (src != HOST)
      force_vc(p, vc);
    p.timed = 1;
    queue_packet(p);
    wait_done(p, 300);
    repeat (5) @(posedge core_clk);
    if (src != HOST && rx_credits_seen[src][vc] != VC_CREDITS)
      fail($sformatf("rx_%s: %0d VC%0d credits 4 cycles after the tail left, expected %0d", port_name(src),
                     rx_credits_seen[src][vc], vc, VC_CREDITS));
    repeat (3) @(posedge core_clk);
  endtask

  task automatic test_latency();
    start_up(CONFIG_C);
    for (int src = 0; src < PORTS; src++)
      for (int dst = 0; dst < PORTS; dst++) begin
        if (!path_exists(src, dst))
          continue;
        for (int vc = 0; vc < ((src == HOST) ? 1 : 2); vc++)
          timed_packet(src, dst, $urandom_range(1, MAX_LENGTH), vc);
      end
    own_node_latency();
    $display("latency: %0d packets timed", timed_packets);
    $display("FIGURE latency_margin_cycles %0d", latency_margin);
    finish_run();
  endtask

  // CORE RESET
  // After a core reset the router returns no credit and takes no flit until
  // ENABLE is set. Every neighbour and the host hold a packet for node D,
  // which this node becomes only when configured, so each one must be
  // ejected and none may move before.
  task automatic test_core_reset();
    int flows[PORTS];
    packet waiting[$];
    packet p;
    int planned_m;
    int taken_at;
    bit [1:0] resp;
    start_up(CONFIG_B);
    all_flows(flows, ANY);
    run_traffic(300, flows, 30, MAX_LENGTH);

    // the router resets under full traffic, and the link layers follow
    assert_core_reset();
    drop_queued(0);
    repeat ($urandom_range(0, 2)) @(posedge core_clk);
    links_down();

    // configuration side while the core is in reset
    wait_core_edge(core_k + 10);
    axi_read_expect(ADDR_ID, ID_VALUE, expected_resp(ADDR_ID, 1));
    axi_read_expect(ADDR_STATUS, expected_status(), expected_resp(ADDR_STATUS, 1));
    axi_read_expect(ADDR_COORD, 32'h0, expected_resp(ADDR_COORD, 1));
    axi_write_expect(ADDR_DATELINE, 32'h0101_0101, 4'hF, expected_resp(ADDR_DATELINE, 1));
    axi_read_expect(counter_addr(CNT_RX_FLITS + LINK_YM), 32'h0, expected_resp(counter_addr(CNT_RX_FLITS + LINK_YM), 1));
    axi_read_expect(ADDR_INJ_RESERVE, 32'h0, expected_resp(ADDR_INJ_RESERVE, 1));
    axi_write_expect(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, expected_resp(ADDR_CONTROL, 1));
    axi_read_expect(ADDR_CONTROL, 32'h0, expected_resp(ADDR_CONTROL, 1));

    for (int link = 0; link < 8; link++) begin
      p = make_packet(link, CONFIG_D.coord, link % 2, 2 * link + 1);
      queue_packet(p);
      waiting.push_back(p);
    end
    p = make_packet(HOST, CONFIG_D.coord, 0, 3);
    queue_packet(p);
    waiting.push_back(p);

    // Release so that m is a cfg edge, with a COORD write offered for that
    // edge. The core side then takes it at m + 3, the first edge at which
    // the logic runs, and must apply it.
    wait_cfg_edge(cfg_cycle + 1);
    planned_m = cycle + 4;
    fork
      begin
        @(negedge core_clk);
        u_axi.write(ADDR_COORD, CONFIG_D.coord, 4'hF, resp);
        taken_at = u_axi.write_edge + 3;
        $display("core reset: COORD write taken at edge m + %0d, response %b", taken_at - core_m, resp);
        if (taken_at != core_m + 3)
          fail($sformatf("bench: COORD write taken at edge m + %0d, meant for m + 3", taken_at - core_m));
        if (resp !== ((taken_at <= core_m + 2) ? RESP_SLVERR : RESP_OKAY))
          fail($sformatf("COORD write taken at edge m + %0d: response %b", taken_at - core_m, resp));
        axi_read_expect(ADDR_COORD, (taken_at <= core_m + 2) ? 32'h0 : CONFIG_D.coord, RESP_OKAY);
        axi_read_expect(ADDR_CONTROL, 32'h0, RESP_OKAY);
      end
      begin
        wait_core_edge(planned_m - 1);
        release_core_reset();

        // even receive links rise before the logic runs, the rest after
        wait_core_edge(core_m + 1);
        for (int link = 0; link < 8; link += 2)
          rx_up_request[link] = 1;
        wait_core_edge(core_m + 3);
        for (int link = 1; link < 8; link += 2)
          rx_up_request[link] = 1;
        repeat ($urandom_range(0, 4)) @(posedge core_clk);
        for (int link = 0; link < 8; link++)
          tx_up_request[link] = 1;
      end
    join

    // Unconfigured: the reset windows and the link models fail any credit
    // or inj_ready seen here.
    wait_core_edge(core_m + 200);
    foreach (waiting[i])
      if (waiting[i].state != QUEUED)
        fail($sformatf("packet %0d from %s moved before ENABLE was set", waiting[i].id, port_name(waiting[i].src)));
    if (!inj_valid)
      fail("bench: no head on offer at the host while ENABLE is 0");

    configure(CONFIG_D);
    foreach (waiting[i])
      wait_done(waiting[i], 300);
    wait_idle();
    repeat (80) @(posedge core_clk);
    check_credits();
    check_counters();

    run_traffic(400, flows, 30, MAX_LENGTH);
    finish_run();
  endtask

  // CFG RESET
  task automatic test_cfg_reset();
    int flows[PORTS];
    bit [31:0] data;
    bit [1:0] resp;
    start_up(CONFIG_C);
    all_flows(flows, ANY);
    fork
      run_traffic(900, flows, 30, MAX_LENGTH);
      begin
        repeat (250) @(posedge core_clk);
        assert_cfg_reset();
        repeat ($urandom_range(20, 40)) @(posedge core_clk);
        release_cfg_reset();

        // first read: address taken at cfg edge m + 4
        wait_cfg_edge(cfg_m + 2);
        @(negedge core_clk);
        u_axi.read(ADDR_COORD, data, resp);
        if (u_axi.read_edge != cfg_run_core_edge)
          fail("first AXI read after cfg reset not taken at cfg edge m+4");
        if (resp !== RESP_OKAY || data !== CONFIG_C.coord)
          fail($sformatf("COORD after cfg reset: %h response %b, expected %h", data, resp, CONFIG_C.coord));
        axi_read_expect(ADDR_RING_SIZE, CONFIG_C.ring_size, RESP_OKAY);
        axi_read_expect(ADDR_DATELINE, CONFIG_C.dateline, RESP_OKAY);
        axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
        axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
        axi_write_expect(ADDR_COORD, CONFIG_C.coord, 4'hF, RESP_OKAY);
      end
    join
    finish_run();
  endtask

  // LINK DOWN AND UP
  // Receive side: the partner drops rx_up inside a packet. The router must
  // complete it with zero fillers and count one error.
  task automatic rx_cut_case(int src, int dst, int length, int cut_after, int gaps);
    packet p;
    int waited;
    rx_gap_percent[src] = gaps;
    p = send(src, dst, length);
    waited = 0;
    while (p.in_cycles.size() < cut_after && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    rx_up_request[src] = 0;
    repeat (12) @(posedge core_clk);
    rx_gap_percent[src] = 0;
    rx_up_request[src] = 1;
    wait_done(p, 400);
    void'(send(src, dst, 3));
    wait_idle();
  endtask

  // Transmit side: the partner drops tx_up inside a packet. The rest of it is
  // discarded at the router, and the next packet starts with its head once
  // credits come back.
  task automatic tx_cut_case(int src, int dst, int cut_after);
    packet cut;
    int waited;
    cut = send(src, dst, MAX_LENGTH);
    void'(send(src, dst, MAX_LENGTH));
    void'(send(src, dst, 5));
    waited = 0;
    while (!(receiving[dst] == cut && receive_index[dst] >= cut_after) && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 300)
      fail($sformatf("bench: packet %0d never seen on %s", cut.id, port_name(dst)));
    tx_up_request[dst] = 0;
    repeat (15) @(posedge core_clk);
    tx_up_request[dst] = 1;
    wait_idle();
  endtask

  // SKEWED LINK UP
  // The sender's end of a link comes up 50 cycles before the receiver's, on
  // rx_zm with the bench sending and on tx_zp with the router sending. Z
  // has no dateline at this node, so each VC keeps its number through it.
  // Each VC gets 64 flits (3 x 17 + 13), which go back to back only if all
  // 64 credits were counted. The reverse order, rx_up before the sender's
  // tx_up, is outside the link-up rule and is not run.
  function automatic int burst_span(packet burst[$], bit at_output);
    int first;
    int last;
    int count;
    first = 1 << 30;
    last = 0;
    count = 0;
    foreach (burst[i]) begin
      for (int j = 0; j < burst[i].length; j++) begin
        int at;
        at = at_output ? burst[i].out_cycles[j] : burst[i].in_cycles[j];
        if (at < first)
          first = at;
        if (at > last)
          last = at;
        count++;
      end
    end
    return last - first + 1 - count;
  endfunction

  task automatic skewed_up_case();
    int lengths[4];
    packet burst[$];
    packet p;
    int waited;
    int idle;
    lengths = '{17, 17, 17, 13};
    wait_idle();
    rx_up_request[LINK_ZM] = 0;
    tx_up_request[LINK_ZP] = 0;
    repeat (10) @(posedge core_clk);

    // bench sending: tx_zp stays down, so the 128 flits fill rx_zm
    for (int i = 0; i < 4; i++)
      for (int vc = 0; vc < 2; vc++) begin
        p = build(LINK_ZM, LINK_ZP, lengths[i], vc);
        force_vc(p, vc);
        queue_packet(p);
        burst.push_back(p);
      end
    repeat (50) @(posedge core_clk);
    rx_up_request[LINK_ZM] = 1;
    foreach (burst[i]) begin
      waited = 0;
      while (burst[i].state != INSIDE && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (burst[i].state != INSIDE) begin
        fail($sformatf("skewed up: packet %0d of the burst into rx_zm took %0d of %0d flits", i,
                       burst[i].in_cycles.size(), burst[i].length));
        return;
      end
    end
    idle = burst_span(burst, 0);
    $display("skewed up: rx_zm took 128 flits with %0d idle cycles", idle);
    if (idle != 0)
      fail($sformatf("skewed up: the 128 flits into rx_zm had %0d idle cycles", idle));

    // Router sending: the partner pays 64 credits a VC from 50 cycles after
    // tx_zp rises and frees no entry until the burst is out.
    tx_credit_start[LINK_ZP] = 52;
    tx_release_hold[LINK_ZP] = 1;
    tx_up_request[LINK_ZP] = 1;
    foreach (burst[i]) begin
      wait_done(burst[i], 400);
      if (burst[i].state != DONE)
        return;
    end
    idle = burst_span(burst, 1);
    $display("skewed up: tx_zp sent 128 flits with %0d idle cycles", idle);
    if (idle != 0)
      fail($sformatf("skewed up: the 128 flits out of tx_zp had %0d idle cycles", idle));
    tx_release_hold[LINK_ZP] = 0;
    tx_credit_start[LINK_ZP] = 2;
    wait_idle();
  endtask

  task automatic test_link_down();
    int flows[PORTS];
    start_up(CONFIG_A);

    rx_cut_case(LINK_XM, LINK_XP, 12, 5, 0);
    rx_cut_case(LINK_YM, LINK_ZM, 9, 3, 0);
    rx_cut_case(LINK_WM, HOST, MAX_LENGTH, 8, 40);
    rx_cut_case(LINK_XP, LINK_WP, 6, 1, 0);
    rx_cut_case(LINK_ZP, LINK_ZM, 16, 10, 30);

    // down and up between packets: no filler, no error
    void'(send(LINK_YP, LINK_YM, 4));
    wait_idle();
    rx_up_request[LINK_YP] = 0;
    repeat (10) @(posedge core_clk);
    rx_up_request[LINK_YP] = 1;
    repeat (80) @(posedge core_clk);

    tx_cut_case(LINK_YP, LINK_YM, 6);
    tx_cut_case(HOST, LINK_ZM, 2);
    tx_cut_case(LINK_XM, LINK_WP, 11);
    tx_cut_case(LINK_ZM, LINK_WM, 4);

    // Link down while a packet waits for credits. X plus packets leave on
    // VC1 here, so four of 16 flits use up the partner's VC1 entries.
    tx_credit_hold[LINK_XP] = 1;
    for (int i = 0; i < 4; i++)
      void'(send(LINK_XM, LINK_XP, 16));
    void'(send(LINK_XM, LINK_XP, 9));
    repeat (150) @(posedge core_clk);
    tx_up_request[LINK_XP] = 0;
    repeat (10) @(posedge core_clk);
    tx_credit_hold[LINK_XP] = 0;
    repeat (10) @(posedge core_clk);
    tx_up_request[LINK_XP] = 1;
    wait_idle();

    $display("link down: %0d packets cut on receive links, %0d on transmit links", rx_cuts, tx_cuts);
    if (rx_cuts != 5 || tx_cuts != 4)
      fail("bench: a link went down outside a packet where a cut was meant");
    skewed_up_case();
    all_flows(flows, ANY);
    run_traffic(500, flows, 30, MAX_LENGTH);
    finish_run();
  endtask

  // PROTOCOL ERRORS
  // Headless flits count their own errors as they are sent.
  task automatic dropped_packet(packet p);
    int waited;
    p.headless = 1;
    queue_packet(p);
    waited = 0;
    while (p.in_cycles.size() < p.data.size() && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (p.in_cycles.size() < p.data.size())
      fail($sformatf("bench: headless flits from %s not all sent", port_name(p.src)));
    repeat (10) @(posedge core_clk);
  endtask

  task automatic error_packet(packet p, int count);
    for (int i = 0; i < count; i++)
      count_event((p.src == HOST) ? CNT_INJ_ERRORS : CNT_RX_ERRORS + p.src);
    queue_packet(p);
    wait_done(p, 400);
  endtask

  task automatic test_errors();
    bit [4:0] bad_lengths[3];
    packet p;
    packet rest;
    packet front;
    packet fill[$];
    int flows[PORTS];
    int waited;
    start_up(CONFIG_B);

    // A head without its head bit is dropped, and so is every flit after it
    // up to the next head, each with one error.
    p = build(LINK_XM, LINK_XP, 4);
    p.sent_type[0][1] = 0;
    dropped_packet(p);
    p = send(LINK_XM, LINK_XP, 3);
    wait_done(p, 300);

    // framing on receive links
    p = build(LINK_XM, LINK_XP, 5);
    p.sent_type[2][1] = 1;
    error_packet(p, 1);
    p = build(LINK_YM, HOST, 4);
    p.sent_type[1][0] = 1;
    error_packet(p, 1);
    p = build(LINK_YM, LINK_ZP, 3);
    p.sent_type[2][0] = 0;
    error_packet(p, 1);
    p = build(LINK_WP, LINK_WM, 1);
    p.sent_type[0] = 2'b10;
    error_packet(p, 1);
    p = build(LINK_ZM, LINK_ZP, 3);
    p.sent_type[0][0] = 1;
    p.sent_type[1][0] = 1;
    error_packet(p, 2);

    // lengths 0, 18 and 31 frame a single flit
    bad_lengths = '{5'd0, 5'd18, 5'd31};
    foreach (bad_lengths[i]) begin
      p = build(LINK_XM, LINK_XP, 1);
      p.data[0][36:32] = bad_lengths[i];
      p.expect_data[0] = p.data[0];
      error_packet(p, 1);
    end

    // A body flit on the other VC, alone and together with a wrong head bit
    // (one error a cycle). Each moves one of the partner's credits to the
    // head's VC, so only their sum is checked on this link. The per-VC
    // counts are checked in directed_errors.
    rx_credit_sum_only[LINK_XP] = 1;
    p = build(LINK_XP, LINK_XM, 3);
    p.sent_vc[1] = !p.sent_vc[1];
    error_packet(p, 1);
    p = build(LINK_XP, LINK_XM, 4);
    p.sent_vc[2] = !p.sent_vc[2];
    p.sent_type[2][1] = 1;
    error_packet(p, 1);

    // injection types
    p = build(HOST, LINK_YP, 3);
    p.sent_type[0][1] = 0;
    dropped_packet(p);
    p = build(HOST, HOST, 4);
    p.sent_type[1][1] = 1;
    error_packet(p, 1);
    p = build(HOST, LINK_WM, 5);
    p.sent_type[2][0] = 1;
    error_packet(p, 1);
    p = build(HOST, LINK_XM, 1);
    p.sent_type[0] = 2'b10;
    error_packet(p, 1);
    wait_idle();

    // The link goes down inside a packet, which the router completes with
    // fillers. When it is up again the sender goes on with the rest of the
    // packet, and the router drops those flits.
    p = send(LINK_YM, LINK_YP, MAX_LENGTH);
    waited = 0;
    while (p.in_cycles.size() < 6 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    rx_up_request[LINK_YM] = 0;
    while (rx_up[LINK_YM])
      @(posedge core_clk);
    rest = headless_rest(p, p.in_cycles.size());
    link_queue[LINK_YM][p.src_vc].push_front(rest);
    repeat (12) @(posedge core_clk);
    rx_up_request[LINK_YM] = 1;
    wait_done(p, 300);
    waited = 0;
    while (rest.in_cycles.size() < rest.data.size() && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    p = send(LINK_YM, LINK_YP, MAX_LENGTH);
    wait_done(p, 300);
    wait_idle();
    check_counters();

    // Overrun: with tx_zp down nothing leaves, so 64 flits fill VC0 of rx_zm
    // and the next flit has no entry.
    tx_up_request[LINK_ZP] = 0;
    for (int i = 0; i < 4; i++) begin
      p = build(LINK_ZM, LINK_ZP, 16);
      force_vc(p, 0);
      queue_packet(p);
      fill.push_back(p);
    end
    waited = 0;
    while (fill[3].state != INSIDE && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (10) @(posedge core_clk);
    p = build(LINK_ZM, LINK_ZP, 1);
    force_vc(p, 0);
    p.overrun = 1;
    count_event(CNT_RX_ERRORS + LINK_ZM);
    queue_packet(p);
    while (p.state == QUEUED)
      @(posedge core_clk);
    rx_undefined[LINK_ZM] = 1;
    foreach (fill[i])
      set_lost(fill[i], 1 << 30);
    wait_idle();
    check_counters();

    // The host stops after 5 flits of a 17-flit packet and the core resets,
    // which also ends the overrun. The host then goes on with flits 6 to 17,
    // which the router drops, and every link carries traffic again.
    p = build(HOST, LINK_XP, MAX_LENGTH);
    front = front_part(p, 5);
    queue_packet(front);
    waited = 0;
    while (front.in_cycles.size() < 5 && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (5) @(posedge core_clk);
    assert_core_reset();
    drop_queued(0);
    links_down();
    rest = headless_rest(p, 5);
    queue_packet(rest);
    repeat (20) @(posedge core_clk);
    release_core_reset();
    wait_core_edge(core_m + 3);
    links_up(6);
    repeat (70) @(posedge core_clk);
    configure(CONFIG_B);
    waited = 0;
    while (rest.in_cycles.size() < rest.data.size() && waited < 300) begin
      @(posedge core_clk);
      waited++;
    end
    p = send(HOST, LINK_XP, MAX_LENGTH);
    wait_done(p, 300);
    check_counters();
    directed_errors();
    all_flows(flows, ANY);
    run_traffic(400, flows, 30, MAX_LENGTH);
    finish_run();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    int flows[PORTS];
    int link;
    start_up(CONFIG_C);
    inj_gap_percent = 30;
    for (int i = 0; i < 8; i++) begin
      rx_gap_percent[i] = 15;
      tx_credit_delay[i] = 1 + 2 * i;
      tx_credit_jitter[i] = 24;
    end
    all_flows(flows, ANY);
    fork
      run_traffic(2400, flows, 30, MAX_LENGTH);
      repeat (12) begin
        // one partner keeps its credits for a while, and ej_ready changes duty
        link = $urandom_range(0, 7);
        ej_ready_percent = $urandom_range(0, 3) * 33 + 1;
        tx_credit_hold[link] = 1;
        repeat ($urandom_range(40, 160)) @(posedge core_clk);
        tx_credit_hold[link] = 0;
        repeat ($urandom_range(20, 60)) @(posedge core_clk);
      end
    join
    ej_ready_percent = 100;
    finish_run();
  endtask

  // AXI
  // A counter written under traffic: the write lands somewhere in its window
  // and no event is lost, so the final value is the written one plus the
  // events from that point on.
  task automatic counter_write_under_traffic();
    int flows[PORTS];
    int written[2];
    bit [31:0] value[2];
    bit [31:0] early[2];
    bit [31:0] late[2];
    bit [31:0] data;
    bit [31:0] events;
    bit [1:0] resp;
    written = '{CNT_RX_FLITS + LINK_XM, CNT_TX_FLITS + LINK_XP};
    value = '{32'h1000_0000, 32'hFFFF_FF00};
    all_flows(flows, IDLE);
    flows[LINK_XM] = LINK_XP;
    fork
      run_traffic(700, flows, 40, MAX_LENGTH);
      begin
        repeat (150) @(posedge core_clk);
        for (int i = 0; i < 2; i++) begin
          axi_write_expect(counter_addr(written[i]), value[i], 4'hF, RESP_OKAY);
          wait_core_edge(u_axi.write_edge + 8);
          early[i] = counter_history[(u_axi.write_edge - 4) % 64][written[i]];
          late[i] = counter_history[(u_axi.write_edge + 7) % 64][written[i]];
          repeat (100) @(posedge core_clk);
        end
      end
    join
    wait_idle();
    for (int i = 0; i < 2; i++) begin
      u_axi.read(counter_addr(written[i]), data, resp);
      events = data - value[i];
      if (resp !== RESP_OKAY || events < expected_counter[written[i]] - late[i] ||
          events > expected_counter[written[i]] - early[i])
        fail($sformatf("%s written under traffic reads %h: %0d events after the write, expected %0d to %0d",
                       counter_name(written[i]), data, events, expected_counter[written[i]] - late[i],
                       expected_counter[written[i]] - early[i]));
      expected_counter[written[i]] = data;
    end
  endtask

  // A counter read under traffic samples within its window.
  task automatic counter_read_under_traffic(int counter);
    bit [31:0] data;
    bit [1:0] resp;
    int taken;
    u_axi.read(counter_addr(counter), data, resp);
    taken = u_axi.read_edge;
    wait_core_edge(taken + 8);
    if (resp !== RESP_OKAY || data < counter_history[(taken - 4) % 64][counter] ||
        data > counter_history[(taken + 7) % 64][counter])
      fail($sformatf("%s read under traffic: %0d, expected %0d to %0d", counter_name(counter), data,
                     counter_history[(taken - 4) % 64][counter], counter_history[(taken + 7) % 64][counter]));
  endtask

  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] coord_value;
    bit [31:0] data;
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [11:0] unmapped[12];
    int flows[PORTS];
    packet p;
    packet host_packet;
    unmapped = '{12'h008, 12'h00C, 12'h024, 12'h0FC, 12'h124, 12'h13C, 12'h164, 12'h17C, 12'h1A4, 12'h1FC,
                 12'h200, 12'hFFC};
    start_up(CONFIG_A, 1);

    // address bits 1:0 are ignored
    axi_read_expect(ADDR_ID | 12'h3, ID_VALUE, RESP_OKAY);
    axi_read_expect(ADDR_RING_SIZE | 12'h1, CONFIG_A.ring_size, RESP_OKAY);
    axi_write_expect(ADDR_DATELINE | 12'h2, CONFIG_A.dateline, 4'hF, RESP_OKAY);

    // read-only and unmapped addresses
    axi_write_expect(ADDR_ID, 32'h0, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    axi_write_expect(ADDR_INJ_RESERVE, 32'h1, 4'hF, RESP_OKAY);
    axi_read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
    axi_read_expect(ADDR_INJ_RESERVE, 32'h0, RESP_OKAY);
    foreach (unmapped[i]) begin
      axi_read_expect(unmapped[i], 32'h0, expected_resp(unmapped[i], 0));
      axi_write_expect(unmapped[i], $urandom, 4'hF, expected_resp(unmapped[i], 0));
    end

    // strobes, channel order and slow ready on the master side
    u_axi.ready_delay = 3;
    coord_value = CONFIG_A.coord;
    for (int strobes = 0; strobes < 16; strobes++) begin
      u_axi.order_mode = strobes % 3;
      value = $urandom;
      axi_write_expect(ADDR_COORD, value, 4'(strobes), RESP_OKAY);
      coord_value = apply_strobes(coord_value, value, 4'(strobes));
      axi_read_expect(ADDR_COORD, coord_value, RESP_OKAY);
    end
    axi_write_expect(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hE, RESP_OKAY);
    axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
    axi_write_expect(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    axi_read_expect(ADDR_CONTROL, CONTROL_ENABLE, RESP_OKAY);
    u_axi.order_mode = 3;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      value = $urandom;
      axi_write_expect(counter_addr(counter), value, 4'hF, RESP_OKAY);
      expected_counter[counter] = value;
    end
    axi_write_expect(counter_addr(CNT_EJ_FLITS), 32'hA5A5_5A5A, 4'b0110, RESP_OKAY);
    expected_counter[CNT_EJ_FLITS] = apply_strobes(expected_counter[CNT_EJ_FLITS], 32'hA5A5_5A5A, 4'b0110);
    check_counters();

    // a write and a read offered together: the write goes first
    u_axi.write_and_read(ADDR_COORD, 32'h0102_0304, ADDR_COORD, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h0102_0304)
      fail($sformatf("write and read of COORD together: read %h, responses %b %b", data, bresp, rresp));
    u_axi.write_and_read(ADDR_DATELINE, 32'h0, ADDR_RING_SIZE, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== CONFIG_A.ring_size)
      fail($sformatf("write DATELINE with read of RING_SIZE: read %h, responses %b %b", data, bresp, rresp));
    u_axi.write_and_read(counter_addr(CNT_RX_FLITS + LINK_WM), 32'h77, counter_addr(CNT_RX_FLITS + LINK_WM),
                         bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_OKAY || data !== 32'h77)
      fail($sformatf("write and read of RX_FLITS_wm together: read %h, responses %b %b", data, bresp, rresp));
    expected_counter[CNT_RX_FLITS + LINK_WM] = 32'h77;
    u_axi.write_and_read(ADDR_ID, 32'h0, 12'h030, bresp, data, rresp);
    if (bresp !== RESP_OKAY || rresp !== RESP_DECERR || data !== 32'h0)
      fail($sformatf("write ID with read of 0x030: read %h, responses %b %b", data, bresp, rresp));
    u_axi.ready_delay = 0;
    configure(CONFIG_A);

    // counters meeting traffic
    counter_write_under_traffic();
    all_flows(flows, ANY);
    fork
      run_traffic(500, flows, 30, MAX_LENGTH);
      repeat (10)
        counter_read_under_traffic($urandom_range(0, COUNTERS - 1));
    join
    wait_idle();
    check_counters();
    sampling_edges();

    // With ENABLE cleared a sender that holds credits may still send, and
    // its flits are forwarded, but no credit comes back and the host port
    // takes nothing until ENABLE is set again.
    set_enable(0);
    p = send(LINK_YM, LINK_YP, 9);
    host_packet = send(HOST, LINK_ZP, 4);
    wait_done(p, 300);
    repeat (40) @(posedge core_clk);
    if (rx_credits_seen[LINK_YM][p.src_vc] != VC_CREDITS - 9)
      fail($sformatf("rx_ym: sender holds %0d VC%0d credits with ENABLE cleared, expected %0d",
                     rx_credits_seen[LINK_YM][p.src_vc], p.src_vc, VC_CREDITS - 9));
    if (host_packet.state != QUEUED)
      fail("injection: flit taken with ENABLE cleared");
    set_enable(1);
    wait_done(host_packet, 300);
    repeat (20) @(posedge core_clk);
    if (rx_credits_seen[LINK_YM][p.src_vc] != VC_CREDITS)
      fail($sformatf("rx_ym: sender holds %0d VC%0d credits after ENABLE was set again",
                     rx_credits_seen[LINK_YM][p.src_vc], p.src_vc));

    // STATUS follows the links
    rx_up_request[LINK_XM] = 0;
    rx_up_request[LINK_ZP] = 0;
    tx_up_request[LINK_YP] = 0;
    tx_up_request[LINK_WM] = 0;
    repeat (12) @(posedge core_clk);
    axi_read_expect(ADDR_STATUS, expected_status(), RESP_OKAY);
    links_up(0);
    repeat (80) @(posedge core_clk);

    // core reset: registers from 0x010 answer SLVERR, ID and STATUS answer
    assert_core_reset();
    links_down();
    wait_core_edge(core_k + 8);
    axi_read_expect(ADDR_ID, ID_VALUE, expected_resp(ADDR_ID, 1));
    axi_read_expect(ADDR_STATUS, expected_status(), expected_resp(ADDR_STATUS, 1));
    axi_read_expect(ADDR_COORD, 32'h0, expected_resp(ADDR_COORD, 1));
    axi_write_expect(ADDR_COORD, 32'h0101_0101, 4'hF, expected_resp(ADDR_COORD, 1));
    axi_read_expect(counter_addr(CNT_TX_FLITS), 32'h0, expected_resp(counter_addr(CNT_TX_FLITS), 1));
    axi_write_expect(counter_addr(CNT_INJ_ERRORS), 32'h5, 4'hF, expected_resp(counter_addr(CNT_INJ_ERRORS), 1));
    axi_write_expect(ADDR_CONTROL, CONTROL_ENABLE, 4'hF, expected_resp(ADDR_CONTROL, 1));
    axi_read_expect(ADDR_CONTROL, 32'h0, expected_resp(ADDR_CONTROL, 1));
    release_core_reset();
    wait_core_edge(core_m + 3);
    links_up(6);
    repeat (10) @(posedge core_clk);
    check_reset_registers();
    configure(CONFIG_A);
    run_traffic(300, flows, 30, MAX_LENGTH);
    directed_routing_writes();
    finish_run();
  endtask

  // SAMPLING EDGES
  // STATUS is read at each offset from a change of rx_up and tx_up, and the
  // flit counters of busy ports are read back to back, so that the cycle model
  // of the configuration unit meets its sampling edges exactly. The model
  // comparison judges every read.
  task automatic sampling_edges();
    int flows[PORTS];
    bit [31:0] data;
    bit [1:0] resp;
    for (int offset = 0; offset < 12; offset++)
      for (int falling = 1; falling >= 0; falling--) begin
        fork
          u_axi.read(ADDR_STATUS, data, resp);
          begin
            repeat (offset) @(posedge core_clk);
            rx_up_request[LINK_ZM] = !falling;
            tx_up_request[LINK_WP] = !falling;
          end
        join
        repeat (60) @(posedge core_clk);
      end

    all_flows(flows, ANY);
    flows[HOST] = HOST;
    fork
      run_traffic(400, flows, 30, MAX_LENGTH);
      repeat (8) begin
        u_axi.read(counter_addr(CNT_EJ_FLITS), data, resp);
        u_axi.read(counter_addr(CNT_INJ_FLITS), data, resp);
        u_axi.read(counter_addr(CNT_TX_FLITS + LINK_XP), data, resp);
        u_axi.read(counter_addr(CNT_RX_FLITS + LINK_XM), data, resp);
      end
    join
    wait_idle();
  endtask

  // ODD LENGTHS ON ALTERNATING VCS
  // VC0 carries odd lengths up to 17 and VC1 mostly single flits, so the
  // pairing phase of VC0 shifts while its backlog drains on every read slot.
  // The plus buffer xm feeds tx_xp and the minus buffer xp feeds tx_xm. The
  // lengths come from a fixed xorshift sequence, so that every simulator and
  // seed sees the same pattern.
  int unsigned pattern = 1;

  function automatic int next_pattern(int range);
    pattern ^= pattern << 13;
    pattern ^= pattern >> 17;
    pattern ^= pattern << 5;
    return int'(pattern % range);
  endfunction

  function automatic void odd_packet(int src, int dst, int vc);
    packet p;
    int length;
    if (vc == 0)
      length = 2 * next_pattern(9) + 1;
    else
      length = (next_pattern(2) == 0) ? 1 : 2 * next_pattern(4) + 1;
    p = build(src, dst, length);
    force_vc(p, vc);
    queue_packet(p);
  endfunction

  // LONE TAIL
  // The output is down, so the head waits in the lane and the tail stays
  // alone in a pairing register. Nothing follows it on that VC, so it must
  // leave from there once the output comes up. The host packet is longer
  // because turn buffer X takes its first four flits.
  task automatic lone_tail(int src, int dst, int vc, int length);
    packet p;
    int waited;
    tx_up_request[dst] = 0;
    repeat (4) @(posedge core_clk);
    p = build(src, dst, length, vc);
    if (src != HOST)
      force_vc(p, vc);
    queue_packet(p);
    waited = 0;
    while (p.in_cycles.size() < length && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (6) @(posedge core_clk);
    tx_up_request[dst] = 1;
    wait_done(p, 60);
  endtask

  task automatic test_odd_lengths();
    localparam int WINDOW = 1500;
    int unsigned start_counts[PORTS];
    int unsigned previous_counts[PORTS];
    int first_idle[2];
    int srcs[2];
    int dsts[2];
    int next_vc[2];
    int moved;
    int backlog;
    int least_backlog[2];
    bit feeding;
    srcs = '{LINK_XM, LINK_XP};
    dsts = '{LINK_XP, LINK_XM};
    next_vc = '{0, 0};
    void'($value$plusargs("pattern=%d", pattern));
    start_up(CONFIG_B);

    for (int link = 0; link < 8; link++)
      for (int vc = 0; vc < 2; vc++)
        lone_tail(link, link ^ 1, vc, 2);
    lone_tail(HOST, LINK_XP, 0, 6);
    wait_idle();

    // outputs down, so the receive buffers fill
    tx_up_request[LINK_XP] = 0;
    tx_up_request[LINK_XM] = 0;
    for (int i = 0; i < 2; i++)
      while (queued_flits(srcs[i]) < 120) begin
        odd_packet(srcs[i], dsts[i], next_vc[i]);
        next_vc[i] = 1 - next_vc[i];
      end
    repeat (150) @(posedge core_clk);

    // outputs up: the backlog drains while flits keep arriving at full rate
    tx_up_request[LINK_XP] = 1;
    tx_up_request[LINK_XM] = 1;
    feeding = 1;
    fork
      while (feeding) begin
        @(posedge core_clk);
        for (int i = 0; i < 2; i++)
          while (queued_flits(srcs[i]) < 60) begin
            odd_packet(srcs[i], dsts[i], next_vc[i]);
            next_vc[i] = 1 - next_vc[i];
          end
      end
      begin
        repeat (200) @(posedge core_clk);
        start_counts = out_flits;
        least_backlog = '{1000, 1000};
        first_idle = '{0, 0};
        repeat (WINDOW) begin
          previous_counts = out_flits;
          @(negedge core_clk);
          for (int i = 0; i < 2; i++) begin
            backlog = int'(expected_counter[CNT_RX_FLITS + srcs[i]] - out_flits[dsts[i]]);
            if (backlog < least_backlog[i])
              least_backlog[i] = backlog;
            if (out_flits[dsts[i]] == previous_counts[dsts[i]] && first_idle[i] == 0)
              first_idle[i] = cycle - 1;
          end
        end
        for (int i = 0; i < 2; i++) begin
          moved = int'(out_flits[dsts[i]] - start_counts[dsts[i]]);
          $display("odd lengths: %s moved %0d flits in %0d cycles, backlog at least %0d flits", port_name(dsts[i]),
                   moved, WINDOW, least_backlog[i]);
          if (least_backlog[i] < 8)
            fail($sformatf("bench: odd lengths backlog on %s fell to %0d", port_name(srcs[i]), least_backlog[i]));
          if (moved != WINDOW)
            fail($sformatf("odd lengths: %s moved %0d flits in %0d cycles under backlog, first idle cycle %0d",
                           port_name(dsts[i]), moved, WINDOW, first_idle[i]));
        end
        feeding = 0;
      end
    join
    finish_run();
  endtask

  // SHARED BUFFER LANES
  // rx_xm VC0 carries 17-flit packets on to tx_xp and VC1 17-flit packets
  // that turn into Y, while the host keeps turn buffer X full of packets for
  // tx_xp. When tx_xp holds a VC0 packet and the turn queue a VC1 packet, the
  // two outputs share the buffer's one pop a cycle. tx_xp has two backlogged
  // sources and credits, so it must move a flit every cycle, and the buffer
  // must pop every cycle. The turn flow shares the link input with VC0 and
  // has no rate of its own to meet.
  task automatic test_shared_lanes();
    localparam int WINDOW = 1000;
    int unsigned start_out[PORTS];
    int unsigned start_path[PORTS][PORTS];
    int unsigned start_in;
    int tx_xp_moved;
    int from_vc0;
    int from_host;
    int turned;
    int taken;
    int vc0_length;
    int vc1_length;
    int host_length;
    bit feeding;
    // With 17 flits on all three flows the two outputs fall into step and
    // never hold both lanes at once, so the turning packets are shorter.
    vc0_length = MAX_LENGTH;
    vc1_length = 11;
    host_length = MAX_LENGTH;
    void'($value$plusargs("vc0_length=%d", vc0_length));
    void'($value$plusargs("vc1_length=%d", vc1_length));
    void'($value$plusargs("host_length=%d", host_length));
    start_up(CONFIG_B);
    feeding = 1;
    fork
      while (feeding) begin
        @(posedge core_clk);
        keep_lane_fed(LINK_XM, LINK_XP, 0, 40, vc0_length);
        keep_lane_fed(LINK_XM, LINK_YP, 1, 40, vc1_length);
        while (queued_flits(HOST) < 40)
          void'(send(HOST, LINK_XP, host_length));
      end
      begin
        repeat (300) @(posedge core_clk);
        start_out = out_flits;
        start_path = path_flits;
        start_in = expected_counter[CNT_RX_FLITS + LINK_XM];
        repeat (WINDOW) @(posedge core_clk);
        tx_xp_moved = int'(out_flits[LINK_XP] - start_out[LINK_XP]);
        from_vc0 = int'(path_flits[LINK_XM][LINK_XP] - start_path[LINK_XM][LINK_XP]);
        from_host = int'(path_flits[HOST][LINK_XP] - start_path[HOST][LINK_XP]);
        turned = int'(path_flits[LINK_XM][LINK_YP] - start_path[LINK_XM][LINK_YP]);
        taken = int'(expected_counter[CNT_RX_FLITS + LINK_XM] - start_in);
        feeding = 0;
      end
    join
    $display("shared lanes, flits in %0d cycles: tx_xp %0d (rx_xm VC0 %0d, host %0d), tx_yp %0d from rx_xm VC1,",
             WINDOW, tx_xp_moved, from_vc0, from_host, turned);
    $display("shared lanes: rx_xm popped %0d and took %0d", from_vc0 + turned, taken);
    $display("FIGURE shared_lanes_flits_per_kcycle %0d", tx_xp_moved);
    if (tx_xp_moved != WINDOW)
      fail($sformatf("shared lanes: tx_xp moved %0d flits in %0d cycles with two backlogged sources",
                     tx_xp_moved, WINDOW));
    if (from_vc0 + turned < WINDOW - 2 * MAX_LENGTH)
      fail($sformatf("shared lanes: rx_xm popped %0d flits in %0d cycles with both VCs backlogged",
                     from_vc0 + turned, WINDOW));
    wait_idle();
    starved_lane();
    starved_lane_sustained();
    tied_read_slot();
    turn_buffers_contended();
    finish_run();
  endtask

  // STARVED LANE
  // rx_xm carries VC0 flits for tx_xp between VC1 flits for tx_yp, in the order of the string below,
  // one character a cycle ('.' for none). tx_yp is down and its turn path full, so VC1 is never
  // popped. tx_xp comes up so that VC0 is popped every cycle from cycle 17 of the string on, which in
  // cycle 25 leaves VC0 in the buffer with no holding word and no read landing while older flits
  // wait in the SRAM and the staging word. The flit that arrives then must not pass them, which the
  // scoreboard checks.
  string starve_arrivals = "010100001101101110011000.0";
  int starve_fill = 6;                  // turn queue and turn buffer Y
  int starve_up = 14;

  function automatic packet starve_packet(int vc, int length);
    packet p;
    p = build(LINK_XM, vc == 0 ? LINK_XP : LINK_YP, length, vc);
    force_vc(p, vc);
    queue_packet(p);
    return p;
  endfunction

  // Cycles in which tx_xp sent nothing although the next flit of these packets had been at rx_xm for
  // the straight-through latency of 3 cycles, counted across packets or only inside them.
  function automatic int tx_xp_idle(packet sent[$], bit within_packets);
    int idle;
    int previous;
    int ready;
    idle = 0;
    previous = -1;
    foreach (sent[i])
      foreach (sent[i].out_cycles[j]) begin
        if (within_packets && j == 0)
          previous = -1;
        ready = sent[i].in_cycles[j] + 3;
        if (previous >= 0 && previous + 1 > ready)
          ready = previous + 1;
        if (previous >= 0 && sent[i].out_cycles[j] > ready)
          idle += sent[i].out_cycles[j] - ready;
        previous = sent[i].out_cycles[j];
      end
    return idle;
  endfunction

  task automatic starved_lane();
    packet sent[$];
    void'($value$plusargs("starve_up=%d", starve_up));
    tx_up_request[LINK_YP] = 0;
    tx_up_request[LINK_XP] = 0;
    repeat (10) @(posedge core_clk);
    repeat (starve_fill)
      void'(starve_packet(1, 1));
    repeat (60) @(posedge core_clk);

    // The buffer writes the SRAM in even cycles after a core reset, and the first flit must reach
    // its queue in one of them.
    if ((cycle - core_run_edge) % 2 == 0)
      @(posedge core_clk);

    // single-flit packets, so that the VC can change every cycle
    for (int step = 0; step < starve_arrivals.len(); step++) begin
      @(negedge core_clk);
      if (step == starve_up)
        tx_up_request[LINK_XP] = 1;
      if (starve_arrivals[step] == "0")
        sent.push_back(starve_packet(0, 1));
      else if (starve_arrivals[step] == "1")
        void'(starve_packet(1, 1));
    end
    repeat (40) @(posedge core_clk);
    tx_up_request[LINK_YP] = 1;
    wait_idle();
    $display("starved lane: tx_xp idle %0d cycles while rx_xm VC0 held flits of its %0d", tx_xp_idle(sent, 0), sent.size());
  endtask

  // The same order repeats with each run of one VC sent as one packet, while the host keeps tx_xp
  // backlogged. tx_xp has credits and two sources, so it must move a flit every cycle.
  task automatic starved_lane_sustained();
    localparam int WINDOW = 1000;
    packet sent[$];
    int unsigned start;
    int moved;
    int step;
    int length;
    bit feeding;
    feeding = 1;
    step = 0;
    fork
      while (feeding) begin
        @(negedge core_clk);
        if (step == 0 || starve_arrivals[step] != starve_arrivals[step - 1]) begin
          length = 1;
          while (step + length < starve_arrivals.len() && starve_arrivals[step + length] == starve_arrivals[step])
            length++;
          if (starve_arrivals[step] == "0")
            sent.push_back(starve_packet(0, length));
          else if (starve_arrivals[step] == "1")
            void'(starve_packet(1, length));
        end
        step = (step + 1) % starve_arrivals.len();
        while (queued_flits(HOST) < 40)
          void'(send(HOST, LINK_XP, MAX_LENGTH));
      end
      begin
        repeat (300) @(posedge core_clk);
        start = out_flits[LINK_XP];
        repeat (WINDOW) @(posedge core_clk);
        moved = int'(out_flits[LINK_XP] - start);
        feeding = 0;
      end
    join
    wait_idle();
    $display("starved lane, repeated with the host on tx_xp: tx_xp %0d flits in %0d cycles, %0d idle cycles inside rx_xm packets",
             moved, WINDOW, tx_xp_idle(sent, 1));
    $display("FIGURE starved_lane_flits_per_kcycle %0d", moved);
    if (moved != WINDOW)
      fail($sformatf("starved lane: tx_xp moved %0d flits in %0d cycles with two backlogged sources", moved, WINDOW));
  endtask

  // TURNS AT FULL RATE
  // Back-to-back 17-flit packets through each turn. In each group every flow
  // has its own turn buffer and output. After the first two packets of a
  // flow its flits must leave on consecutive cycles.
  task automatic test_turns();
    int groups[5][PORTS];
    packet sent[$];
    int cycles[$];
    int gap_at;
    groups[0] = '{IDLE, LINK_YP, IDLE, LINK_ZP, IDLE, LINK_WP, IDLE, HOST, LINK_XP};
    groups[1] = '{IDLE, LINK_ZM, IDLE, LINK_WM, IDLE, HOST, IDLE, IDLE, LINK_YM};
    groups[2] = '{LINK_WP, IDLE, HOST, IDLE, IDLE, IDLE, IDLE, IDLE, LINK_ZP};
    groups[3] = '{HOST, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, LINK_WM};
    groups[4] = '{IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, IDLE, HOST};
    start_up(CONFIG_A);
    for (int group = 0; group < 5; group++) begin
      sent.delete();
      for (int src = 0; src < PORTS; src++)
        if (groups[group][src] != IDLE)
          repeat (10)
            sent.push_back(send(src, groups[group][src], MAX_LENGTH));
      wait_idle();
      for (int src = 0; src < PORTS; src++) begin
        if (groups[group][src] == IDLE)
          continue;
        cycles.delete();
        for (int i = 0; i < sent.size(); i++)
          if (sent[i].src == src)
            for (int j = 0; j < sent[i].out_cycles.size(); j++)
              cycles.push_back(sent[i].out_cycles[j]);
        cycles.sort();
        gap_at = -1;
        for (int i = 2 * MAX_LENGTH + 1; i < cycles.size(); i++)
          if (gap_at < 0 && cycles[i] != cycles[i - 1] + 1)
            gap_at = i;
        $display("turns: %s to %s, %0d flits from cycle %0d to %0d", port_name(src), port_name(groups[group][src]),
                 cycles.size(), cycles[0], cycles[cycles.size() - 1]);
        if (gap_at >= 0)
          fail($sformatf("turns: %s to %s idles %0d cycles before flit %0d", port_name(src),
                         port_name(groups[group][src]), cycles[gap_at] - cycles[gap_at - 1] - 1, gap_at));
      end
    end
    finish_run();
  endtask

  // READY PORTS IN RESET
  // A transfer is offered on each ready port while its domain resets. The
  // reset windows above check the ready outputs edge by edge. After a core
  // reset the first flit is taken three edges after ENABLE is set, and after
  // a cfg reset the first AXI read at m + 4. The AXI master holds its valid
  // through the reset to show that nothing is taken from k + 3 on.
  task automatic test_ready_reset();
    bit [31:0] data;
    bit [1:0] resp;
    start_up(CONFIG_A);

    // Packets to (0, 0, 0, 0) stay valid when the reset sets every ring size to 1.
    for (int round = 0; round < 4; round++) begin
      repeat (6)
        void'(send_home(HOST, $urandom_range(1, 9)));
      repeat (3 * round + 2) @(posedge core_clk);
      assert_core_reset();
      drop_queued(1);
      links_down();
      repeat (4)
        void'(send_home(HOST, 2));
      repeat (6 + round) @(posedge core_clk);
      release_core_reset();
      wait_core_edge(core_m + 3);
      links_up(4);
      repeat (10 + round) @(posedge core_clk);
      u_host.first_accept = -1;
      set_enable(1);
      if (u_host.first_accept != enable_edge + 3)
        fail($sformatf("injection: first transfer at edge %0d, ENABLE set at edge %0d", u_host.first_accept,
                       enable_edge));
      wait_idle();
      configure(CONFIG_A);
    end

    for (int channel = 0; channel < 3; channel++)
      for (int offset = 0; offset < 2; offset++) begin
        @(negedge core_clk);
        u_axi.offer(channel, ADDR_COORD, cfg.coord);
        repeat (offset) @(posedge cfg_clk);
        assert_cfg_reset();
        repeat (8) @(posedge cfg_clk);
        release_cfg_reset();
        wait_cfg_edge(cfg_m + 2);
        @(negedge core_clk);
        u_axi.withdraw();
        u_axi.read(ADDR_COORD, data, resp);
        if (u_axi.read_edge != cfg_run_core_edge)
          fail($sformatf("AXI channel %0d: first read after cfg reset not taken at cfg edge m+4", channel));
        if (resp !== RESP_OKAY || data !== cfg.coord)
          fail($sformatf("COORD after cfg reset: %h response %b", data, resp));
        axi_write_expect(ADDR_DATELINE, cfg.dateline, 4'hF, RESP_OKAY);
      end
    finish_run();
  endtask

  `include "rtr_tb_directed.svh"
  `include "rtr_tb_tied_read.svh"

endmodule
