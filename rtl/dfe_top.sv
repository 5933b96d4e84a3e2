// The top holds the eight lane tiles in one row between the feeder registers
// and the output registers, the ring root and its return path, and the capture
// buffer. Both resets are synchronized here with four stages, two more than in
// the tiles, so every tile leaves reset before the top. The tiles take the raw
// clocks and resets and synchronize them themselves.
module dfe_top (
  input  logic          dclk,
  input  logic          rclk,
  input  logic          drst_n,
  input  logic          rrst_n,
  input  logic [1599:0] fe_data,
  input  logic [7:0]    fe_valid,
  output logic [399:0]  fec_data,
  output logic [7:0]    fec_valid,
  input  logic          ring_in_valid,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [31:0]   ring_out_data,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [103:0]  scan_in,
  output logic [103:0]  scan_out
);

  logic             rclk_top;
  logic             d_rst_n;
  logic             r_rst_n;
  logic [7:0]       fe_valid_masked;
  logic [1599:0]    fe_data_masked;
  logic             ring_valid_masked;
  logic [31:0]      ring_data_masked;
  logic [7:0]       feed_valid;
  logic [1599:0]    feed_data;
  logic [7:0]       dec_valid;
  logic [399:0]     dec_data;
  logic [8:0]       ring_valid;
  logic [8:0][31:0] ring_data;
  logic             cap_start;
  logic [2:0]       cap_lane;
  logic             fetch_read;
  logic             fetch_load;
  logic [8:0]       fetch_addr;
  logic [255:0]     fetch_word;
  logic [1:0]       cap_state;
  logic             cap_busy;

  // Test clock for the ring domains of the top and the tiles
  clock_mux u_rclk_mux (
    .clk_func   (rclk),
    .clk_test   (dclk),
    .select_test(scan_mode),
    .clk_out    (rclk_top)
  );

  // Reset synchronizers
  reset_sync #(
    .STAGES(4)
  ) u_dclk_reset (
    .clk      (dclk),
    .rst_n_in (drst_n),
    .scan_mode(scan_mode),
    .rst_n_out(d_rst_n)
  );

  reset_sync #(
    .STAGES(4)
  ) u_rclk_reset (
    .clk      (rclk_top),
    .rst_n_in (rrst_n),
    .scan_mode(scan_mode),
    .rst_n_out(r_rst_n)
  );

  // Functional inputs held at 0 in test mode, because nothing drives them
  // during the logic self-test.
  assign fe_valid_masked = fe_valid & {8{!scan_mode}};
  assign fe_data_masked = fe_data & {1600{!scan_mode}};
  assign ring_valid_masked = ring_in_valid & !scan_mode;
  assign ring_data_masked = ring_in_data & {32{!scan_mode}};

  // Feeder registers
  top_feeder u_feeder (
    .dclk      (dclk),
    .d_rst_n   (d_rst_n),
    .scan_en   (scan_en),
    .fe_valid  (fe_valid_masked),
    .fe_data   (fe_data_masked),
    .feed_valid(feed_valid),
    .feed_data (feed_data)
  );

  // Ring root
  root_node u_root (
    .dclk          (dclk),
    .d_rst_n       (d_rst_n),
    .rclk          (rclk_top),
    .r_rst_n       (r_rst_n),
    .scan_en       (scan_en),
    .ring_in_valid (ring_valid_masked),
    .ring_in_data  (ring_data_masked),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .cap_start     (cap_start),
    .cap_lane      (cap_lane),
    .fetch_read    (fetch_read),
    .fetch_load    (fetch_load),
    .fetch_addr    (fetch_addr),
    .fetch_word    (fetch_word),
    .cap_state     (cap_state),
    .cap_busy      (cap_busy)
  );

  // Lane tiles, chained on the ring in lane order
  dfe_lane u_lane0 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[199:0]),
    .smp_valid     (feed_valid[0]),
    .dec_data      (dec_data[49:0]),
    .dec_valid     (dec_valid[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:8]),
    .scan_out      (scan_out[19:8])
  );

  dfe_lane u_lane1 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[399:200]),
    .smp_valid     (feed_valid[1]),
    .dec_data      (dec_data[99:50]),
    .dec_valid     (dec_valid[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:20]),
    .scan_out      (scan_out[31:20])
  );

  dfe_lane u_lane2 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[599:400]),
    .smp_valid     (feed_valid[2]),
    .dec_data      (dec_data[149:100]),
    .dec_valid     (dec_valid[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[43:32]),
    .scan_out      (scan_out[43:32])
  );

  dfe_lane u_lane3 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[799:600]),
    .smp_valid     (feed_valid[3]),
    .dec_data      (dec_data[199:150]),
    .dec_valid     (dec_valid[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_data[4]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:44]),
    .scan_out      (scan_out[55:44])
  );

  dfe_lane u_lane4 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[999:800]),
    .smp_valid     (feed_valid[4]),
    .dec_data      (dec_data[249:200]),
    .dec_valid     (dec_valid[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_in_data  (ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data (ring_data[5]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[67:56]),
    .scan_out      (scan_out[67:56])
  );

  dfe_lane u_lane5 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[1199:1000]),
    .smp_valid     (feed_valid[5]),
    .dec_data      (dec_data[299:250]),
    .dec_valid     (dec_valid[5]),
    .ring_in_valid (ring_valid[5]),
    .ring_in_data  (ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data (ring_data[6]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[79:68]),
    .scan_out      (scan_out[79:68])
  );

  dfe_lane u_lane6 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[1399:1200]),
    .smp_valid     (feed_valid[6]),
    .dec_data      (dec_data[349:300]),
    .dec_valid     (dec_valid[6]),
    .ring_in_valid (ring_valid[6]),
    .ring_in_data  (ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data (ring_data[7]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[91:80]),
    .scan_out      (scan_out[91:80])
  );

  dfe_lane u_lane7 (
    .dclk          (dclk),
    .rclk          (rclk_top),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (feed_data[1599:1400]),
    .smp_valid     (feed_valid[7]),
    .dec_data      (dec_data[399:350]),
    .dec_valid     (dec_valid[7]),
    .ring_in_valid (ring_valid[7]),
    .ring_in_data  (ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_data (ring_data[8]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[103:92]),
    .scan_out      (scan_out[103:92])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[7:0] = '0;

  // Ring return
  top_ring_return u_ring_return (
    .rclk     (rclk_top),
    .r_rst_n  (r_rst_n),
    .in_valid (ring_valid[8]),
    .in_data  (ring_data[8]),
    .out_valid(ring_out_valid),
    .out_data (ring_out_data)
  );

  // Output registers
  top_output u_output (
    .dclk     (dclk),
    .d_rst_n  (d_rst_n),
    .dec_valid(dec_valid),
    .dec_data (dec_data),
    .fec_valid(fec_valid),
    .fec_data (fec_data)
  );

  // Capture buffer
  capture_buffer u_capture (
    .dclk      (dclk),
    .d_rst_n   (d_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .cap_start (cap_start),
    .cap_lane  (cap_lane),
    .feed_valid(feed_valid),
    .feed_data (feed_data),
    .out_valid (fec_valid),
    .out_data  (fec_data),
    .fetch_read(fetch_read),
    .fetch_load(fetch_load),
    .fetch_addr(fetch_addr),
    .fetch_word(fetch_word),
    .cap_state (cap_state),
    .cap_busy  (cap_busy)
  );

endmodule
