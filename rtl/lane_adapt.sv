// Adaptation: error terms (A1), sums (A2), accumulators (A3) and derived registers
module lane_adapt
  import dfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                run,
  input  logic                                valid,          // va2
  input  logic [3:0]                          freeze,         // CTRL[4:1]
  input  logic [15:0]                         step,
  input  logic                                force_h1,
  input  logic [3:0]                          force_level,
  input  logic [NUM_TAPS-1:0]                 force_amp,
  input  logic [NUM_TAPS-1:0]                 force_pos,
  input  logic [10:0]                         force_data,
  input  logic [SYMBOLS-1:0][Y_W-1:0]         y,
  input  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] pairs,
  input  logic [SYMBOLS-1:0][1:0]             decisions,
  input  logic [1:0]                          previous,
  output logic [3:0][2:0][9:0]                thresholds,
  output logic [NUM_TAPS-1:0][3:0][9:0]       near_product,
  output logic [NUM_TAPS-1:0][3:0][9:0]       far_product,
  output logic [NUM_TAPS-1:0][7:0]            delay_low,
  output logic [NUM_TAPS-1:0][7:0]            delay_high,
  output logic [WEIGHT_W-1:0]                 live_h1,
  output logic [3:0][WEIGHT_W-1:0]            live_level,
  output logic [NUM_TAPS-1:0][WEIGHT_W-1:0]   live_amp,
  output logic [NUM_TAPS-1:0][DOFF_W-1:0]     live_doff,
  output logic [NUM_TAPS-1:0][PHASE_W-1:0]    live_phase
);

  localparam int LOOPS = 5 + 2 * NUM_TAPS;

  // A1
  logic [SYMBOLS-1:0][1:0]               h1_terms;
  logic [3:0][SYMBOLS-1:0][1:0]          level_terms;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] amp_terms;
  logic [NUM_TAPS-1:0][SYMBOLS-1:0][1:0] phase_terms;

  lane_terms u_terms (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .y          (y),
    .pairs      (pairs),
    .decisions  (decisions),
    .previous   (previous),
    .h1         (live_h1),
    .level      (live_level),
    .amp        (live_amp),
    .phase      (live_phase),
    .h1_terms   (h1_terms),
    .level_terms(level_terms),
    .amp_terms  (amp_terms),
    .phase_terms(phase_terms)
  );

  // A2, loops in the order h1, levels 0 to 3, amplitudes, phases
  logic [LOOPS-1:0][SUM_W-1:0] sums;

  lane_sums #(
    .LOOPS(LOOPS)
  ) u_sums (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .run    (run),
    .terms  ({phase_terms, amp_terms, level_terms, h1_terms}),
    .sums   (sums)
  );

  // A3
  logic update_h1;
  logic update_level;
  logic update_amp;
  logic update_phase;

  assign update_h1 = valid & run & !freeze[0];
  assign update_level = valid & run & !freeze[1];
  assign update_amp = valid & run & !freeze[2];
  assign update_phase = valid & run & !freeze[3];

  lane_acc_weight #(
    .DEFAULT(8'h00)
  ) u_acc_h1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .update     (update_h1),
    .step       (step[3:0]),
    .sum        (sums[0]),
    .force_load (force_h1),
    .force_value(force_data[7:0]),
    .weight     (live_h1)
  );

  for (genvar k = 0; k < 4; k++) begin : g_level
    lane_acc_weight #(
      .DEFAULT(LEVEL_DEFAULT[k])
    ) u_acc (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .update     (update_level),
      .step       (step[7:4]),
      .sum        (sums[1 + k]),
      .force_load (force_level[k]),
      .force_value(force_data[7:0]),
      .weight     (live_level[k])
    );
  end

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    lane_acc_weight #(
      .DEFAULT(8'h00)
    ) u_acc_amp (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .update     (update_amp),
      .step       (step[11:8]),
      .sum        (sums[5 + t]),
      .force_load (force_amp[t]),
      .force_value(force_data[7:0]),
      .weight     (live_amp[t])
    );

    lane_acc_phase #(
      .DEFAULT_OFFSET(DOFF_DEFAULT[t])
    ) u_acc_phase (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .update      (update_phase),
      .step        (step[15:12]),
      .sum         (sums[5 + NUM_TAPS + t]),
      .force_load  (force_pos[t]),
      .force_phase (force_data[10:8]),
      .force_offset(force_data[5:0]),
      .phase       (live_phase[t]),
      .offset      (live_doff[t])
    );
  end

  // Derived registers
  lane_derive u_derive (
    .clk         (clk),
    .rst_n       (rst_n),
    .h1          (live_h1),
    .level       (live_level),
    .amp         (live_amp),
    .phase       (live_phase),
    .offset      (live_doff),
    .thresholds  (thresholds),
    .near_product(near_product),
    .far_product (far_product),
    .delay_low   (delay_low),
    .delay_high  (delay_high)
  );

endmodule
