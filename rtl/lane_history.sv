// Decision history: the three blocks behind the T3 register
module lane_history
  import dfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    run,
  input  logic [SYMBOLS-1:0][1:0] decisions,
  output logic [SYMBOLS-1:0][1:0] hist1,
  output logic [SYMBOLS-1:0][1:0] hist2,
  output logic [14:0][1:0]        hist3       // symbols 10 to 24
);

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // The longest delay (139 UI) reaches symbol 10 of the oldest block, so its
  // first ten symbols are never kept.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      hist1 <= '0;
      hist2 <= '0;
      hist3 <= '0;
    end else begin
      hist1 <= decisions;
      hist2 <= hist1;
      hist3 <= hist2[SYMBOLS-1:10];
    end
  end

endmodule
