// Derived registers: thresholds and tap products from the accumulators.
// The first stage forms the midpoints, 3 h1, 3 A and A ph, and the second the
// twelve thresholds, each tap's eight products -w L(d) and the one-hot delay
// offset, so T1 and T2 see the accumulators of two cycles before. Both stages
// run on the free clock and reset to what the default accumulators give.
module lane_derive
  import dfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [WEIGHT_W-1:0]                h1,
  input  logic [3:0][WEIGHT_W-1:0]           level,
  input  logic [NUM_TAPS-1:0][WEIGHT_W-1:0]  amp,
  input  logic [NUM_TAPS-1:0][PHASE_W-1:0]   phase,
  input  logic [NUM_TAPS-1:0][DOFF_W-1:0]    offset,
  output logic [3:0][2:0][9:0]               thresholds,
  output logic [NUM_TAPS-1:0][3:0][9:0]      near_product,
  output logic [NUM_TAPS-1:0][3:0][9:0]      far_product,
  output logic [NUM_TAPS-1:0][7:0]           delay_low,
  output logic [NUM_TAPS-1:0][7:0]           delay_high
);

  function automatic logic [7:0] midpoint(input logic [7:0] lower, input logic [7:0] upper);
    logic signed [8:0] total;
    total = 9'(signed'(lower)) + 9'(signed'(upper));
    midpoint = 8'(total >>> 1);
  endfunction

  function automatic logic [7:0] one_hot(input logic [2:0] index);
    one_hot = 8'd1 << index;
  endfunction

  // First stage
  logic [2:0][7:0]               mid;
  logic [7:0]                    h1_x1;
  logic [9:0]                    h1_x3;
  logic [NUM_TAPS-1:0][7:0]      amp_x1;
  logic [NUM_TAPS-1:0][9:0]      amp_x3;
  logic [NUM_TAPS-1:0][10:0]     amp_phase;
  logic [NUM_TAPS-1:0][5:0]      offset_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        mid[j] <= midpoint(LEVEL_DEFAULT[j], LEVEL_DEFAULT[j+1]);
      end
      h1_x1 <= '0;
      h1_x3 <= '0;
      amp_x1 <= '0;
      amp_x3 <= '0;
      amp_phase <= '0;
      for (int t = 0; t < NUM_TAPS; t++) begin
        offset_d[t] <= DOFF_DEFAULT[t];
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        mid[j] <= midpoint(level[j], level[j+1]);
      end
      h1_x1 <= h1;
      h1_x3 <= 10'(signed'(h1)) + (10'(signed'(h1)) <<< 1);
      for (int t = 0; t < NUM_TAPS; t++) begin
        amp_x1[t] <= amp[t];
        amp_x3[t] <= 10'(signed'(amp[t])) + (10'(signed'(amp[t])) <<< 1);
        amp_phase[t] <= (phase[t][0] ? 11'(signed'(amp[t])) : 11'd0)
                      + (phase[t][1] ? 11'(signed'(amp[t])) <<< 1 : 11'd0)
                      + (phase[t][2] ? 11'(signed'(amp[t])) <<< 2 : 11'd0);
      end
      offset_d <= offset;
    end
  end

  // Second stage
  logic [9:0]                h1_wide;
  logic [NUM_TAPS-1:0][9:0]  far_weight;

  always_comb begin
    h1_wide = 10'(signed'(h1_x1));
    for (int t = 0; t < NUM_TAPS; t++) begin
      far_weight[t] = 10'(signed'(amp_phase[t][10:3]));
    end
  end

  // wn = A - wf, so 3 wn = 3 A - 3 wf
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        for (int j = 0; j < 3; j++) begin
          thresholds[m][j] <= 10'(signed'(midpoint(LEVEL_DEFAULT[j], LEVEL_DEFAULT[j+1])));
        end
      end
      near_product <= '0;
      far_product <= '0;
      for (int t = 0; t < NUM_TAPS; t++) begin
        delay_low[t] <= one_hot(DOFF_DEFAULT[t][2:0]);
        delay_high[t] <= one_hot(DOFF_DEFAULT[t][5:3]);
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        thresholds[0][j] <= 10'(signed'(mid[j])) - h1_x3;
        thresholds[1][j] <= 10'(signed'(mid[j])) - h1_wide;
        thresholds[2][j] <= 10'(signed'(mid[j])) + h1_wide;
        thresholds[3][j] <= 10'(signed'(mid[j])) + h1_x3;
      end
      for (int t = 0; t < NUM_TAPS; t++) begin
        near_product[t][0] <= amp_x3[t] - far_weight[t] - (far_weight[t] << 1);
        near_product[t][1] <= 10'(signed'(amp_x1[t])) - far_weight[t];
        near_product[t][2] <= far_weight[t] - 10'(signed'(amp_x1[t]));
        near_product[t][3] <= far_weight[t] + (far_weight[t] << 1) - amp_x3[t];
        far_product[t][0] <= far_weight[t] + (far_weight[t] << 1);
        far_product[t][1] <= far_weight[t];
        far_product[t][2] <= -far_weight[t];
        far_product[t][3] <= -far_weight[t] - (far_weight[t] << 1);
        delay_low[t] <= one_hot(offset_d[t][2:0]);
        delay_high[t] <= one_hot(offset_d[t][5:3]);
      end
    end
  end

endmodule
