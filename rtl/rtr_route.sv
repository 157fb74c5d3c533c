// Dimension-order route of a head flit from this node's coordinates and ring sizes.
module rtr_route
  import rtr_pkg::*;
(
  input  logic [31:0] coord,
  input  logic [31:0] ring_size,
  input  logic [31:0] dest,
  output route_t      route
);

  for (genvar dim = 0; dim < DIMS; dim++) begin : gen_dim
    logic [7:0] here;
    logic [7:0] there;
    logic [7:0] size;
    logic [8:0] difference;
    logic [8:0] delta;

    assign here  = coord[8*dim +: 8];
    assign there = dest[DEST_LSB + 8*dim +: 8];
    assign size  = ring_size[8*dim +: 8];

    // DISTANCE MODULO THE RING SIZE
    // Coordinates are below the ring size, so one correction by the size is enough.
    assign difference = {1'b0, there} - {1'b0, here};
    assign delta      = difference[8] ? difference + {1'b0, size} : difference;

    // A ring size of 0 is out of range and taken as a finished dimension.
    assign route.move[dim]  = size != 8'd0 && delta != 9'd0;
    assign route.minus[dim] = {delta, 1'b0} > {2'b00, size};
  end

endmodule
