// Ring root, node 0 at the top. It holds CAP_CTRL and its dclk copy, takes
// snapshots of the capture state, and fetches capture words into CAP_WORD
// through the same channel as every lane node. A fetch reads the SRAM pair in
// the load cycle of the transfer and the fetch register loads one cycle later.
module root_node
  import dfe_pkg::*;
(
  input  logic         dclk,
  input  logic         d_rst_n,
  input  logic         rclk,
  input  logic         r_rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         cap_start,
  output logic [2:0]   cap_lane,
  output logic         fetch_read,
  output logic         fetch_load,
  output logic [8:0]   fetch_addr,
  input  logic [255:0] fetch_word,
  input  logic [1:0]   cap_state,
  input  logic         cap_busy
);

  // START, CAP_CTRL, READY
  localparam int STEPS = 3;
  localparam int HOLD_W = 9;
  localparam int LOAD_STEP_W = $clog2(STEPS);

  // Frame side
  logic              take;
  logic              frame_write;
  logic [ADDR_W-1:0] frame_addr;
  logic [DATA_W-1:0] frame_data;
  logic              capture_word;
  logic              capture_access;
  logic              accept;
  logic              write;
  logic              frame_start;

  // Channel
  logic [LOAD_STEP_W-1:0] load_step;
  logic [ADDR_W-1:0] load_addr;
  logic              reloading;
  logic              open;
  logic              readback;
  logic              restore;
  logic              domain_lost;
  logic              finish;
  logic              req;
  logic [ADDR_W-1:0] hold_addr;
  logic [HOLD_W-1:0] hold_data;
  logic              ack;
  logic              load;
  logic              load_next;
  logic              copy_clk;
  logic              cfg_ready;

  // Registers
  logic                   start;
  logic [2:0]             lane;
  logic                   busy_s2;
  logic [1:0]             snap_state;
  logic [1:0]             status_state;
  logic [15:0][DATA_W-1:0] cap_word;
  logic [8:0]             cap_addr;

  logic [ADDR_W-1:0] read_addr;
  logic [DATA_W-1:0] read_data;

  // Frames
  ring_frame u_frame (
    .rclk          (rclk),
    .r_rst_n       (r_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .accept        (accept),
    .read_data     (read_data),
    .take          (take),
    .frame_write   (frame_write),
    .frame_addr    (frame_addr),
    .frame_data    (frame_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // No fetch and no word read while the capture fills or runs
  sync_cell #(.STAGES(2)) u_busy_sync (
    .clk  (rclk),
    .rst_n(r_rst_n),
    .d    (cap_busy),
    .q    (busy_s2)
  );

  assign capture_word = (frame_addr[ADDR_W-1:4] == RA_CAP_WORD0[ADDR_W-1:4]);
  assign capture_access = frame_write ? (frame_addr == RA_CAP_ADDR) : capture_word;
  assign accept = open & !(busy_s2 & capture_access);
  assign write = take & accept & frame_write;
  assign frame_start = write & ((frame_addr == RA_CAP_CTRL) | (frame_addr == RA_CAP_ADDR) | (frame_addr == RA_SNAP));

  // Reload order
  always_comb begin
    case (load_step)
      LOAD_STEP_W'(0): load_addr = CMD_START;
      LOAD_STEP_W'(1): load_addr = RA_CAP_CTRL;
      default: load_addr = CMD_READY;
    endcase
  end

  // CAP_ADDR needs the widest field, nine bits
  ring_control #(
    .STEPS (STEPS),
    .HOLD_W(HOLD_W)
  ) u_control (
    .rclk       (rclk),
    .r_rst_n    (r_rst_n),
    .ack        (ack),
    .ready      (cfg_ready),
    .frame_start(frame_start),
    .frame_addr (frame_addr),
    .frame_data (frame_data[HOLD_W-1:0]),
    .load_addr  (load_addr),
    .load_data  (read_data[HOLD_W-1:0]),
    .load_step  (load_step),
    .reloading  (reloading),
    .open       (open),
    .readback   (readback),
    .restore    (restore),
    .domain_lost(domain_lost),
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
    .load_next(load_next),
    .cfg_ready(cfg_ready),
    .copy_clk (copy_clk)
  );

  // CAP_CTRL. The start bit also clears when the dclk domain was reset, so
  // that the reload does not start a new capture.
  cfg_register #(
    .WIDTH  (1),
    .ADDRESS(RA_CAP_CTRL),
    .RESET  (1'b0)
  ) u_start (
    .rclk      (rclk),
    .r_rst_n   (r_rst_n),
    .write     (write),
    .frame_addr(frame_addr),
    .write_data(frame_data[0]),
    .readback  (readback),
    .restore   (restore | domain_lost),
    .value     (start),
    .copy_clk  (copy_clk),
    .d_rst_n   (d_rst_n),
    .hold_addr (hold_addr),
    .hold_value(hold_data[0]),
    .copy      (cap_start)
  );

  cfg_register #(
    .WIDTH  (3),
    .ADDRESS(RA_CAP_CTRL),
    .RESET  (3'd0)
  ) u_lane (
    .rclk      (rclk),
    .r_rst_n   (r_rst_n),
    .write     (write),
    .frame_addr(frame_addr),
    .write_data(frame_data[6:4]),
    .readback  (readback),
    .restore   (restore),
    .value     (lane),
    .copy_clk  (copy_clk),
    .d_rst_n   (d_rst_n),
    .hold_addr (hold_addr),
    .hold_value(hold_data[6:4]),
    .copy      (cap_lane)
  );

  // Fetch
  assign fetch_read = load & (hold_addr == RA_CAP_ADDR);
  assign fetch_load = load_next & (hold_addr == RA_CAP_ADDR);
  assign fetch_addr = hold_data;

  // Snapshot hold register, on the copy clock. It keeps its value through a
  // dclk reset, as the lanes' does.
  always_ff @(posedge copy_clk) begin
    if (d_rst_n && hold_addr == RA_SNAP) begin
      snap_state <= cap_state;
    end
  end

  // Shadow and capture words, loaded as their transfer finishes
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      status_state <= '0;
    end else if (finish && hold_addr == RA_SNAP) begin
      status_state <= snap_state;
    end
  end

  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      cap_word <= '0;
    end else if (finish && hold_addr == RA_CAP_ADDR) begin
      cap_word <= fetch_word;
    end
  end

  // Last word address written, read back as CAP_ADDR
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      cap_addr <= '0;
    end else if (write && frame_addr == RA_CAP_ADDR) begin
      cap_addr <= frame_data[8:0];
    end
  end

  // Read port, shared by frames and the reload
  assign read_addr = reloading ? load_addr : frame_addr;

  always_comb begin
    read_data = '0;
    if (read_addr == RA_CAP_CTRL) begin
      read_data[6:4] = lane;
      read_data[0] = start;
    end
    if (read_addr == RA_CAP_ADDR) begin
      read_data[8:0] = cap_addr;
    end
    if (read_addr == RA_S_CAP) begin
      read_data[1:0] = status_state;
    end
    if (read_addr[ADDR_W-1:4] == RA_CAP_WORD0[ADDR_W-1:4]) begin
      read_data = cap_word[read_addr[3:0]];
    end
  end

endmodule
