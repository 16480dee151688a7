// Arms a module's simulation checks once its synchronized reset has been low
//
// The core reset leaves its synchronizer two edges after power-up, so the
// reset and the state behind it are unknown until then. Synthesis drops the
// flop with the checks that read it.
module hake_check_arm (
  input  logic clk,
  input  logic rst_n,
  output bit   armed
);

  initial begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

endmodule
