// A2: sums of the 25 terms of each adaptation loop
module lane_sums
  import dfe_pkg::*;
#(
  parameter int LOOPS = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               run,
  input  logic [LOOPS-1:0][SYMBOLS-1:0][1:0] terms,     // t + 1 of each symbol
  output logic [LOOPS-1:0][SUM_W-1:0]        sums
);

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // The terms are kept as t + 1, so the tree also adds -25
  logic [LOOPS-1:0][SUM_W-1:0] sums_next;

  for (genvar loop = 0; loop < LOOPS; loop++) begin : g_loop
    logic [SYMBOLS:0][SUM_W-1:0] rows;
    logic [SUM_W-1:0]            sum_row;
    logic [SUM_W-1:1]            carry_row;

    always_comb begin
      rows[0] = SUM_W'(-SYMBOLS);
      for (int s = 0; s < SYMBOLS; s++) begin
        rows[s + 1] = SUM_W'(terms[loop][s]);
      end
    end

    lane_csa #(
      .TERMS(SYMBOLS + 1),
      .WIDTH(SUM_W)
    ) u_csa (
      .terms(rows),
      .sum  (sum_row),
      .carry(carry_row)
    );

    assign sums_next[loop] = sum_row + {carry_row, 1'b0};
  end

  // A2 register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      sums <= sums_next;
    end
  end

endmodule
