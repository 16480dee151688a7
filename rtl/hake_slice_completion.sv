// Completion register at the slice's east edge
module hake_slice_completion
  import hake_pkg::*;
  import hake_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  result_t     result,
  input  entry_t      victim_entry,
  output logic        valid,
  output result_t     completion,
  output logic [35:0] victim_tag,
  output logic [15:0] victim_holders,
  output logic        victim_excl
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= load;
    end
  end

  hake_slice_register #(
    .WIDTH($bits(result_t) + 53)
  ) u_fields (
    .clk(clk),
    .load(load),
    .scan_en(scan_en),
    .d({result, victim_entry.tag, victim_entry.presence, victim_entry.state == STATE_EXCLUSIVE}),
    .q({completion, victim_tag, victim_holders, victim_excl})
  );

endmodule
