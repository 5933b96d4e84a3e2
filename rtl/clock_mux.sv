// Test clock mux: the functional clock, or the test clock in scan mode
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  assign clk_out = select_test ? clk_test : clk_func;

endmodule
