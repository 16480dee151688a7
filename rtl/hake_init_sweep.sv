// Initialization sweep: zeros into every way, one set per cycle, after reset and after BIST
module hake_init_sweep (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       collar_select,
  output logic       sweep_write,
  output logic [7:0] sweep_set,
  output logic       init_done
);

  // The sweep waits while the collars select BIST and starts over when they return.
  always_ff @(posedge clk) begin
    if (!rst_n || collar_select) begin
      sweep_write <= 1'b0;
      sweep_set <= '0;
      init_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_set <= sweep_set + 8'd1;
      if (&sweep_set) begin
        sweep_write <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (!init_done) begin
      sweep_write <= 1'b1;
    end
  end

endmodule
