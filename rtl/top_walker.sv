// Bin walker.
// The walker steps the current primitive over its 2 x 2 windows, row by row, one window per cycle. It keeps the
// three edge functions at the trivial-reject corner of each of the window's four bins, so the touch mask is
// their sign bits ANDed with registered bounds flags. A step along a row adds 2a to every corner, and a new row
// or primitive reloads them from a base plus 0, a, b or a + b. Which of the two comes next is known a cycle
// ahead, so both share one adder per corner.

module top_walker
  import tiler_pkg::*;
#(
  localparam int LAST_BIT = PRIM_YMAX_LSB + BIN_COORD_BITS,
  localparam int STORED_BITS = LAST_BIT + 1,
  localparam int VALUE_BITS = 32
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            next_valid,
  input  logic [STORED_BITS-1:0]          next_word,
  input  logic [2:0][VALUE_BITS-1:0]      next_sum,
  input  logic [2:0][VALUE_BITS-1:0]      next_carry,
  output logic                            next_take,

  input  logic                            size_load,
  input  logic [2*BIN_COORD_BITS-1:0]     batch_size,

  input  logic                            enable,
  input  logic                            advance,
  output logic                            window_valid,
  output logic [SLICES-1:0]               window_mask,
  output logic [BIN_COORD_BITS-1:0]       window_x,
  output logic [BIN_COORD_BITS-1:0]       window_y,
  output logic                            window_last,
  output logic                            window_batch_end,
  output logic [SETUP_BITS-1:0]           window_setup
);

  typedef logic [BIN_COORD_BITS-1:0] coord_t;

  // Bounds flags of window (x, y): row end, last row, and an inside flag for the bin at each window position
  // {dy, dx}.
  function automatic logic [5:0] window_flags(
    input coord_t x,
    input coord_t y,
    input coord_t x_last,
    input coord_t y_last,
    input coord_t width_m1,
    input coord_t height_m1
  );
    logic [1:0] column_inside;
    logic [1:0] row_inside;
    logic       row_end;
    logic       last_row;
    column_inside[0] = (x <= x_last) & (x <= width_m1);
    column_inside[1] = (x < x_last) & (x < width_m1);
    row_inside[0] = (y <= y_last) & (y <= height_m1);
    row_inside[1] = (y < y_last) & (y < height_m1);
    row_end = {1'b0, x} + 6'd2 > {1'b0, x_last};
    last_row = {1'b0, y} + 6'd2 > {1'b0, y_last};
    return {row_end, last_row, {{2{row_inside[1]}}, {2{row_inside[0]}}} & {2{column_inside}}};
  endfunction

  // window state
  logic                                   valid;
  logic [SETUP_BITS-1:0]                  setup;
  coord_t                                 x_first;
  coord_t                                 x_last;
  coord_t                                 y_last;
  logic [1:0]                             parity;
  logic                                   batch_end;
  coord_t                                 x;
  coord_t                                 y;
  logic [3:0]                             bin_inside;
  logic                                   row_end;
  logic                                   last_row;
  logic [3:0][2:0][VALUE_BITS-1:0]        corner;
  logic [2:0][VALUE_BITS-1:0]             row_base;
  coord_t                                 width_m1;
  coord_t                                 height_m1;

  // control
  logic                                   finish;
  logic                                   step;
  logic                                   reload;
  logic                                   from_next;
  logic [3:0]                             touched;

  // reload of a new row or primitive
  coord_t                                 load_x_first;
  coord_t                                 load_x_last;
  coord_t                                 load_y_first;
  coord_t                                 load_y_last;
  logic [5:0]                             load_flags;
  logic [2:0][VALUE_BITS-1:0]             reload_base;
  logic [2:0][VALUE_BITS-1:0]             reload_carry;
  logic [2:0][VALUE_BITS-1:0]             reload_a;
  logic [2:0][VALUE_BITS-1:0]             reload_b;
  logic [2:0][VALUE_BITS-1:0]             reload_row_base;

  // step along the row
  coord_t                                 step_x;
  coord_t                                 step_y;
  logic [5:0]                             step_flags;
  logic [2:0][VALUE_BITS-1:0]             double_a;
  logic [3:0][2:0][VALUE_BITS-1:0]        next_corner;

  assign window_valid = valid;
  assign window_x = x;
  assign window_y = y;
  assign window_last = row_end & last_row;
  assign window_batch_end = batch_end;
  assign window_setup = setup;

  // Position {dy, dx} holds the bin of slice {dy ^ ymin[0], dx ^ xmin[0]}.
  for (genvar p = 0; p < 4; p++) begin : g_touch
    assign touched[p] = bin_inside[p] & ~corner[p][0][VALUE_BITS-1] & ~corner[p][1][VALUE_BITS-1]
                      & ~corner[p][2][VALUE_BITS-1];
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_mask
    assign window_mask[s] = touched[2'(s) ^ parity];
  end

  // load after the last window, except at the end of a batch
  assign finish = advance & window_last;
  assign step = advance & ~window_last;
  assign next_take = enable & next_valid & (~valid | (finish & ~batch_end));

  // The next corner update is a reload when the walker is empty or at the end of a row, and the reload is
  // from the prepare stage when the walker is empty or on its last window. Both selects come from flops, so
  // the adders are off the advance path.
  assign reload = ~valid | row_end;
  assign from_next = ~valid | window_last;

  assign load_x_first = next_word[PRIM_XMIN_LSB +: BIN_COORD_BITS];
  assign load_x_last = next_word[PRIM_XMAX_LSB +: BIN_COORD_BITS];
  assign load_y_first = next_word[PRIM_YMIN_LSB +: BIN_COORD_BITS];
  assign load_y_last = next_word[PRIM_YMAX_LSB +: BIN_COORD_BITS];
  assign load_flags = window_flags(load_x_first, load_y_first, load_x_last, load_y_last, width_m1, height_m1);

  // next window of the current primitive
  assign step_x = row_end ? x_first : x + 5'd2;
  assign step_y = row_end ? y + 5'd2 : y;
  assign step_flags = window_flags(step_x, step_y, x_last, y_last, width_m1, height_m1);

  for (genvar k = 0; k < 3; k++) begin : g_edge
    localparam int A_LSB = SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS + EDGE_B_BITS;
    localparam int B_LSB = SETUP_EDGE_LSB + k * EDGE_BITS + EDGE_C_BITS;

    logic [EDGE_A_BITS-1:0] source_a;
    logic [EDGE_B_BITS-1:0] source_b;

    // reload base: the next primitive's carry-save pair, or the next row's value kept here
    assign reload_base[k] = from_next ? next_sum[k] : row_base[k];
    assign reload_carry[k] = from_next ? next_carry[k] : '0;
    assign source_a = from_next ? next_word[A_LSB +: EDGE_A_BITS] : setup[A_LSB +: EDGE_A_BITS];
    assign source_b = from_next ? next_word[B_LSB +: EDGE_B_BITS] : setup[B_LSB +: EDGE_B_BITS];
    assign reload_a[k] = VALUE_BITS'($signed(source_a));
    assign reload_b[k] = VALUE_BITS'($signed(source_b));
    assign reload_row_base[k] = reload_base[k] + reload_carry[k] + {reload_b[k][VALUE_BITS-2:0], 1'b0};

    // step operand
    assign double_a[k] = {(VALUE_BITS - 1)'($signed(setup[A_LSB +: EDGE_A_BITS])), 1'b0};

    // corner at position {dy, dx}: reload adds dx a + dy b to the base, a step adds 2a
    assign next_corner[0][k] = (reload ? reload_base[k] : corner[0][k]) + (reload ? reload_carry[k] : double_a[k]);
    assign next_corner[1][k] = (reload ? reload_base[k] : corner[1][k]) + (reload ? reload_carry[k] : double_a[k])
                             + (reload ? reload_a[k] : '0);
    assign next_corner[2][k] = (reload ? reload_base[k] : corner[2][k]) + (reload ? reload_carry[k] : double_a[k])
                             + (reload ? reload_b[k] : '0);
    assign next_corner[3][k] = (reload ? reload_base[k] : corner[3][k]) + (reload ? reload_carry[k] : double_a[k])
                             + (reload ? reload_a[k] : '0) + (reload ? reload_b[k] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= next_take | (valid & ~finish);
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      setup <= next_word[SETUP_BITS-1:0];
      x_first <= load_x_first;
      x_last <= load_x_last;
      y_last <= load_y_last;
      parity <= {load_y_first[0], load_x_first[0]};
      batch_end <= next_word[LAST_BIT];
      x <= load_x_first;
      y <= load_y_first;
      {row_end, last_row, bin_inside} <= load_flags;
      corner <= next_corner;
      row_base <= reload_row_base;
    end else if (step) begin
      x <= step_x;
      y <= step_y;
      {row_end, last_row, bin_inside} <= step_flags;
      corner <= next_corner;
      if (row_end) begin
        row_base <= reload_row_base;
      end
    end
  end

  // batch size, taken with the batch's configuration flit
  always_ff @(posedge clk) begin
    if (size_load) begin
      {height_m1, width_m1} <= batch_size;
    end
  end

endmodule
