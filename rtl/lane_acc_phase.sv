// A3 for a tap's fraction and delay offset.
// The fraction accumulator is unsigned and wraps. Its carry steps the delay
// offset up and its borrow steps it down, and at either end of the offset
// range the step that would leave it holds both.
module lane_acc_phase
  import dfe_pkg::*;
#(
  parameter logic [DOFF_W-1:0] DEFAULT_OFFSET = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               update,
  input  logic [STEP_W-1:0]  step,
  input  logic [SUM_W-1:0]   sum,
  input  logic               force_load,
  input  logic [PHASE_W-1:0] force_phase,
  input  logic [DOFF_W-1:0]  force_offset,
  output logic [PHASE_W-1:0] phase,
  output logic [DOFF_W-1:0]  offset
);

  logic [ACC_W-1:0] acc;

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (update | force_load | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Wrap and offset step
  logic signed [ACC_W:0]   delta;
  logic signed [ACC_W+1:0] total;
  logic                    wrap_up;
  logic                    wrap_down;
  logic [ACC_W-1:0]        acc_next;
  logic [DOFF_W-1:0]       offset_next;

  always_comb begin
    delta = (ACC_W + 1)'(signed'(sum)) <<< step;
    total = {2'b00, acc} + (ACC_W + 2)'(delta);
    wrap_up = !total[ACC_W+1] & total[ACC_W];
    wrap_down = total[ACC_W+1];
    acc_next = total[ACC_W-1:0];
    offset_next = offset;
    if (wrap_up) begin
      if (offset == '1) begin
        acc_next = acc;
      end else begin
        offset_next = offset + 1'b1;
      end
    end else if (wrap_down) begin
      if (offset == '0) begin
        acc_next = acc;
      end else begin
        offset_next = offset - 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      acc <= '0;
      offset <= DEFAULT_OFFSET;
    end else if (force_load) begin
      acc <= {force_phase, {(ACC_W - PHASE_W){1'b0}}};
      offset <= force_offset;
    end else begin
      acc <= acc_next;
      offset <= offset_next;
    end
  end

  assign phase = acc[ACC_W-1:ACC_W-PHASE_W];

endmodule
