// Ring frame stage of a node
module ring_frame
  import dfe_pkg::*;
(
  input  logic               rclk,
  input  logic               r_rst_n,
  input  logic               ring_in_valid,
  input  logic [FRAME_W-1:0] ring_in_data,
  input  logic               accept,
  input  logic [DATA_W-1:0]  read_data,
  output logic               take,
  output logic               frame_write,
  output logic [ADDR_W-1:0]  frame_addr,
  output logic [DATA_W-1:0]  frame_data,
  output logic               ring_out_valid,
  output logic [FRAME_W-1:0] ring_out_data
);

  logic             response;
  logic [HOP_W-1:0] hop;
  logic [FRAME_W-1:0] next_data;

  // Incoming fields
  assign response = ring_in_data[F_RESP];
  assign hop = ring_in_data[F_HOP_LO +: HOP_W];
  assign frame_write = ring_in_data[F_WRITE];
  assign frame_addr = ring_in_data[F_ADDR_LO +: ADDR_W];
  assign frame_data = ring_in_data[DATA_W-1:0];
  assign take = ring_in_valid & !response & (hop == '0);

  // Pass, count down or answer
  always_comb begin
    next_data = ring_in_data;
    if (!response && hop != '0) begin
      next_data[F_HOP_LO +: HOP_W] = hop - 1'b1;
    end else if (!response) begin
      next_data[F_RESP] = 1'b1;
      if (!accept) begin
        next_data[F_ERR] = 1'b1;
      end else if (!frame_write) begin
        next_data[DATA_W-1:0] = read_data;
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= next_data;
    end
  end

endmodule
