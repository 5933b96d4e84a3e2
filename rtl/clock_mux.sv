// Test clock mux: the functional clock, or the test clock in scan mode
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // Kit cells, so that synthesis adds no consensus term through which the
  // timer and the crossing search would see both clocks with the select held
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select_test),
    .Y(select_func)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1(clk_test),
    .A2(select_test),
    .B1(clk_func),
    .B2(select_func),
    .Y (clk_out)
  );

endmodule
