// Configuration register on rclk with its dclk copy
module cfg_register
  import dfe_pkg::*;
#(
  parameter int                WIDTH = 8,
  parameter logic [ADDR_W-1:0] ADDRESS = '0,
  parameter logic [WIDTH-1:0]  RESET = '0
) (
  input  logic              rclk,
  input  logic              r_rst_n,
  input  logic              write,
  input  logic [ADDR_W-1:0] frame_addr,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              readback,
  input  logic              restore,
  output logic [WIDTH-1:0]  value,
  input  logic              copy_clk,
  input  logic              d_rst_n,
  input  logic [ADDR_W-1:0] hold_addr,
  input  logic [WIDTH-1:0]  hold_value,
  output logic [WIDTH-1:0]  copy
);

  // rclk register
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      value <= RESET;
    end else if (restore) begin
      value <= RESET;
    end else if (readback) begin
      value <= copy;
    end else if (write && frame_addr == ADDRESS) begin
      value <= write_data;
    end
  end

  // dclk copy. Its clock runs only on a load or in reset, so the address
  // alone selects it.
  always_ff @(posedge copy_clk) begin
    if (!d_rst_n) begin
      copy <= RESET;
    end else if (hold_addr == ADDRESS) begin
      copy <= hold_value;
    end
  end

endmodule
