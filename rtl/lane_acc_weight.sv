// A3 for h1, a data level or a tap amplitude: saturating accumulator
module lane_acc_weight
  import dfe_pkg::*;
#(
  parameter logic [WEIGHT_W-1:0] DEFAULT = '0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                update,
  input  logic [STEP_W-1:0]   step,
  input  logic [SUM_W-1:0]    sum,
  input  logic                force_load,
  input  logic [WEIGHT_W-1:0] force_value,
  output logic [WEIGHT_W-1:0] weight
);

  logic [ACC_W-1:0] acc;

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (update | force_load | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Step and saturation
  logic signed [ACC_W:0]   delta;
  logic signed [ACC_W+1:0] total;
  logic [ACC_W-1:0]        updated;

  always_comb begin
    delta = (ACC_W + 1)'(signed'(sum)) <<< step;
    total = (ACC_W + 2)'(signed'(acc)) + (ACC_W + 2)'(delta);
    if (total[ACC_W+1:ACC_W-1] == 3'b000 || total[ACC_W+1:ACC_W-1] == 3'b111) begin
      updated = total[ACC_W-1:0];
    end else begin
      updated = {total[ACC_W+1], {(ACC_W - 1){!total[ACC_W+1]}}};
    end
  end

  // The gate opens only on reset, a forced load or an update
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc <= {DEFAULT, {(ACC_W - WEIGHT_W){1'b0}}};
    end else if (force_load) begin
      acc <= {force_value, {(ACC_W - WEIGHT_W){1'b0}}};
    end else begin
      acc <= updated;
    end
  end

  assign weight = acc[ACC_W-1:ACC_W-WEIGHT_W];

endmodule
