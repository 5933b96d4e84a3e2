// SRAM wrapper of the 256x128 macro, blocked in test mode
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         macro_ce;
  logic [127:0] macro_rdata;

  // Test mode blocking
  assign macro_ce = ce & !scan_mode;
  assign rdata = macro_rdata & {128{!scan_mode}};

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (macro_ce)
  );

endmodule
