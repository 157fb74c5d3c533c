// SRAM and clock gate stand-ins for checks of the flit queue's control alone.
//
// No control register of the queue reads flit data or sits behind a clock gate, so a trace found
// with these is a trace of the real queue. Read data is zero and gated registers load every cycle.
module rtr_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  assign read_data = '0;

endmodule

module rtr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
