module rtr_tb_turn_probe #(
  parameter int SOURCES   = 4,
  parameter bit INJECTION = 1'b1
) (
  input logic               clk,
  input logic [SOURCES-1:0] request,
  input logic               granted,
  input logic               lane_pop
);
  timeunit 1ns;
  timeprecision 1ps;

  import rtr_ref_model::*;
  import rtr_tb_env::*;

  // Turn buffers X to W have the injection source and one source a dimension before them, E has none.
  localparam int TURN = INJECTION ? SOURCES - 1 : DIMS;
  localparam string NAME = "xyzwe";

  int floor_flits = 1000;
  int writes = 0;
  int reads = 0;
  int cycles = 0;
  int starved = 0;
  int contended = 0;
  int windows = 0;
  int least = 1 << 30;
  bit was_open = 0;
  bit reported = 0;

  initial
    void'($value$plusargs("turn_floor=%d", floor_flits));

  // COUNTS
  // The strobes are sampled between edges, where the window flag set by the bench at an edge is
  // already stable.
  always @(negedge clk) begin
    if (turn_window_open[TURN]) begin
      cycles++;
      writes += int'(granted);
      reads += int'(lane_pop);
      if (request == '0)
        starved++;
      if ($countones(request) > 1)
        contended++;
    end

    // window judged as it closes
    if (was_open && !turn_window_open[TURN]) begin
      windows++;
      $display("turn buffer %s, window %0d: %0d writes and %0d reads in %0d cycles, %0d without a request, %0d with two or more",
               NAME.substr(TURN, TURN), turn_window_name, writes, reads, cycles, starved, contended);
      if (starved != 0)
        fail($sformatf("turn buffer %s: no source requested it in %0d cycles of window %0d, so it was not saturated",
                       NAME.substr(TURN, TURN), starved, turn_window_name));
      if (writes * 1000 < floor_flits * cycles || reads * 1000 < floor_flits * cycles)
        fail($sformatf("turn buffer %s: %0d writes and %0d reads in %0d saturated cycles, below %0d a kcycle",
                       NAME.substr(TURN, TURN), writes, reads, cycles, floor_flits));
      least = (writes < least) ? writes : least;
      least = (reads < least) ? reads : least;
      writes = 0;
      reads = 0;
      cycles = 0;
      starved = 0;
      contended = 0;
    end
    was_open = turn_window_open[TURN];

    // A buffer without a window in this run prints no figure, which the make target counts.
    if (turn_windows_done && !reported) begin
      reported = 1;
      if (windows != 0)
        $display("FIGURE turn_%s_flits_per_kcycle %0d", NAME.substr(TURN, TURN), least);
    end
  end

endmodule

bind rtr_turn_buffer rtr_tb_turn_probe #(
  .SOURCES   (SOURCES),
  .INJECTION (INJECTION)
) u_flow_probe (
  .clk      (clk),
  .request  (request),
  .granted  (granted),
  .lane_pop (lane_pop)
);
