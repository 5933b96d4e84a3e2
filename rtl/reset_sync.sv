// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // These are the only flip-flops with an asynchronous reset, and the only ones
  // left off the scan chains. In test mode the port drives the reset directly.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Bypass built from kit cells for the same reason as the test clock mux
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(rst_n_in),
    .A2(scan_mode),
    .B1(stage[STAGES-1]),
    .B2(scan_mode_n),
    .Y (rst_n_out)
  );

endmodule
