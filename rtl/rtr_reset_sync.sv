// Two-stage reset synchronizer built from plain flops.
module rtr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_sync
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    reset_sync  <= first_stage;
  end

endmodule
