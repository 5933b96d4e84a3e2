// Reset synchronizer: assertion and release both on the clock
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // The raw reset enters the first stage only, so the registers behind the
  // last stage see it change at a clock edge and never inside their setup
  // window. These stages must stay off the scan chains. In test mode the port
  // drives the reset directly.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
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

  // With scan_mode at 0 the reset changes only at a rising clock edge. The
  // first check samples the clock as it was just before each change of the
  // reset, which is 1 for a change while the clock is high or as it falls.
  // The second compares the reset at each rising edge with its value at the
  // falling edge before, for a change while the clock is low. Neither looks
  // at the first 20 time units, in which a netlist simulation settles from
  // its random start and the first sample has no edge before it.
  steady_while_high : assert property (@(rst_n_out) disable iff (scan_mode !== 1'b0 || $time < 20) !clk);
  steady_while_low : assert property (@(clk) disable iff (scan_mode !== 1'b0 || $time < 20)
    !clk |-> rst_n_out === $past(rst_n_out));

endmodule
