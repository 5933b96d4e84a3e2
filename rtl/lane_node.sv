// Ring node of a lane. Frames read the rclk registers and the status shadows,
// and every write to a register with a copy, or to SNAP, is carried to the dclk
// side as one transfer. There the copy loads and, for the weights, a force
// pulse loads the accumulator. SNAP takes the live weights into a dclk hold
// register, which the shadows copy as the transfer ends.
module lane_node
  import dfe_pkg::*;
(
  input  logic                        dclk,
  input  logic                        d_rst_n,
  input  logic                        rclk,
  input  logic                        r_rst_n,
  input  logic                        scan_en,
  input  logic                        ring_in_valid,
  input  logic [31:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [31:0]                 ring_out_data,
  output logic                        cfg_ready,
  output logic [4:0]                  cfg_ctrl,
  output logic [15:0]                 cfg_step,
  output logic                        force_h1,
  output logic [3:0]                  force_level,
  output logic [NUM_TAPS-1:0]         force_amp,
  output logic [NUM_TAPS-1:0]         force_pos,
  output logic [15:0]                 force_data,
  input  logic [7:0]                  live_h1,
  input  logic [3:0][7:0]             live_level,
  input  logic [NUM_TAPS-1:0][7:0]    live_amp,
  input  logic [NUM_TAPS-1:0][5:0]    live_doff,
  input  logic [NUM_TAPS-1:0][2:0]    live_phase
);

  // START, the registers with a copy, READY
  localparam int STEPS = 9 + 2 * NUM_TAPS;
  localparam int LOAD_STEP_W = $clog2(STEPS);
  localparam int POS_W = PHASE_W + DOFF_W;

  // Frame side
  logic              take;
  logic              frame_write;
  logic [ADDR_W-1:0] frame_addr;
  logic [DATA_W-1:0] frame_data;
  logic              write;
  logic              frame_start;

  // Channel
  logic [LOAD_STEP_W-1:0] load_step;
  logic [ADDR_W-1:0] load_addr;
  logic              reloading;
  logic              open;
  logic              readback;
  logic              restore;
  logic              finish;
  logic              req;
  logic [ADDR_W-1:0] hold_addr;
  logic [DATA_W-1:0] hold_data;
  logic              ack;
  logic              load;
  logic              copy_clk;

  // Registers and copies
  logic [4:0]                    ctrl;
  logic [15:0]                   step_size;
  logic [7:0]                    h1;
  logic [3:0][7:0]               level;
  logic [NUM_TAPS-1:0][7:0]      amp;
  logic [NUM_TAPS-1:0][POS_W-1:0] pos;

  // Snapshot, dclk hold register and rclk shadows
  logic [7:0]                     snap_h1;
  logic [3:0][7:0]                snap_level;
  logic [NUM_TAPS-1:0][7:0]       snap_amp;
  logic [NUM_TAPS-1:0][POS_W-1:0] snap_pos;
  logic [7:0]                     status_h1;
  logic [3:0][7:0]                status_level;
  logic [NUM_TAPS-1:0][7:0]       status_amp;
  logic [NUM_TAPS-1:0][POS_W-1:0] status_pos;

  logic [ADDR_W-1:0] read_addr;
  logic [DATA_W-1:0] read_data;

  function automatic logic has_copy(input logic [ADDR_W-1:0] addr);
    has_copy = (addr <= LA_LEVEL0 + ADDR_W'(3)) || (addr >= LA_TAP0 && addr < LA_TAP0 + ADDR_W'(2 * NUM_TAPS));
  endfunction

  // Frames
  ring_frame u_frame (
    .rclk          (rclk),
    .r_rst_n       (r_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .accept        (open),
    .read_data     (read_data),
    .take          (take),
    .frame_write   (frame_write),
    .frame_addr    (frame_addr),
    .frame_data    (frame_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  assign write = take & open & frame_write;
  assign frame_start = write & (has_copy(frame_addr) | (frame_addr == LA_SNAP));

  // Reload order: START, CTRL to LEVEL3, the taps, READY
  always_comb begin
    if (load_step == '0) begin
      load_addr = CMD_START;
    end else if (load_step <= LOAD_STEP_W'(7)) begin
      load_addr = ADDR_W'(load_step - 1'b1);
    end else if (load_step < LOAD_STEP_W'(STEPS - 1)) begin
      load_addr = ADDR_W'(load_step);
    end else begin
      load_addr = CMD_READY;
    end
  end

  ring_control #(.STEPS(STEPS)) u_control (
    .rclk       (rclk),
    .r_rst_n    (r_rst_n),
    .ack        (ack),
    .ready      (cfg_ready),
    .frame_start(frame_start),
    .frame_addr (frame_addr),
    .frame_data (frame_data),
    .load_addr  (load_addr),
    .load_data  (read_data),
    .load_step  (load_step),
    .reloading  (reloading),
    .open       (open),
    .readback   (readback),
    .restore    (restore),
    .domain_lost(),
    .finish     (finish),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_data  (hold_data)
  );

  cfg_receiver u_receiver (
    .dclk     (dclk),
    .d_rst_n  (d_rst_n),
    .scan_en  (scan_en),
    .req      (req),
    .hold_addr(hold_addr),
    .ack      (ack),
    .load     (load),
    .load_next(),
    .cfg_ready(cfg_ready),
    .copy_clk (copy_clk)
  );

  // Registers with a copy
  cfg_register #(
    .WIDTH  (5),
    .ADDRESS(LA_CTRL),
    .RESET  (CTRL_DEFAULT[4:0])
  ) u_ctrl (
    .rclk      (rclk),
    .r_rst_n   (r_rst_n),
    .write     (write),
    .frame_addr(frame_addr),
    .write_data(frame_data[4:0]),
    .readback  (readback),
    .restore   (restore),
    .value     (ctrl),
    .copy_clk  (copy_clk),
    .d_rst_n   (d_rst_n),
    .hold_addr (hold_addr),
    .hold_value(hold_data[4:0]),
    .copy      (cfg_ctrl)
  );

  cfg_register #(
    .WIDTH  (16),
    .ADDRESS(LA_STEP),
    .RESET  (STEP_DEFAULT)
  ) u_step (
    .rclk      (rclk),
    .r_rst_n   (r_rst_n),
    .write     (write),
    .frame_addr(frame_addr),
    .write_data(frame_data),
    .readback  (readback),
    .restore   (restore),
    .value     (step_size),
    .copy_clk  (copy_clk),
    .d_rst_n   (d_rst_n),
    .hold_addr (hold_addr),
    .hold_value(hold_data),
    .copy      (cfg_step)
  );

  cfg_register #(
    .WIDTH  (8),
    .ADDRESS(LA_H1),
    .RESET  (8'h00)
  ) u_h1 (
    .rclk      (rclk),
    .r_rst_n   (r_rst_n),
    .write     (write),
    .frame_addr(frame_addr),
    .write_data(frame_data[7:0]),
    .readback  (readback),
    .restore   (restore),
    .value     (h1),
    .copy_clk  (copy_clk),
    .d_rst_n   (d_rst_n),
    .hold_addr (hold_addr),
    .hold_value(hold_data[7:0]),
    .copy      ()
  );

  for (genvar k = 0; k < 4; k++) begin : g_level
    cfg_register #(
      .WIDTH  (8),
      .ADDRESS(LA_LEVEL0 + ADDR_W'(k)),
      .RESET  (LEVEL_DEFAULT[k])
    ) u_level (
      .rclk      (rclk),
      .r_rst_n   (r_rst_n),
      .write     (write),
      .frame_addr(frame_addr),
      .write_data(frame_data[7:0]),
      .readback  (readback),
      .restore   (restore),
      .value     (level[k]),
      .copy_clk  (copy_clk),
      .d_rst_n   (d_rst_n),
      .hold_addr (hold_addr),
      .hold_value(hold_data[7:0]),
      .copy      ()
    );
  end

  // TAPt_POS keeps phase [10:8] and delay offset [5:0] as one 9-bit field
  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    cfg_register #(
      .WIDTH  (8),
      .ADDRESS(LA_TAP0 + ADDR_W'(2 * t)),
      .RESET  (8'h00)
    ) u_amp (
      .rclk      (rclk),
      .r_rst_n   (r_rst_n),
      .write     (write),
      .frame_addr(frame_addr),
      .write_data(frame_data[7:0]),
      .readback  (readback),
      .restore   (restore),
      .value     (amp[t]),
      .copy_clk  (copy_clk),
      .d_rst_n   (d_rst_n),
      .hold_addr (hold_addr),
      .hold_value(hold_data[7:0]),
      .copy      ()
    );

    cfg_register #(
      .WIDTH  (POS_W),
      .ADDRESS(LA_TAP0 + ADDR_W'(2 * t + 1)),
      .RESET  ({3'd0, DOFF_DEFAULT[t]})
    ) u_pos (
      .rclk      (rclk),
      .r_rst_n   (r_rst_n),
      .write     (write),
      .frame_addr(frame_addr),
      .write_data({frame_data[10:8], frame_data[5:0]}),
      .readback  (readback),
      .restore   (restore),
      .value     (pos[t]),
      .copy_clk  (copy_clk),
      .d_rst_n   (d_rst_n),
      .hold_addr (hold_addr),
      .hold_value({hold_data[10:8], hold_data[5:0]}),
      .copy      ()
    );
  end

  // Forced loads
  assign force_h1 = load & (hold_addr == LA_H1);
  assign force_data = hold_data;

  for (genvar k = 0; k < 4; k++) begin : g_force_level
    assign force_level[k] = load & (hold_addr == LA_LEVEL0 + ADDR_W'(k));
  end

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_force_tap
    assign force_amp[t] = load & (hold_addr == LA_TAP0 + ADDR_W'(2 * t));
    assign force_pos[t] = load & (hold_addr == LA_TAP0 + ADDR_W'(2 * t + 1));
  end

  // Snapshot hold register, on the copy clock. It keeps its value through a
  // dclk reset, because a SNAP transfer acknowledged before the reset still
  // finishes from it.
  always_ff @(posedge copy_clk) begin
    if (d_rst_n && hold_addr == LA_SNAP) begin
      snap_h1 <= live_h1;
      snap_level <= live_level;
      snap_amp <= live_amp;
      for (int t = 0; t < NUM_TAPS; t++) begin
        snap_pos[t] <= {live_phase[t], live_doff[t]};
      end
    end
  end

  // Status shadows, loaded as the snapshot transfer finishes
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      status_h1 <= '0;
      status_level <= '0;
      status_amp <= '0;
      status_pos <= '0;
    end else if (finish && hold_addr == LA_SNAP) begin
      status_h1 <= snap_h1;
      status_level <= snap_level;
      status_amp <= snap_amp;
      status_pos <= snap_pos;
    end
  end

  // Read port, shared by frames and the reload
  assign read_addr = reloading ? load_addr : frame_addr;

  always_comb begin
    read_data = '0;
    if (read_addr == LA_CTRL) begin
      read_data[4:0] = ctrl;
    end
    if (read_addr == LA_STEP) begin
      read_data = step_size;
    end
    if (read_addr == LA_H1) begin
      read_data[7:0] = h1;
    end
    if (read_addr == LA_S_H1) begin
      read_data[7:0] = status_h1;
    end
    for (int k = 0; k < 4; k++) begin
      if (read_addr == LA_LEVEL0 + ADDR_W'(k)) begin
        read_data[7:0] = level[k];
      end
      if (read_addr == LA_S_LEVEL0 + ADDR_W'(k)) begin
        read_data[7:0] = status_level[k];
      end
    end
    for (int t = 0; t < NUM_TAPS; t++) begin
      if (read_addr == LA_TAP0 + ADDR_W'(2 * t)) begin
        read_data[7:0] = amp[t];
      end
      if (read_addr == LA_TAP0 + ADDR_W'(2 * t + 1)) begin
        read_data[10:8] = pos[t][8:6];
        read_data[5:0] = pos[t][5:0];
      end
      if (read_addr == LA_S_TAP0 + ADDR_W'(2 * t)) begin
        read_data[7:0] = status_amp[t];
      end
      if (read_addr == LA_S_TAP0 + ADDR_W'(2 * t + 1)) begin
        read_data[10:8] = status_pos[t][8:6];
        read_data[5:0] = status_pos[t][5:0];
      end
    end
  end

endmodule
