// Lane tile: one lane of the equalizer with its ring node
module dfe_lane
  import dfe_pkg::*;
(
  input  logic         dclk,
  input  logic         rclk,
  input  logic         drst_n,
  input  logic         rrst_n,
  input  logic [199:0] smp_data,
  input  logic         smp_valid,
  output logic [49:0]  dec_data,
  output logic         dec_valid,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Clocks and resets
  logic d_rst_n;
  logic r_rst_n;
  logic rclk_muxed;

  reset_sync #(
    .STAGES(2)
  ) u_dclk_reset (
    .clk      (dclk),
    .rst_n_in (drst_n),
    .scan_mode(scan_mode),
    .rst_n_out(d_rst_n)
  );

  clock_mux u_rclk_mux (
    .clk_func   (rclk),
    .clk_test   (dclk),
    .select_test(scan_mode),
    .clk_out    (rclk_muxed)
  );

  reset_sync #(
    .STAGES(2)
  ) u_rclk_reset (
    .clk      (rclk_muxed),
    .rst_n_in (rrst_n),
    .scan_mode(scan_mode),
    .rst_n_out(r_rst_n)
  );

  // Functional inputs are held at 0 in test mode
  logic         sample_valid;
  logic [199:0] sample_data;
  logic         frame_valid;
  logic [31:0]  frame_data;

  assign sample_valid = smp_valid & !scan_mode;
  assign sample_data = smp_data & {200{!scan_mode}};
  assign frame_valid = ring_in_valid & !scan_mode;
  assign frame_data = ring_in_data & {32{!scan_mode}};

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Ring node
  logic                              cfg_ready;
  logic [4:0]                        cfg_ctrl;
  logic [15:0]                       cfg_step;
  logic                              force_h1;
  logic [3:0]                        force_level;
  logic [NUM_TAPS-1:0]               force_amp;
  logic [NUM_TAPS-1:0]               force_pos;
  logic [15:0]                       force_data;
  logic [WEIGHT_W-1:0]               live_h1;
  logic [3:0][WEIGHT_W-1:0]          live_level;
  logic [NUM_TAPS-1:0][WEIGHT_W-1:0] live_amp;
  logic [NUM_TAPS-1:0][DOFF_W-1:0]   live_doff;
  logic [NUM_TAPS-1:0][PHASE_W-1:0]  live_phase;

  lane_node u_node (
    .dclk          (dclk),
    .d_rst_n       (d_rst_n),
    .rclk          (rclk_muxed),
    .r_rst_n       (r_rst_n),
    .scan_en       (scan_en),
    .ring_in_valid (frame_valid),
    .ring_in_data  (frame_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .cfg_ready     (cfg_ready),
    .cfg_ctrl      (cfg_ctrl),
    .cfg_step      (cfg_step),
    .force_h1      (force_h1),
    .force_level   (force_level),
    .force_amp     (force_amp),
    .force_pos     (force_pos),
    .force_data    (force_data),
    .live_h1       (live_h1),
    .live_level    (live_level),
    .live_amp      (live_amp),
    .live_doff     (live_doff),
    .live_phase    (live_phase)
  );

  logic lane_run;

  assign lane_run = cfg_ctrl[0] & cfg_ready;

  // Valid chain, never gated
  logic v0;
  logic v1;
  logic v2;
  logic v3;
  logic va1;
  logic va2;

  // va1 equals dec_valid but is kept apart, beside the adaptation, because
  // dec_valid sits at the north edge.
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      v0 <= 1'b0;
      v1 <= 1'b0;
      v2 <= 1'b0;
      v3 <= 1'b0;
      dec_valid <= 1'b0;
      va1 <= 1'b0;
      va2 <= 1'b0;
    end else begin
      v0 <= sample_valid & lane_run;
      v1 <= v0 & lane_run;
      v2 <= v1 & lane_run;
      v3 <= v2 & lane_run;
      dec_valid <= v3 & lane_run;
      va1 <= v3 & lane_run;
      va2 <= va1 & lane_run;
    end
  end

  // T0
  logic                             t0_gclk;
  logic [SYMBOLS-1:0][SAMPLE_W-1:0] samples;

  clock_gate u_t0_gate (
    .clk        (dclk),
    .enable     ((sample_valid & lane_run) | !d_rst_n),
    .test_enable(scan_en),
    .gclk       (t0_gclk)
  );

  always_ff @(posedge t0_gclk) begin
    if (!d_rst_n) begin
      samples <= '0;
    end else begin
      samples <= sample_data;
    end
  end

  // Derived registers
  logic [3:0][2:0][9:0]           thresholds;
  logic [NUM_TAPS-1:0][3:0][9:0]  near_product;
  logic [NUM_TAPS-1:0][3:0][9:0]  far_product;
  logic [NUM_TAPS-1:0][7:0]       delay_low;
  logic [NUM_TAPS-1:0][7:0]       delay_high;

  // T1
  logic [SYMBOLS-1:0][1:0]             decisions;
  logic [SYMBOLS-1:0][1:0]             hist1;
  logic [SYMBOLS-1:0][1:0]             hist2;
  logic [14:0][1:0]                    hist3;
  logic [SYMBOLS-1:0][Y_W-1:0]         y_sum;
  logic [SYMBOLS-1:0][Y_W-1:1]         y_carry;
  logic [NUM_TAPS-1:0][SYMBOLS:0][1:0] pairs;

  lane_window u_window (
    .clk         (dclk),
    .rst_n       (d_rst_n),
    .scan_en     (scan_en),
    .run         (lane_run),
    .samples     (samples),
    .window      ({decisions[SYMBOLS-2:0], hist1, hist2, hist3}),
    .delay_low   (delay_low),
    .delay_high  (delay_high),
    .near_product(near_product),
    .far_product (far_product),
    .y_sum       (y_sum),
    .y_carry     (y_carry),
    .pairs       (pairs)
  );

  // T2
  logic [SYMBOLS-1:0][Y_W-1:0]  y;
  logic [SYMBOLS-1:0][3:0][1:0] maps;

  lane_slicer u_slicer (
    .clk       (dclk),
    .rst_n     (d_rst_n),
    .scan_en   (scan_en),
    .run       (lane_run),
    .y_sum     (y_sum),
    .y_carry   (y_carry),
    .thresholds(thresholds),
    .y         (y),
    .maps      (maps)
  );

  // T3 and history
  lane_resolve u_resolve (
    .clk      (dclk),
    .rst_n    (d_rst_n),
    .scan_en  (scan_en),
    .run      (lane_run),
    .maps     (maps),
    .decisions(decisions)
  );

  lane_history u_history (
    .clk      (dclk),
    .rst_n    (d_rst_n),
    .scan_en  (scan_en),
    .run      (lane_run),
    .decisions(decisions),
    .hist1    (hist1),
    .hist2    (hist2),
    .hist3    (hist3)
  );

  // T4
  logic t4_gclk;

  clock_gate u_t4_gate (
    .clk        (dclk),
    .enable     (lane_run | !d_rst_n),
    .test_enable(scan_en),
    .gclk       (t4_gclk)
  );

  always_ff @(posedge t4_gclk) begin
    if (!d_rst_n) begin
      dec_data <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        dec_data[2*s +: 2] <= gray_code(decisions[s]);
      end
    end
  end

  // Adaptation
  lane_adapt u_adapt (
    .clk         (dclk),
    .rst_n       (d_rst_n),
    .scan_en     (scan_en),
    .run         (lane_run),
    .valid       (va2),
    .freeze      (cfg_ctrl[4:1]),
    .step        (cfg_step),
    .force_h1    (force_h1),
    .force_level (force_level),
    .force_amp   (force_amp),
    .force_pos   (force_pos),
    .force_data  (force_data[10:0]),
    .y           (y),
    .pairs       (pairs),
    .decisions   (decisions),
    .previous    (hist1[SYMBOLS-1]),
    .thresholds  (thresholds),
    .near_product(near_product),
    .far_product (far_product),
    .delay_low   (delay_low),
    .delay_high  (delay_high),
    .live_h1     (live_h1),
    .live_level  (live_level),
    .live_amp    (live_amp),
    .live_doff   (live_doff),
    .live_phase  (live_phase)
  );

endmodule
