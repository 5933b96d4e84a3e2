// Lane tile stand-in whose enable copy has no reset, so dec_valid turns
// unknown with the first valid block after reset
module dfe_lane (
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

  logic       enable_copy;
  logic [3:0] valid_pipe;

  assign dec_data = '0;
  assign scan_out = '0;

  // Loaded by a ring write only
  always_ff @(posedge rclk) begin
    if (ring_in_valid && ring_in_data[31]) begin
      enable_copy <= ring_in_data[0];
    end
  end

  always_ff @(posedge dclk) begin
    if (!drst_n) begin
      valid_pipe <= '0;
      dec_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], smp_valid};
      dec_valid <= valid_pipe[3] & enable_copy;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data | 32'h4000_0000;
    end
  end

endmodule
