// T1: window select of each tap's decision pair, weighted levels and the sum.
// Each tap picks 26 adjacent decisions from the history window in two one-hot
// steps (delay offset bits 5:3, then 2:0), and each decision selects one of the
// tap's precomputed products. The products and the sample are added in carry
// save, and the register keeps y as sum and carry with the taps' decisions.
module lane_window
  import dfe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   run,
  input  logic [SYMBOLS-1:0][SAMPLE_W-1:0]       samples,
  input  logic [88:0][1:0]                       window,        // history decisions 10 to 98
  input  logic [NUM_TAPS-1:0][7:0]               delay_low,     // one-hot offset[2:0]
  input  logic [NUM_TAPS-1:0][7:0]               delay_high,    // one-hot offset[5:3]
  input  logic [NUM_TAPS-1:0][3:0][9:0]          near_product,  // -wn L(d) for d = 0 to 3
  input  logic [NUM_TAPS-1:0][3:0][9:0]          far_product,   // -wf L(d)
  output logic [SYMBOLS-1:0][Y_W-1:0]            y_sum,
  output logic [SYMBOLS-1:0][Y_W-1:1]            y_carry,
  output logic [NUM_TAPS-1:0][SYMBOLS:0][1:0]    pairs          // far of s at s, near of s at s+1
);

  localparam int TERMS = 2 * NUM_TAPS + 1;

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Window shift per tap, coarse step first
  logic [NUM_TAPS-1:0][32:0][1:0]      coarse;
  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] selected;

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      for (int k = 0; k < 33; k++) begin
        coarse[t][k] = '0;
        for (int h = 0; h < 8; h++) begin
          coarse[t][k] = coarse[t][k] | ({2{delay_high[t][h]}} & window[k + 56 - 8 * h]);
        end
      end
      for (int i = 0; i <= SYMBOLS; i++) begin
        selected[t][i] = '0;
        for (int l = 0; l < 8; l++) begin
          selected[t][i] = selected[t][i] | ({2{delay_low[t][l]}} & coarse[t][i + 7 - l]);
        end
      end
    end
  end

  // Products and carry-save sum
  logic [SYMBOLS-1:0][TERMS-1:0][Y_W-1:0] terms;
  logic [SYMBOLS-1:0][Y_W-1:0]            sum_next;
  logic [SYMBOLS-1:0][Y_W-1:1]            carry_next;

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      terms[s][0] = Y_W'(signed'(samples[s]));
      for (int t = 0; t < NUM_TAPS; t++) begin
        terms[s][2 * t + 1] = Y_W'(signed'(near_product[t][selected[t][s + 1]]));
        terms[s][2 * t + 2] = Y_W'(signed'(far_product[t][selected[t][s]]));
      end
    end
  end

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
    lane_csa #(
      .TERMS(TERMS),
      .WIDTH(Y_W)
    ) u_csa (
      .terms(terms[s]),
      .sum  (sum_next[s]),
      .carry(carry_next[s])
    );
  end

  // T1 register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      y_sum <= '0;
      y_carry <= '0;
      pairs <= '0;
    end else begin
      y_sum <= sum_next;
      y_carry <= carry_next;
      pairs <= selected;
    end
  end

endmodule
