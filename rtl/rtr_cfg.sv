// Configuration unit: AXI4-Lite slave on cfg_clk, registers and counters on core_clk.
module rtr_cfg
  import rtr_pkg::*;
(
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_reset_sync,
  input  logic        cfg_reset_sync,
  input  logic        scan_en,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,        // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,        // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic [31:0] coord,
  output logic [31:0] ring_size,
  output logic [31:0] dateline,
  output logic        enable,
  input  logic [7:0]  rx_flit_event,
  input  logic        inj_flit_event,
  input  logic [7:0]  tx_flit_event,
  input  logic        ej_flit_event,
  input  logic [7:0]  rx_error_event,
  input  logic        inj_error_event,
  input  logic [7:0]  rx_up,
  input  logic [7:0]  tx_up
);

  logic        cfg_in_reset;
  logic        core_in_reset;
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic        answer_mapped;
  logic        answer_error;
  logic [31:0] answer_data;

  // AXI SIDE
  rtr_cfg_axi u_axi (
    .clk             (cfg_clk),
    .reset_sync      (cfg_reset_sync),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr[11:2]),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr[11:2]),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .in_reset        (cfg_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .answer_mapped   (answer_mapped),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .core_in_reset   (core_in_reset),
    .rx_up           (rx_up),
    .tx_up           (tx_up)
  );

  // CORE SIDE
  rtr_cfg_regs u_regs (
    .clk             (core_clk),
    .reset_sync      (core_reset_sync),
    .scan_en         (scan_en),
    .cfg_in_reset    (cfg_in_reset),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .answer_mapped   (answer_mapped),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .in_reset        (core_in_reset),
    .coord           (coord),
    .ring_size       (ring_size),
    .dateline        (dateline),
    .enable          (enable),
    .rx_flit_event   (rx_flit_event),
    .inj_flit_event  (inj_flit_event),
    .tx_flit_event   (tx_flit_event),
    .ej_flit_event   (ej_flit_event),
    .rx_error_event  (rx_error_event),
    .inj_error_event (inj_error_event)
  );

endmodule
