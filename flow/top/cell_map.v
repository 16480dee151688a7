// Top-only wrappers mapped to named kit cells
module hake_clock_mux (
  input  func_clk,
  input  test_clk,
  input  select_test,
  output clk_out
);

  wire select_func;

  INVx2_ASAP7_75t_R _TECHMAP_REPLACE_.select_inverter (
    .A(select_test),
    .Y(select_func)
  );

  (* keep *) AO22x2_ASAP7_75t_R _TECHMAP_REPLACE_ (
    .A1(func_clk),
    .A2(select_func),
    .B1(test_clk),
    .B2(select_test),
    .Y(clk_out)
  );

endmodule
