// Two-entry queue from a slice's allocator to the turn buffers.
module rtr_turn_queue
  import rtr_pkg::*;
#(
  parameter int TARGETS = 1
) (
  input  logic               clk,
  input  logic               reset_sync,
  input  logic               scan_en,

  input  logic               write,
  input  logic [127:0]       write_flit,
  input  logic               write_head,
  input  logic               write_tail,
  input  logic [4:0]         write_length,
  input  route_t             write_route,
  input  logic [TARGETS-1:0] write_target,
  output logic               ready,

  output logic [TARGETS-1:0] request,         // one line for each turn buffer
  output logic [127:0]       flit,
  output logic               head,
  output logic               tail,
  output logic [4:0]         length,
  output route_t             route,
  input  logic [TARGETS-1:0] grant
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= reset_sync;
  end

  // SPACE SEEN BY THE ALLOCATOR
  // The grant frees its entry at this edge and the allocator sees it in the next cycle, so each entry is
  // reused every second cycle and the two entries carry one flit a cycle.
  logic [1:0] space;
  logic       pop;

  assign pop   = |grant;
  assign ready = space != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      space <= 2'd2;
    end else if (write && !pop) begin
      space <= space - 2'd1;
    end else if (pop && !write) begin
      space <= space + 2'd1;
    end
  end

  // POINTERS AND REQUESTS
  // Requests are kept per entry, so that the lines to the turn buffers leave a flop and one mux.
  logic                    write_pointer;
  logic                    read_pointer;
  logic [1:0][TARGETS-1:0] entry_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_request <= '0;
    end else begin
      if (write) begin
        write_pointer <= !write_pointer;
        entry_request[write_pointer] <= write_target;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        entry_request[read_pointer] <= '0;
      end
    end
  end

  assign request = entry_request[read_pointer];

  // ENTRIES
  // The entry under the write pointer is free whenever space is left, so it is loaded every such cycle
  // and needs no hold path.
  logic [1:0][127:0] entry_flit;
  logic [1:0]        entry_head;
  logic [1:0]        entry_tail;
  logic [1:0][4:0]   entry_length;
  route_t [1:0]      entry_route;

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic         gated_clk;
    logic [127:0] flit_stored;
    logic         head_stored;
    logic         tail_stored;
    logic [4:0]   length_stored;
    route_t       route_stored;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_stored   <= write_flit;
      head_stored   <= write_head;
      tail_stored   <= write_tail;
      length_stored <= write_length;
      route_stored  <= write_route;
    end

    assign entry_flit[i]   = flit_stored;
    assign entry_head[i]   = head_stored;
    assign entry_tail[i]   = tail_stored;
    assign entry_length[i] = length_stored;
    assign entry_route[i]  = route_stored;
  end

  // QUEUE HEAD
  assign flit   = entry_flit[read_pointer];
  assign head   = entry_head[read_pointer];
  assign tail   = entry_tail[read_pointer];
  assign length = entry_length[read_pointer];
  assign route  = entry_route[read_pointer];

endmodule
