// T3: resolves the block's decisions from the per-symbol maps.
// A Kogge-Stone prefix composes the maps so that prefix s gives d(s) for each
// value of the previous block's last decision p, which gives four candidate
// blocks. The last level selects one by p, taken from this register.
module lane_resolve
  import dfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         run,
  input  logic [SYMBOLS-1:0][3:0][1:0] maps,
  output logic [SYMBOLS-1:0][1:0]      decisions
);

  localparam int LEVELS = $clog2(SYMBOLS);

  logic gclk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (run | !rst_n),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // Prefix of map compositions
  logic [SYMBOLS-1:0][3:0][1:0] prefix [LEVELS+1];

  assign prefix[0] = maps;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar s = 0; s < SYMBOLS; s++) begin : g_symbol
      for (genvar m = 0; m < 4; m++) begin : g_entry
        if (s >= (1 << l)) begin : g_compose
          assign prefix[l+1][s][m] = prefix[l][s][prefix[l][s - (1 << l)][m]];
        end else begin : g_keep
          assign prefix[l+1][s][m] = prefix[l][s][m];
        end
      end
    end
  end

  // h1 select and T3 register
  logic [SYMBOLS-1:0][1:0] decisions_next;

  always_comb begin
    for (int s = 0; s < SYMBOLS; s++) begin
      decisions_next[s] = prefix[LEVELS][s][decisions[SYMBOLS-1]];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      decisions <= '0;
    end else begin
      decisions <= decisions_next;
    end
  end

endmodule
