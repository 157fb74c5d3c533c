module rtr_tb_axi (
  input  logic        cfg_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;
  import rtr_tb_env::*;

  localparam int TIMEOUT = 200;         // cfg_clk cycles for one transaction

  // Every port signal is driven from the clocked block below. Tasks only
  // queue commands and wait, since a nonblocking assignment from a process
  // woken by the clock edge may reach the design at that same edge in some
  // simulators.
  typedef struct {
    bit write;
    bit read;
    bit [11:0] waddr;
    bit [31:0] data;
    bit [3:0] strobes;
    bit [11:0] raddr;
    int address_delay;                  // cycles before awvalid
    int data_delay;                     // cycles before wvalid
  } command_t;

  typedef struct {
    bit [1:0] bresp;
    bit [31:0] rdata;
    bit [1:0] rresp;
    int write_edge;                     // core_clk edge of the last write channel handshake
    int read_edge;                      // core_clk edge of the read address handshake
  } result_t;

  // MASTER SETTINGS
  int ready_delay = 0;                  // largest wait before bready or rready
  int order_mode = 0;                   // 0 together, 1 address first, 2 data first, 3 random
  bit monitor_on = 0;                   // off from a cfg reset until it has acted
  bit hold[3] = '{0, 0, 0};             // AW, W, AR valid held high regardless of commands

  // QUEUE AND RESULTS
  command_t commands[$];
  result_t results[int];
  int issued = 0;
  int completed = 0;
  int write_edge = 0;
  int read_edge = 0;

  // TRANSACTION STATE
  bit active = 0;
  command_t current;
  result_t outcome;
  bit aw_left = 0;
  bit w_left = 0;
  bit b_left = 0;
  bit ar_left = 0;
  bit r_left = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int b_wait = 0;
  int r_wait = 0;
  int age = 0;

  initial begin
    awvalid = 0;
    awaddr = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    bready = 0;
    arvalid = 0;
    araddr = '0;
    rready = 0;
  end

  always @(posedge cfg_clk) begin
    // handshakes at this edge
    if (active) begin
      if (aw_left && awvalid && awready === 1'b1)
        aw_left = 0;
      if (w_left && wvalid && wready === 1'b1)
        w_left = 0;
      if (current.write && !aw_left && !w_left && outcome.write_edge == 0) begin
        outcome.write_edge = cycle;
        if ({current.waddr[11:2], 2'b00} == ADDR_CONTROL && current.strobes[0]) begin
          control_write_edge = cycle;
          control_write_value = current.data[0];
        end
      end
      if (ar_left && arvalid && arready === 1'b1) begin
        ar_left = 0;
        outcome.read_edge = cycle;
      end
      if (b_left && !aw_left && !w_left && bready && bvalid === 1'b1) begin
        b_left = 0;
        outcome.bresp = bresp;
      end
      if (r_left && !ar_left && rready && rvalid === 1'b1) begin
        r_left = 0;
        outcome.rdata = rdata;
        outcome.rresp = rresp;
      end
      age++;
      if (age > TIMEOUT) begin
        fail($sformatf("axi: transaction on %h/%h timed out (left aw %0d w %0d b %0d ar %0d r %0d)",
                       current.waddr, current.raddr, aw_left, w_left, b_left, ar_left, r_left));
        aw_left = 0;
        w_left = 0;
        b_left = 0;
        ar_left = 0;
        r_left = 0;
      end
      if (!aw_left && !w_left && !b_left && !ar_left && !r_left) begin
        results[completed] = outcome;
        write_edge = outcome.write_edge;
        read_edge = outcome.read_edge;
        completed++;
        active = 0;
      end
    end

    // next command
    if (!active && commands.size() != 0) begin
      current = commands[0];
      commands.delete(0);
      active = 1;
      age = 0;
      outcome = '{bresp: 2'b00, rdata: 32'h0, rresp: 2'b00, write_edge: 0, read_edge: 0};
      aw_left = current.write;
      w_left = current.write;
      b_left = current.write;
      ar_left = current.read;
      r_left = current.read;
      aw_wait = current.address_delay;
      w_wait = current.data_delay;
      b_wait = $urandom_range(0, ready_delay);
      r_wait = $urandom_range(0, ready_delay);
    end

    // drive the next cycle
    if (active && aw_left && aw_wait == 0) begin
      awvalid <= 1;
      awaddr <= current.waddr;
    end else begin
      awvalid <= hold[0];
      awaddr <= hold[0] ? current.waddr : 12'($urandom);
    end
    if (active && w_left && w_wait == 0) begin
      wvalid <= 1;
      wdata <= current.data;
      wstrb <= current.strobes;
    end else begin
      wvalid <= hold[1];
      wdata <= hold[1] ? current.data : $urandom;
      wstrb <= 4'hF;
    end
    if (active && ar_left) begin
      arvalid <= 1;
      araddr <= current.raddr;
    end else begin
      arvalid <= hold[2];
      araddr <= hold[2] ? current.raddr : 12'($urandom);
    end
    if (aw_wait > 0)
      aw_wait--;
    if (w_wait > 0)
      w_wait--;

    // response ready, early or after a wait once the response shows
    bready <= active && b_left && (b_wait == 0);
    if (active && b_left && bvalid === 1'b1 && b_wait > 0)
      b_wait--;
    rready <= active && r_left && (r_wait == 0);
    if (active && r_left && rvalid === 1'b1 && r_wait > 0)
      r_wait--;
  end

  // TRANSACTIONS
  task automatic run(command_t command, output result_t result);
    int ticket;
    ticket = issued;
    issued++;
    commands.push_back(command);
    while (completed <= ticket)
      @(posedge cfg_clk);
    result = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobes,
                       output bit [1:0] resp);
    command_t command;
    result_t result;
    int mode;
    int delay;
    mode = (order_mode == 3) ? $urandom_range(0, 2) : order_mode;
    delay = $urandom_range(1, 3);
    command = '{write: 1, read: 0, waddr: addr, data: data, strobes: strobes, raddr: 12'h0,
                address_delay: (mode == 2) ? delay : 0, data_delay: (mode == 1) ? delay : 0};
    run(command, result);
    resp = result.bresp;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    command_t command;
    result_t result;
    command = '{write: 0, read: 1, waddr: 12'h0, data: 32'h0, strobes: 4'h0, raddr: addr,
                address_delay: 0, data_delay: 0};
    run(command, result);
    data = result.rdata;
    resp = result.rresp;
  endtask

  // Address, data and read address offered in the same cycle.
  task automatic write_and_read(input bit [11:0] waddr, input bit [31:0] data, input bit [11:0] raddr,
                                output bit [1:0] bresp_out, output bit [31:0] rdata_out,
                                output bit [1:0] rresp_out);
    command_t command;
    result_t result;
    command = '{write: 1, read: 1, waddr: waddr, data: data, strobes: 4'hF, raddr: raddr,
                address_delay: 0, data_delay: 0};
    run(command, result);
    bresp_out = result.bresp;
    rdata_out = result.rdata;
    rresp_out = result.rresp;
  endtask

  // A valid held on one channel across a reset, and taken back.
  function automatic void offer(int channel, bit [11:0] addr, bit [31:0] data);
    current.waddr = addr;
    current.raddr = addr;
    current.data = data;
    hold[channel] = 1;
  endfunction

  function automatic void withdraw();
    hold = '{0, 0, 0};
  endfunction

  // MONITOR
  // Responses come only for accepted requests, and a response that waits
  // keeps its value.
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  bit [1:0] b_held = '0;
  bit [1:0] r_resp_held = '0;
  bit [31:0] r_data_held = '0;

  always @(posedge cfg_clk) begin
    if (monitor_on && judge) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("axi: unknown ready or valid output");
      if (bvalid === 1'b1 && $isunknown(bresp))
        fail("axi: unknown bresp");
      if (rvalid === 1'b1 && $isunknown({rresp, rdata}))
        fail("axi: unknown rresp or rdata");
      if (b_waiting && (bvalid !== 1'b1 || bresp !== b_held))
        fail("axi: write response changed before it was taken");
      if (r_waiting && (rvalid !== 1'b1 || rresp !== r_resp_held || rdata !== r_data_held))
        fail("axi: read response changed before it was taken");
      if (bvalid === 1'b1 && (aw_count <= b_count || w_count <= b_count))
        fail("axi: bvalid without an accepted write");
      if (rvalid === 1'b1 && ar_count <= r_count)
        fail("axi: rvalid without an accepted read");
      if (awvalid && awready === 1'b1)
        aw_count++;
      if (wvalid && wready === 1'b1)
        w_count++;
      if (arvalid && arready === 1'b1)
        ar_count++;
      b_waiting = (bvalid === 1'b1) && !bready;
      b_held = bresp;
      r_waiting = (rvalid === 1'b1) && !rready;
      r_resp_held = rresp;
      r_data_held = rdata;
      if (bvalid === 1'b1 && bready)
        b_count++;
      if (rvalid === 1'b1 && rready)
        r_count++;
    end else begin
      b_waiting = 0;
      r_waiting = 0;
    end
  end

  function automatic void clear_monitor();
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_waiting = 0;
    r_waiting = 0;
  endfunction

endmodule
