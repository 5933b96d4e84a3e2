// T2: adds y and slices it against the twelve thresholds of each symbol.
// The map of a symbol gives, for each previous decision m, the number of
// thresholds thr[m][j] below y, whatever their order.
module lane_slicer
  import dfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                run,
  input  logic [SYMBOLS-1:0][Y_W-1:0]         y_sum,
  input  logic [SYMBOLS-1:0][Y_W-1:1]         y_carry,
  input  logic [3:0][2:0][9:0]                thresholds,
  output logic [SYMBOLS-1:0][Y_W-1:0]         y,
  output logic [SYMBOLS-1:0][3:0][1:0]        maps
);

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  logic [SYMBOLS-1:0][Y_W-1:0]  y_next;
  logic [SYMBOLS-1:0][3:0][1:0] maps_next;

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      y_next[s] = y_sum[s] + {y_carry[s], 1'b0};
      for (int m = 0; m < 4; m++) begin
        maps_next[s][m] = '0;
        for (int j = 0; j < 3; j++) begin
          if (signed'(y_next[s]) > signed'(Y_W'(signed'(thresholds[m][j])))) begin
            maps_next[s][m] = maps_next[s][m] + 2'd1;
          end
        end
      end
    end
  end

  // T2 register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      y <= '0;
      maps <= '0;
    end else begin
      y <= y_next;
      maps <= maps_next;
    end
  end

endmodule
