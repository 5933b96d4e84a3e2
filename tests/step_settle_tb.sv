`timescale 1ns/1ps

// Amplitude step sweep of the lane model on the top testbench's channel
module step_settle_tb;
  import dfe_pkg::*;
  import top_channel_pkg::*;

  // Run length and the settling window, in valid blocks
  localparam int BLOCKS = 4000;
  localparam int WINDOW = 1000;
  localparam int BAND = 2;
  localparam int TARGET_MARGIN = 2;

  localparam int SEEDS = 8;
  localparam int STEP_LOW = 3;
  localparam int STEP_HIGH = 10;

  // Other fields of STEP: the top testbench's (h1 6, levels 7, phases 9) and the reset value's
  localparam logic [15:0] BASES [2] = '{16'h9076, 16'hA088};

  logic         dclk;
  logic         rclk;
  logic         drst_n;
  logic         rrst_n;
  logic [199:0] smp_data;
  logic         smp_valid;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic [49:0]  dec_data;
  logic         dec_valid;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [11:0]  scan_out;

  dfe_lane_model model (
    .dclk          (dclk),
    .rclk          (rclk),
    .drst_n        (drst_n),
    .rrst_n        (rrst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'b0),
    .scan_out      (scan_out)
  );

  // Clocks as in the top testbench
  initial begin
    dclk = 1'b0;
    forever begin
      #0.471 dclk = 1'b1;
      #0.470 dclk = 1'b0;
    end
  end

  initial begin
    rclk = 1'b0;
    #7.53;
    forever begin
      rclk = 1'b1;
      #4.0 rclk = 1'b0;
      #4.0;
    end
  end

  initial begin
    #2ms;
    $display("STEP SETTLE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  // Samples from the channel while traffic is on
  top_channel channel;
  bit traffic;
  int noise;
  int reflection;
  int cursor;

  always @(negedge dclk) begin
    logic [199:0] samples;
    logic [49:0] symbols;
    if (traffic) begin
      channel.next_block(samples, symbols);
      smp_data <= samples;
      smp_valid <= 1'b1;
    end else begin
      smp_data <= '0;
      smp_valid <= 1'b0;
    end
  end

  // One-node ring: a frame is driven for one rclk cycle and its answer read one cycle later
  task automatic ring_access(input bit write, input logic [8:0] address, input logic [15:0] data,
                             output logic [31:0] reply);
    @(negedge rclk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 2'b00, 4'd0, address, data};
    @(negedge rclk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    reply = ring_out_data;
  endtask

  task automatic ring_write(input logic [8:0] address, input logic [15:0] data);
    logic [31:0] reply;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_access(1'b1, address, data, reply);
      if (!reply[F_ERR]) begin
        return;
      end
    end
    $display("STEP SETTLE FAIL: write to %h refused", address);
    $fatal(1, "write refused");
  endtask

  task automatic wait_ready();
    logic [31:0] reply;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(1'b0, LA_CTRL, 16'h0000, reply);
      if (!reply[F_ERR]) begin
        return;
      end
    end
    $display("STEP SETTLE FAIL: the node never became ready");
    $fatal(1, "node not ready");
  endtask

  // One case: both resets, STEP and the tap's start as the top testbench writes them, then traffic
  task automatic run_case(input logic [15:0] step, input int seed, input int group);
    int amplitude;
    int low;
    int high;
    int doff_low;
    int doff_high;
    int blocks;
    int target;
    bit settled;
    string line;

    traffic = 1'b0;
    drst_n = 1'b0;
    rrst_n = 1'b0;
    repeat (4) @(negedge rclk);
    drst_n = 1'b1;
    rrst_n = 1'b1;
    void'($urandom(seed));
    channel = new(group);
    channel.noise = noise;
    if (reflection != 0) begin
      channel.reflection_amp[0] = (channel.reflection_amp[0] < 0) ? -reflection : reflection;
    end
    if (cursor != 0) begin
      channel.main_cursor = cursor;
    end
    wait_ready();
    ring_write(LA_STEP, step);
    ring_write(LA_TAP0 + 9'd1, {5'd0, 3'd4, 2'd0, 6'(channel.reflection_delay[0] - DELAY_MIN)});

    traffic = 1'b1;
    low = 1000;
    high = -1000;
    doff_low = 64;
    doff_high = -1;
    blocks = 0;
    while (blocks < BLOCKS) begin
      @(posedge dclk);
      if (model.va2 && model.lane_run) begin
        blocks++;
        if (blocks > BLOCKS - WINDOW) begin
          amplitude = int'($signed(model.acc_amp[0][19:12]));
          low = (amplitude < low) ? amplitude : low;
          high = (amplitude > high) ? amplitude : high;
          doff_low = (int'(model.doff_acc[0]) < doff_low) ? int'(model.doff_acc[0]) : doff_low;
          doff_high = (int'(model.doff_acc[0]) > doff_high) ? int'(model.doff_acc[0]) : doff_high;
        end
      end
    end
    traffic = 1'b0;

    target = channel.reflection_amp[0];
    settled = (high - low <= BAND) && (low >= target - TARGET_MARGIN) && (high <= target + TARGET_MARGIN);
    line = $sformatf("CASE step %h amp_step %0d seed %0d group %0d reflection %0d at %0.1f", step, step[11:8],
                     seed, group, target, real'(channel.reflection_delay[0]) + channel.reflection_frac[0]);
    $display("%s amplitude %0d to %0d delay %0d to %0d %s", line, low, high, DELAY_MIN + doff_low,
             DELAY_MIN + doff_high, settled ? "settled" : "not_settled");
  endtask

  initial begin
    int cases;
    traffic = 1'b0;
    drst_n = 1'b1;
    rrst_n = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    // Changes to the line: noise, the followed reflection's size and the main cursor
    if (!$value$plusargs("noise=%d", noise)) begin
      noise = 0;
    end
    if (!$value$plusargs("reflection=%d", reflection)) begin
      reflection = 0;
    end
    if (!$value$plusargs("cursor=%d", cursor)) begin
      cursor = 0;
    end
    #0.1;
    $display("STEP SETTLE blocks %0d window %0d band %0d margin %0d noise %0d reflection %0d cursor %0d", BLOCKS,
             WINDOW, BAND, TARGET_MARGIN, noise, reflection, cursor);

    // Each seed draws its own line, with the reflection in coarse group seed - 1
    cases = 0;
    foreach (BASES[b]) begin
      for (int amp_step = STEP_LOW; amp_step <= STEP_HIGH; amp_step++) begin
        for (int seed = 1; seed <= SEEDS; seed++) begin
          run_case(BASES[b] | 16'(amp_step << 8), seed, seed - 1);
          cases++;
        end
      end
    end
    $display("STEP SETTLE DONE %0d cases", cases);
    $finish;
  end

endmodule
