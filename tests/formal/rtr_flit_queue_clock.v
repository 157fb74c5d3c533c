// Clock and input registers around the flit queue properties.
module rtr_flit_queue_clock (
  input         reset_free,
  input  [1:0]  in_valid_free,
  input  [127:0] in_flit_free,
  input  [1:0]  lane_pop_free
);

  // CLOCK
  (* gclk *) reg global_clock;
  reg clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // INPUTS
  // Inputs change only after a rising edge, as they would from the buffer's own registers.
  reg         reset = 1'b1;
  reg         checking = 1'b0;
  reg [1:0]   in_valid;
  reg [127:0] in_flit;
  reg [1:0]   lane_pop;

  always @(posedge clk) begin
    reset    <= reset_free;
    in_valid <= in_valid_free;
    in_flit  <= in_flit_free;
    lane_pop <= lane_pop_free;
    if (reset) begin
      checking <= 1'b1;
    end
  end

  rtr_flit_queue_props u_props (
    .clk      (clk),
    .reset    (reset),
    .checking (checking),
    .in_valid (in_valid),
    .in_flit  (in_flit),
    .lane_pop (lane_pop)
  );

endmodule
