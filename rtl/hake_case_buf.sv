// Buffer kept through synthesis as the anchor of the collar-select case analysis
module hake_case_buf (
  input  logic in,
  output logic out
);

  assign out = in;

endmodule
