// Lowest set bit, each output from its own reduction rather than a ripple chain
module hake_slice_first #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_first
    localparam logic [WIDTH-1:0] BELOW = WIDTH'((64'd1 << index) - 64'd1);
    assign first[index] = bits[index] && !(|(bits & BELOW));
  end

endmodule
