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

  assign rst_n_out = scan_mode ? rst_n_in : stage[STAGES-1];

endmodule
