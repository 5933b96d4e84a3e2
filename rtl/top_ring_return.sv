// Ring return register from the last lane to the top's ring port
module top_ring_return
  import dfe_pkg::*;
(
  input  logic        rclk,
  input  logic        r_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic [31:0] returned;

  // A frame that no node took comes back with its error bit set. The valid
  // term keeps the idle ring at 0, as the nodes leave it.
  always_comb begin
    returned = in_data;
    returned[F_ERR] = in_data[F_ERR] | (in_valid & !in_data[F_RESP]);
  end

  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= returned;
    end
  end

endmodule
