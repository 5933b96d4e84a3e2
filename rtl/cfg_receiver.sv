// dclk side of a node channel: request shift, load pulses and reload flags
module cfg_receiver
  import dfe_pkg::*;
(
  input  logic              dclk,
  input  logic              d_rst_n,
  input  logic              scan_en,
  input  logic              req,
  input  logic [ADDR_W-1:0] hold_addr,
  output logic              ack,
  output logic              load,
  output logic              load_next,
  output logic              cfg_ready,
  output logic              copy_clk
);

  logic req_s2;
  logic req_s3;
  logic req_s4;
  logic loading;
  logic copy_enable;

  // Request shift
  sync_cell #(.STAGES(2)) u_req_sync (
    .clk  (dclk),
    .rst_n(d_rst_n),
    .d    (req),
    .q    (req_s2)
  );

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      req_s3 <= 1'b0;
      req_s4 <= 1'b0;
    end else begin
      req_s3 <= req_s2;
      req_s4 <= req_s3;
    end
  end

  assign ack = req_s4;
  assign load = req_s2 & !req_s3;
  assign load_next = req_s3 & !req_s4;

  // Reload flags
  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      loading <= 1'b0;
    end else if (load && hold_addr == CMD_START) begin
      loading <= 1'b1;
    end
  end

  always_ff @(posedge dclk) begin
    if (!d_rst_n) begin
      cfg_ready <= 1'b0;
    end else if (load && loading && hold_addr == CMD_READY) begin
      cfg_ready <= 1'b1;
    end
  end

  // Copy clock, also open in reset so that the copies clear
  assign copy_enable = load | !d_rst_n;

  clock_gate u_copy_gate (
    .clk        (dclk),
    .enable     (copy_enable),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

endmodule
