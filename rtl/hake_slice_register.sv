// Register bank loaded through its own clock gate
module hake_slice_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  hake_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
