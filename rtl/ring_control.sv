// Node state machine on rclk. After its own reset it reads the dclk copies
// back, or reloads them when the dclk domain was reset as well, and it reloads
// them whenever the dclk domain leaves reset alone. Otherwise it carries one
// transfer at a time to the dclk side, raising req with the holding registers
// and dropping it once ack has come back.
module ring_control
  import dfe_pkg::*;
#(
  parameter int STEPS = 3,
  parameter int HOLD_W = DATA_W,
  localparam int LOAD_STEP_W = $clog2(STEPS)
) (
  input  logic                     rclk,
  input  logic                     r_rst_n,
  input  logic                     ack,
  input  logic                     ready,
  input  logic                     frame_start,
  input  logic [ADDR_W-1:0]        frame_addr,
  input  logic [HOLD_W-1:0]        frame_data,
  input  logic [ADDR_W-1:0]        load_addr,
  input  logic [HOLD_W-1:0]        load_data,
  output logic [LOAD_STEP_W-1:0]   load_step,
  output logic                     reloading,
  output logic                     open,
  output logic                     readback,
  output logic                     restore,
  output logic                     domain_lost,
  output logic                     finish,
  output logic                     req,
  output logic [ADDR_W-1:0]        hold_addr,
  output logic [HOLD_W-1:0]        hold_data
);

  typedef enum logic [2:0] {
    INIT,
    READBACK,
    CONFIRM,
    IDLE,
    XFER,
    XFER_RELEASE
  } state_t;

  state_t                 state;
  logic [1:0]             timer;
  logic                   reload;
  logic [LOAD_STEP_W-1:0] step;
  logic                   ack_s2;
  logic                   ready_s2;
  logic                   released;
  logic                   last_step;
  logic                   advance;
  logic                   restart;
  logic                   start;

  // Synchronizers
  sync_cell #(.STAGES(2)) u_ack_sync (
    .clk  (rclk),
    .rst_n(r_rst_n),
    .d    (ack),
    .q    (ack_s2)
  );

  sync_cell #(.STAGES(2)) u_ready_sync (
    .clk  (rclk),
    .rst_n(r_rst_n),
    .d    (ready),
    .q    (ready_s2)
  );

  // Strobes to the node
  assign open = (state == IDLE) & ready_s2;
  assign readback = (state == READBACK) & !ack_s2;
  assign restore = (state == CONFIRM) & !ready_s2;
  assign domain_lost = (state == IDLE) & !ready_s2;
  assign finish = (state == XFER) & ack_s2;

  // Reload steps. Each one starts at the edge that ends the one before, and
  // the reload starts over from START while the dclk domain is not ready.
  assign released = (state == XFER_RELEASE) & !ack_s2;
  assign last_step = (step == LOAD_STEP_W'(STEPS - 1));
  assign advance = released & reload & !last_step;
  assign restart = (state == INIT && timer == 2'd3 && !ready_s2) | restore | domain_lost
                 | (released & reload & last_step & !ready_s2);
  assign reloading = advance | restart;
  assign load_step = advance ? step + 1'b1 : '0;

  // The holding registers have no reset, so no transfer may start in reset.
  assign start = r_rst_n & (reloading | (open & frame_start));

  // State machine
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      state <= INIT;
      timer <= '0;
    end else begin
      case (state)
        INIT: begin
          timer <= timer + 1'b1;
          if (timer == 2'd3) begin
            state <= ready_s2 ? READBACK : XFER;
          end
        end

        READBACK: begin
          if (!ack_s2) begin
            state <= CONFIRM;
          end
        end

        CONFIRM: begin
          timer <= timer + 1'b1;
          if (!ready_s2) begin
            state <= XFER;
          end else if (timer == 2'd2) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            state <= XFER;
          end
        end

        XFER: begin
          if (ack_s2) begin
            state <= XFER_RELEASE;
          end
        end

        XFER_RELEASE: begin
          if (!ack_s2) begin
            state <= reloading ? XFER : IDLE;
          end
        end

        default: begin
          state <= INIT;
        end
      endcase
    end
  end

  // Transfer in flight
  always_ff @(posedge rclk) begin
    if (!r_rst_n) begin
      req <= 1'b0;
      reload <= 1'b0;
      step <= '0;
    end else if (start) begin
      req <= 1'b1;
      reload <= reloading;
      step <= load_step;
    end else if (finish) begin
      req <= 1'b0;
    end
  end

  // Holding registers
  always_ff @(posedge rclk) begin
    if (start) begin
      hold_addr <= reloading ? load_addr : frame_addr;
      hold_data <= reloading ? load_data : frame_data;
    end
  end

endmodule
