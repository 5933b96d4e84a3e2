// Feeder registers of the eight lanes
module top_feeder (
  input  logic          dclk,
  input  logic          d_rst_n,
  input  logic          scan_en,
  input  logic [7:0]    fe_valid,
  input  logic [1599:0] fe_data,
  output logic [7:0]    feed_valid,
  output logic [1599:0] feed_data
);

  // Valid bits, every cycle
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= fe_valid;
    end
  end

  // Sample registers, gated by each lane's valid
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         lane_clk;
    logic [199:0] samples;

    clock_gate u_gate (
      .clk        (dclk),
      .enable     (fe_valid[lane] | !d_rst_n),
      .test_enable(scan_en),
      .gclk       (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!d_rst_n) begin
        samples <= '0;
      end else begin
        samples <= fe_data[200*lane+:200];
      end
    end

    assign feed_data[200*lane+:200] = samples;
  end

endmodule
