// AXI4-Lite slave of the configuration registers, on cfg_clk.
module rtr_cfg_axi
  import rtr_pkg::*;
(
  input  logic        clk,
  input  logic        reset_sync,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        in_reset,          // unit reset register
  output logic        request,           // toggles once a transaction
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,       // equals request once the core side has answered
  input  logic        answer_mapped,
  input  logic        answer_error,
  input  logic [31:0] answer_data,

  input  logic        core_in_reset,
  input  logic [7:0]  rx_up,
  input  logic [7:0]  tx_up
);

  logic        reset;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:2] aw_address;
  logic [11:2] ar_address;
  logic        in_flight;                // request sent, answer not yet taken

  logic        done;
  logic        free;
  logic        write_complete;
  logic        dispatch_write;
  logic        dispatch_read;
  logic        dispatch;
  logic        accept;
  logic        local_id;
  logic        local_status;
  logic [1:0]  response;
  logic [31:0] status_word;
  logic [31:0] read_value;

  // RESET REGISTER
  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  assign in_reset = reset;

  // PIN REGISTERS
  // A ready is high for single cycles only, and these registers load only
  // while it is high. A beat taken at that edge is thus held until the
  // transaction is done, because no ready rises again before that.
  always_ff @(posedge clk) begin
    if (axi_awready)
      aw_address <= axi_awaddr;
    if (axi_wready)
      request_data <= axi_wdata;
    if (axi_wready)
      request_strobe <= axi_wstrb;
    if (axi_arready)
      ar_address <= axi_araddr;
  end

  // DISPATCH
  always_comb begin
    done           = in_flight && (acknowledge == request);
    free           = !in_flight || done;
    write_complete = aw_held && w_held;
    dispatch_write = free && write_complete;
    dispatch_read  = free && ar_held && !write_complete;
    dispatch       = dispatch_write || dispatch_read;
    accept         = !in_flight && !dispatch && !axi_bvalid && !axi_rvalid;
  end

  assign request_address = request_write ? aw_address : ar_address;

  // ANSWER
  // ID and STATUS are answered here. Every other address is decoded on the
  // core side, which also reports whether the core was in reset.
  always_comb begin
    local_id     = request_address == REG_ID[11:2];
    local_status = request_address == REG_STATUS[11:2];
    status_word  = {8'h00, tx_up, rx_up, 7'h00, core_in_reset};

    if (local_id || local_status)
      response = RESP_OKAY;
    else if (!answer_mapped)
      response = RESP_DECERR;
    else if (answer_error)
      response = RESP_SLVERR;
    else
      response = RESP_OKAY;

    if (local_id)
      read_value = ID_VALUE;
    else if (local_status)
      read_value = status_word;
    else
      read_value = answer_data;
  end

  always_ff @(posedge clk) begin
    if (done && !request_write)
      axi_rdata <= read_value;
  end

  // CONTROL
  // Each ready falls for at least one cycle after it was high, so that a
  // beat registered at the pin is seen before another one can be taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awready   <= 1'b0;
      axi_wready    <= 1'b0;
      axi_arready   <= 1'b0;
      aw_held       <= 1'b0;
      w_held        <= 1'b0;
      ar_held       <= 1'b0;
      in_flight     <= 1'b0;
      request       <= 1'b0;
      request_write <= 1'b0;
      axi_bvalid    <= 1'b0;
      axi_bresp     <= RESP_OKAY;
      axi_rvalid    <= 1'b0;
      axi_rresp     <= RESP_OKAY;
    end else begin
      axi_awready <= !reset_sync && accept && !axi_awready && !aw_held;
      axi_wready  <= !reset_sync && accept && !axi_wready && !w_held;
      axi_arready <= !reset_sync && accept && !axi_arready && !ar_held;

      if (axi_awready)
        aw_held <= axi_awvalid;
      else if (dispatch_write)
        aw_held <= 1'b0;

      if (axi_wready)
        w_held <= axi_wvalid;
      else if (dispatch_write)
        w_held <= 1'b0;

      if (axi_arready)
        ar_held <= axi_arvalid;
      else if (dispatch_read)
        ar_held <= 1'b0;

      if (dispatch) begin
        request       <= !request;
        request_write <= dispatch_write;
        in_flight     <= 1'b1;
      end else if (done) begin
        in_flight     <= 1'b0;
      end

      // bready and rready act in the same cycle, because a valid that
      // stayed high for a cycle after its handshake would be a second
      // response.
      if (done && request_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= response;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end

      if (done && !request_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= response;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
