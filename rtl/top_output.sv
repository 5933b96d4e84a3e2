// Output registers of the eight lanes
module top_output (
  input  logic         dclk,
  input  logic         d_rst_n,
  input  logic [7:0]   dec_valid,
  input  logic [399:0] dec_data,
  output logic [7:0]   fec_valid,
  output logic [399:0] fec_data
);

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      fec_valid <= '0;
      fec_data <= '0;
    end else begin
      fec_valid <= dec_valid;
      fec_data <= dec_data;
    end
  end

endmodule
