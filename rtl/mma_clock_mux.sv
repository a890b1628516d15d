module mma_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // the kit has no 2:1 mux, so the select is an inverter and an ao22
  INVx2_ASAP7_75t_R u_select_inv (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(test_mode),
    .B1(clk_func),
    .B2(func_select),
    .Y(clk_out)
  );

endmodule
