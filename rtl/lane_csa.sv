// Carry-save tree of three or more rows, ending in a sum row and a carry row.
// Each level takes the rows in groups of three through full adders and passes
// on the one or two left over, so the rows given last pass the fewest levels
// and should be those that settle last. The carry row's bit 0 is always 0 and
// is left off.
module lane_csa #(
  parameter int TERMS = 3,
  parameter int WIDTH = 12
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:1]            carry
);

  function automatic int rows_after(input int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int row_base(input int level);
    int base;
    base = 0;
    for (int l = 0; l < level; l++) begin
      base += rows_after(l);
    end
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL = row_base(LEVELS + 1);

  logic [WIDTH-1:0] row [TOTAL];

  for (genvar i = 0; i < TERMS; i++) begin : g_input
    assign row[i] = terms[i];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS = rows_after(l);
    localparam int GROUPS = ROWS / 3;
    localparam int IN = row_base(l);
    localparam int OUT = row_base(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = row[IN + 3 * g];
      assign b = row[IN + 3 * g + 1];
      assign c = row[IN + 3 * g + 2];
      logic [WIDTH-1:0] majority;
      assign majority = (a & b) | (a & c) | (b & c);
      assign row[OUT + 2 * g] = a ^ b ^ c;
      assign row[OUT + 2 * g + 1] = majority << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
      assign row[OUT + 2 * GROUPS + r - 3 * GROUPS] = row[IN + r];
    end
  end

  assign sum = row[TOTAL-2];
  assign carry = row[TOTAL-1][WIDTH-1:1];

endmodule
