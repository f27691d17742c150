// Lowest set bit of a request vector, as a one-hot grant.
module ha_first_one #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] above             // every bit above the grant
);

  localparam int LEVELS = $clog2(WIDTH);

  // Parallel prefix OR of the requests below each bit, log2(WIDTH) levels deep
  logic [WIDTH-1:0] below [LEVELS+1];

  assign below[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    assign below[level+1] = below[level] | (below[level] << (1 << level));
  end

  assign grant = request & ~below[LEVELS];
  assign above = below[LEVELS];

endmodule
