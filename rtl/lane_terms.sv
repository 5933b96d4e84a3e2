// A1: the error sign of each symbol and the sign products that adaptation sums.
// y and the taps' decisions are delayed here to meet their block's decisions.
// The error e = y - h1 L(dp) - r(d) is reduced to carry-save rows, its sign is
// taken from their sum and its zero test from the rows directly. Each term t in
// {-1, 0, +1} is kept as t + 1 in two bits (plus, zero).
module lane_terms
  import dfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                run,
  input  logic [SYMBOLS-1:0][Y_W-1:0]         y,            // T2 register
  input  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] pairs,        // T1 register
  input  logic [SYMBOLS-1:0][1:0]             decisions,    // T3 register
  input  logic [1:0]                          previous,     // hist1 symbol 24
  input  logic [WEIGHT_W-1:0]                 h1,
  input  logic [3:0][WEIGHT_W-1:0]            level,
  input  logic [NUM_TAPS-1:0][WEIGHT_W-1:0]   amp,
  input  logic [NUM_TAPS-1:0][PHASE_W-1:0]    phase,
  output logic [SYMBOLS-1:0][1:0]             h1_terms,
  output logic [3:0][SYMBOLS-1:0][1:0]        level_terms,
  output logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] amp_terms,
  output logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] phase_terms
);

  // Signs are {plus, minus}
  function automatic logic [1:0] sign_product(input logic [1:0] a, input logic [1:0] b);
    sign_product = {(a[1] & b[1]) | (a[0] & b[0]), (a[1] & b[0]) | (a[0] & b[1])};
  endfunction

  function automatic logic [1:0] term_code(input logic [1:0] sign);
    term_code = {sign[1], !sign[1] & !sign[0]};
  endfunction

  // sgn((8 - ph) L(near) + ph L(far)). Levels of one sign give that sign.
  // Otherwise the near level wins below a phase of 2, 4 or 6 (far level three
  // times larger, equal, or a third), the two cancel at it and the far level
  // wins above it.
  function automatic logic [1:0] amp_regressor(input logic [2:0] below, input logic [2:0] equal,
                                               input logic [1:0] near, input logic [1:0] far);
    logic near_large;
    logic far_large;
    logic [1:0] index;
    near_large = near[1] ~^ near[0];
    far_large = far[1] ~^ far[0];
    index = (near_large & !far_large) ? 2'd2 : (!near_large & far_large) ? 2'd0 : 2'd1;
    if (near[1] == far[1] || below[index]) begin
      amp_regressor = {near[1], !near[1]};
    end else if (equal[index]) begin
      amp_regressor = 2'b00;
    end else begin
      amp_regressor = {far[1], !far[1]};
    end
  endfunction

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Delays to the block's decisions
  logic [SYMBOLS-1:0][Y_W-1:0]         y_delayed;
  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] pairs_t2;
  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] pairs_t3;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      y_delayed <= '0;
      pairs_t2 <= '0;
      pairs_t3 <= '0;
    end else begin
      y_delayed <= y;
      pairs_t2 <= pairs;
      pairs_t3 <= pairs_t2;
    end
  end

  // Error rows
  logic [SYMBOLS-1:0][1:0]          prior;
  logic [SYMBOLS-1:0][4:0][Y_W-1:0] rows;
  logic [Y_W-1:0]                   h1_wide;

  assign h1_wide = Y_W'(signed'(h1));

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      prior[s] = (s == 0) ? previous : decisions[s-1];

      // -r(d) is ~r + 1 and -h1 L(dp) is h1 + 2 h1, h1, ~h1 + 1 or ~h1 + ~(2 h1) + 2.
      // Row 1 gathers the constants (1, 1, 2 or 3 by dp).
      rows[s][0] = y_delayed[s];
      rows[s][1] = Y_W'({prior[s][1], !prior[s][1] | prior[s][0]});
      rows[s][2] = ~Y_W'(signed'(level[decisions[s]]));
      rows[s][3] = prior[s][1] ? ~h1_wide : h1_wide;
      case (prior[s])
        2'd0: rows[s][4] = h1_wide << 1;
        2'd3: rows[s][4] = ~(h1_wide << 1);
        default: rows[s][4] = '0;
      endcase
    end
  end

  // Error signs
  logic [SYMBOLS-1:0][Y_W-1:0] error_sum;
  logic [SYMBOLS-1:0][Y_W-1:1] error_carry;
  logic [SYMBOLS-1:0][1:0]     error_sign;

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_error
    logic [Y_W-1:0] carry_row;
    logic [Y_W-1:0] error;
    logic           zero;

    lane_csa #(
      .TERMS(5),
      .WIDTH(Y_W)
    ) u_csa (
      .terms(rows[s]),
      .sum  (error_sum[s]),
      .carry(error_carry[s])
    );

    // Sum and carry rows add to 0 exactly when each bit of their XOR equals
    // the OR of the bit below.
    assign carry_row = {error_carry[s], 1'b0};
    assign error = error_sum[s] + carry_row;
    assign zero = (error_sum[s] ^ carry_row) == ((error_sum[s] | carry_row) << 1);
    assign error_sign[s] = {!error[Y_W-1] & !zero, error[Y_W-1]};
  end

  // Regressor signs, then the terms
  logic [NUM_TAPS-1:0][1:0]              amp_sign;
  logic [NUM_TAPS-1:0][2:0]              phase_below;
  logic [NUM_TAPS-1:0][2:0]              phase_equal;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] amp_regress;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] phase_regress;
  logic [SYMBOLS-1:0][1:0]               h1_next;
  logic [3:0][SYMBOLS-1:0][1:0]          level_next;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] amp_next;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] phase_next;

  always_comb begin
    for (int t = 0; t < NUM_TAPS; t++) begin
      amp_sign[t] = {!amp[t][WEIGHT_W-1] && amp[t] != '0, amp[t][WEIGHT_W-1]};
      for (int i = 0; i < 3; i++) begin
        phase_below[t][i] = phase[t] < 3'(2 * i + 2);
        phase_equal[t][i] = phase[t] == 3'(2 * i + 2);
      end
      for (int s = 0; s < SYMBOLS; s++) begin
        amp_regress[t][s] = amp_regressor(phase_below[t], phase_equal[t], pairs_t3[t][s + 1], pairs_t3[t][s]);
        phase_regress[t][s] = sign_product(amp_sign[t], {pairs_t3[t][s] > pairs_t3[t][s + 1], pairs_t3[t][s] < pairs_t3[t][s + 1]});
      end
    end

    for (int s = 0; s < SYMBOLS; s++) begin
      h1_next[s] = term_code(sign_product(error_sign[s], {prior[s][1], !prior[s][1]}));
      for (int k = 0; k < 4; k++) begin
        level_next[k][s] = (decisions[s] == 2'(k)) ? term_code(error_sign[s]) : 2'b01;
      end
      for (int t = 0; t < NUM_TAPS; t++) begin
        amp_next[t][s] = term_code(sign_product(error_sign[s], amp_regress[t][s]));
        phase_next[t][s] = term_code(sign_product(error_sign[s], phase_regress[t][s]));
      end
    end
  end

  // A1 register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      h1_terms <= '0;
      level_terms <= '0;
      amp_terms <= '0;
      phase_terms <= '0;
    end else begin
      h1_terms <= h1_next;
      level_terms <= level_next;
      amp_terms <= amp_next;
      phase_terms <= phase_next;
    end
  end

endmodule
