// Carry-save adder tree: reduces three or more operands to a sum and a carry vector

module slice_compressor #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 32
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  input  logic                           carry_in,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // Each level turns every group of three rows into two and passes the rest on.
  function automatic int rows_after(input int rows);
    return (rows / 3) * 2 + rows % 3;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    int remaining;
    levels = 0;
    remaining = rows;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = OPERANDS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int offset_at(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset = offset + rows_at(l);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count(OPERANDS);
  localparam int TOTAL_ROWS = offset_at(LEVELS) + 2;

  logic [TOTAL_ROWS-1:0][WIDTH-1:0] rows;

  assign rows[OPERANDS-1:0] = operands;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int IN = offset_at(l);
    localparam int OUT = offset_at(l + 1);
    localparam int GROUPS = rows_at(l) / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[IN + 3 * g];
      assign b = rows[IN + 3 * g + 1];
      assign c = rows[IN + 3 * g + 2];
      assign rows[OUT + 2 * g] = a ^ b ^ c;
      assign rows[OUT + 2 * g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                      | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < rows_at(l); r++) begin : g_pass
      assign rows[OUT + 2 * GROUPS + r - 3 * GROUPS] = rows[IN + r];
    end
  end

  // The last level always adds three rows, so the carry row's lowest bit is zero and takes the
  // carry input.
  assign sum = rows[TOTAL_ROWS-2];
  assign carry = rows[TOTAL_ROWS-1] | WIDTH'(carry_in);

endmodule
