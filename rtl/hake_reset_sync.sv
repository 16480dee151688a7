// Synchronous release of an asynchronous active-low reset
module hake_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_rst_n;
    sync_rst_n <= first_stage;
  end

endmodule
