// Read and write slots of the single-port ways
module hake_slice_slots (
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic init_done,
  output logic read_start,
  output logic correct_valid,
  output logic compare_valid,
  output logic update_valid
);

  // A read in cycle r writes back in r+3, so no read starts one or three cycles after another.
  assign read_start = head_valid && init_done && !correct_valid && !update_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      compare_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      correct_valid <= read_start;
      compare_valid <= correct_valid;
      update_valid <= compare_valid;
    end
  end

endmodule
