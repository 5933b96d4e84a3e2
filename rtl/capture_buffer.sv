// The capture buffer records 512 consecutive cycles of one lane, with the
// samples and the decisions of each block side by side in one 256-bit word.
// The selected feeder register runs through six registers to meet its
// decisions at the output registers, and the word register feeds one SRAM
// write a cycle while the state machine runs. Word i lands at address i[7:0]
// of pair i[8], and the ring root reads it back later through the fetch
// register.
module capture_buffer
  import dfe_pkg::*;
(
  input  logic          dclk,
  input  logic          d_rst_n,
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic          cap_start,
  input  logic [2:0]    cap_lane,
  input  logic [7:0]    feed_valid,
  input  logic [1599:0] feed_data,
  input  logic [7:0]    out_valid,
  input  logic [399:0]  out_data,
  input  logic          fetch_read,
  input  logic          fetch_load,
  input  logic [8:0]    fetch_addr,
  output logic [255:0]  fetch_word,
  output logic [1:0]    cap_state,
  output logic          cap_busy
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]        state;
  logic [1:0]        state_next;
  logic [8:0]        count;
  logic              fill_last;
  logic              run_last;
  logic [2:0]        capture_lane;
  logic              capture_clk;
  logic [7:0][199:0] feed_lanes;
  logic [7:0][49:0]  out_lanes;
  logic [5:0][199:0] sample_data;
  logic [5:0]        sample_valid;
  logic [249:0]      word_data;
  logic [1:0]        word_valid;
  logic              run;
  logic [1:0]        write_pair;
  logic [1:0]        read_pair;
  logic [1:0]        sram_ce;
  logic [7:0]        sram_addr;
  logic [255:0]      sram_wdata;
  logic [255:0]      pair0_rdata;
  logic [255:0]      pair1_rdata;
  logic              read_taken;
  logic              read_high;
  logic              fetch_take;
  logic              fetch_clk;

  // State machine
  assign fill_last = (count == 9'(CAP_FILL - 1));
  assign run_last = (count == 9'(CAP_WORDS - 1));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (cap_start) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (!cap_start) begin
          state_next = IDLE;
        end else if (fill_last) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!cap_start) begin
          state_next = IDLE;
        end else if (run_last) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!cap_start) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      state <= IDLE;
      cap_busy <= 1'b0;
    end else begin
      state <= state_next;
      cap_busy <= (state_next == FILL) || (state_next == RUN);
    end
  end

  assign cap_state = state;

  // Lane held for the whole capture
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      capture_lane <= '0;
    end else if (state == IDLE) begin
      capture_lane <= cap_lane;
    end
  end

  // Capture path clock, running in FILL and RUN
  clock_gate u_capture_gate (
    .clk        (dclk),
    .enable     (cap_busy | !d_rst_n),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  // The counter only moves in FILL and RUN, and is cleared on the way out, so
  // it can sit behind the capture gate.
  always_ff @(posedge capture_clk) begin
    if (!d_rst_n) begin
      count <= '0;
    end else if (state_next != state) begin
      count <= '0;
    end else begin
      count <= count + 9'd1;
    end
  end

  // Sample alignment
  assign feed_lanes = feed_data;
  assign out_lanes = out_data;

  always_ff @(posedge capture_clk) begin
    if (!d_rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= {sample_data[4:0], feed_lanes[capture_lane]};
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      sample_valid <= '0;
    end else begin
      sample_valid <= {sample_valid[4:0], feed_valid[capture_lane]};
    end
  end

  // Word register
  always_ff @(posedge capture_clk) begin
    if (!d_rst_n) begin
      word_data <= '0;
    end else begin
      word_data <= {out_lanes[capture_lane], sample_data[5]};
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {out_valid[capture_lane], sample_valid[5]};
    end
  end

  // SRAM port: writes in RUN, fetch reads only outside FILL and RUN
  // The write is also held off in the first cycle of a reset, while the state
  // register still shows RUN.
  assign run = (state == RUN) & d_rst_n;
  assign write_pair = {run & count[8], run & !count[8]};
  assign read_pair = {fetch_read & !cap_busy & fetch_addr[8], fetch_read & !cap_busy & !fetch_addr[8]};
  assign sram_ce = write_pair | read_pair;
  assign sram_addr = cap_busy ? count[7:0] : fetch_addr[7:0];
  assign sram_wdata = {4'b0000, word_valid, word_data};

  // The reset is unknown until first applied, so the check waits for a known 1
  port_owner : assert property (@(posedge dclk) disable iff (d_rst_n !== 1'b1) (write_pair & read_pair) == 2'b00);

  sram_256x128 u_sram0_low (
    .clk      (dclk),
    .scan_mode(scan_mode),
    .ce       (sram_ce[0]),
    .we       (run),
    .addr     (sram_addr),
    .wdata    (sram_wdata[127:0]),
    .rdata    (pair0_rdata[127:0])
  );

  sram_256x128 u_sram0_high (
    .clk      (dclk),
    .scan_mode(scan_mode),
    .ce       (sram_ce[0]),
    .we       (run),
    .addr     (sram_addr),
    .wdata    (sram_wdata[255:128]),
    .rdata    (pair0_rdata[255:128])
  );

  sram_256x128 u_sram1_low (
    .clk      (dclk),
    .scan_mode(scan_mode),
    .ce       (sram_ce[1]),
    .we       (run),
    .addr     (sram_addr),
    .wdata    (sram_wdata[127:0]),
    .rdata    (pair1_rdata[127:0])
  );

  sram_256x128 u_sram1_high (
    .clk      (dclk),
    .scan_mode(scan_mode),
    .ce       (sram_ce[1]),
    .we       (run),
    .addr     (sram_addr),
    .wdata    (sram_wdata[255:128]),
    .rdata    (pair1_rdata[255:128])
  );

  // Fetch register
  // The load also needs the read of the cycle before to have been taken. A
  // read in the last RUN cycle is ignored, and its load one cycle later would
  // otherwise take a word that was never read. The pair select samples the
  // rclk holding register only with the read, which the synchronized request
  // qualifies.
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= fetch_read & !cap_busy;
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      read_high <= 1'b0;
    end else if (fetch_read) begin
      read_high <= fetch_addr[8];
    end
  end

  assign fetch_take = fetch_load & read_taken & !cap_busy;

  // The fetch register has no reset and keeps its word through a dclk reset,
  // because a CAP_ADDR transfer acknowledged before the reset still finishes
  // from it.
  clock_gate u_fetch_gate (
    .clk        (dclk),
    .enable     (fetch_take & d_rst_n),
    .test_enable(scan_en),
    .gclk       (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (read_high) begin
      fetch_word <= pair1_rdata;
    end else begin
      fetch_word <= pair0_rdata;
    end
  end

endmodule
