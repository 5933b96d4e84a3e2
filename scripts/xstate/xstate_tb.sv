`timescale 1ns/1ps

// Four-state reset check: control outputs known once both resets have acted
module xstate_tb;

  localparam real DCLK_HALF_NS = 0.47;
  localparam real RCLK_HALF_NS = 4.0;
  // The top's synchronizers take four edges to assert the reset, and the
  // registers clear at the fifth.
  localparam int RESET_RCLK_CYCLES = 10;
  localparam int ACTED_RCLK_CYCLES = 5;
  localparam int RUN_DCLK_CYCLES = 1800;
  localparam int FRAME_GAP_RCLK = 9;
`ifdef LEVEL_TOP
  localparam string LEVEL = "dfe_top";
  localparam int LANES = 8;
  localparam int NODES = 9;
  localparam int CHAINS = 104;
`else
  localparam string LEVEL = "dfe_lane";
  localparam int LANES = 1;
  localparam int NODES = 1;
  localparam int CHAINS = 12;
`endif

  logic                  dclk = 1'b0;
  logic                  rclk = 1'b0;
  logic                  drst_n = 1'bx;
  logic                  rrst_n = 1'bx;
  logic [LANES*200-1:0]  sample_data;
  logic [LANES-1:0]      sample_valid = '0;
  logic [LANES*50-1:0]   decision_data;
  logic [LANES-1:0]      decision_valid;
  logic                  ring_in_valid = 1'b0;
  logic [31:0]           ring_in_data = 'x;
  logic                  ring_out_valid;
  logic [31:0]           ring_out_data;
  logic [CHAINS-1:0]     scan_out;

`ifdef LEVEL_TOP
  dfe_top dut (
    .dclk          (dclk),
    .rclk          (rclk),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .fe_data       (sample_data),
    .fe_valid      (sample_valid),
    .fec_data      (decision_data),
    .fec_valid     (decision_valid),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );
`else
  dfe_lane dut (
    .dclk          (dclk),
    .rclk          (rclk),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (sample_data),
    .smp_valid     (sample_valid),
    .dec_data      (decision_data),
    .dec_valid     (decision_valid),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );
`endif

  // Clocks, rclk out of phase with dclk
  always #(DCLK_HALF_NS) dclk = !dclk;

  initial begin
    #1.3;
    forever #(RCLK_HALF_NS) rclk = !rclk;
  end

  // Samples: known data on valid blocks only, the bus unknown between them
  always @(negedge dclk) begin
    for (int l = 0; l < LANES; l++) begin
      sample_valid[l] = ($urandom % 4) != 0;
      for (int s = 0; s < 200; s++) begin
        sample_data[l*200+s] = sample_valid[l] ? 1'($urandom % 2) : 1'bx;
      end
    end
  end

  // Reads around the ring, one every few rclk cycles, to every node and
  // one hop past the last. The data bus is unknown between frames.
  logic released = 1'b0;
  int   frame_count = 0;
  int   rclk_count = 0;

  always @(negedge rclk) begin
    rclk_count++;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    if (released && rclk_count % FRAME_GAP_RCLK == 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = '0;
      ring_in_data[28:25] = 4'(frame_count % (NODES + 1));
      ring_in_data[24:16] = 9'(frame_count % 3);
      frame_count++;
    end
  end

  // Checks at every falling edge of dclk from the time the reset has acted
  logic checking = 1'b0;
  int   checked = 0;
  int   valid_unknown = 0;
  int   valid_high = 0;
  int   ring_valid_unknown = 0;
  int   ring_data_unknown = 0;
  int   responses = 0;
  int   reported = 0;

  always @(negedge dclk) begin
    if (checking) begin
      checked++;
      if ($isunknown(decision_valid)) begin
        valid_unknown++;
        if (reported++ < 5) $display("xstate unknown at %0t ps: valid %b", $realtime, decision_valid);
      end else if (decision_valid != '0) begin
        valid_high++;
      end
      if ($isunknown(ring_out_valid)) begin
        ring_valid_unknown++;
        if (reported++ < 5) $display("xstate unknown at %0t ps: ring_out_valid %b", $realtime, ring_out_valid);
      end else if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) begin
          ring_data_unknown++;
          if (reported++ < 5) $display("xstate unknown at %0t ps: ring_out_data %h", $realtime, ring_out_data);
        end
      end
    end
  end

  // Frames leave on rclk's rising edge
  always @(negedge rclk) begin
    if (checking && ring_out_valid === 1'b1) responses++;
  end

  initial begin
    $display("xstate bench %s", LEVEL);

    // Both resets from an unknown state, ahead of the first clock edge, and
    // held with the clocks running
    #0.2;
    drst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (ACTED_RCLK_CYCLES) @(posedge rclk);
    #0.2;
    checking = 1'b1;
    $display("xstate checking from %0t ps, in reset", $realtime);
    repeat (RESET_RCLK_CYCLES - ACTED_RCLK_CYCLES) @(posedge rclk);
    #2.3;
    drst_n = 1'b1;
    rrst_n = 1'b1;
    released = 1'b1;
    $display("xstate resets released at %0t ps", $realtime);

    repeat (RUN_DCLK_CYCLES) @(posedge dclk);
    @(negedge dclk);
    $display("xstate checked %0d dclk cycles to %0t ps", checked, $realtime);
    $display("xstate valid unknown %0d high %0d", valid_unknown, valid_high);
    $display("xstate ring_out_valid unknown %0d", ring_valid_unknown);
    $display("xstate ring_out_data unknown %0d responses %0d frames %0d", ring_data_unknown, responses, frame_count);
    $display("xstate bench done");
    $finish;
  end

endmodule
