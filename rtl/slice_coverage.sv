// Coverage unit
// Three stages after the west chain register find the full coverage and the clamped depth range of
// this slice's bin. Each stage reads its own part of the setup slot (edges, then depth plane, then
// depth limits and index), so the setup is never copied down the pipeline. A linear function is
// lowest and highest at the corners that its coefficient signs pick, so we sum each edge and each end
// of the depth range at one corner only. The sums stay in carry-save form until the next stage, which
// keeps a multiplier and a carry chain out of the same cycle.

module slice_coverage
  import tiler_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [SETUP_SLOTS-1:0][SETUP_Z0_LSB-1:0] slot_edges,
  input  logic [SETUP_SLOTS-1:0][SETUP_ZMIN_LSB-SETUP_Z0_LSB-1:0] slot_planes,
  input  logic [SETUP_SLOTS-1:0][SETUP_BITS-SETUP_ZMIN_LSB-1:0] slot_ranges,
  input  logic [SETUP_SLOTS-1:0]                 slot_write,
  input  logic                                   update,
  input  logic [SLOT_BITS-1:0]                   slot,
  input  logic [BIN_COORD_BITS-1:0]              bin_x,
  input  logic [BIN_COORD_BITS-1:0]              bin_y,
  input  logic                                   end_pass,
  input  logic                                   end_batch,
  input  logic                                   parity,
  output logic                                   result_update,
  output logic [7:0]                             result_address,
  output logic                                   result_covered,
  output logic [DEPTH_BITS-1:0]                  result_near,
  output logic [DEPTH_BITS-1:0]                  result_far,
  output logic [INDEX_BITS-1:0]                  result_index,
  output logic                                   result_end_pass,
  output logic                                   result_end_batch,
  output logic                                   result_parity
);

  localparam int SLOT_INDEX_BITS = $clog2(SETUP_SLOTS);
  localparam int EDGE_VALUE_BITS = 32;
  localparam int DEPTH_VALUE_BITS = 30;
  localparam int TERMS = 2 * BIN_COORD_BITS + 3;
  localparam int DZI_OFFSET = SETUP_DZI_LSB - SETUP_Z0_LSB;
  localparam int DZJ_OFFSET = SETUP_DZJ_LSB - SETUP_Z0_LSB;
  localparam int ZMAX_OFFSET = SETUP_ZMAX_LSB - SETUP_ZMIN_LSB;
  localparam int INDEX_OFFSET = SETUP_INDEX_LSB - SETUP_ZMIN_LSB;
  localparam int STEP_LSB = PLANE_FRACTION_BITS;

  // edge stage
  logic                                    edge_update;
  logic                                    edge_end_pass;
  logic                                    edge_end_batch;
  logic                                    edge_parity;
  logic [SLOT_INDEX_BITS-1:0]              edge_slot;
  logic [BIN_COORD_BITS-1:0]               edge_x;
  logic [BIN_COORD_BITS-1:0]               edge_y;
  logic [SETUP_Z0_LSB-1:0]                 edge_setup;
  logic [2:0][EDGE_VALUE_BITS-1:0]         edge_sum;
  logic [2:0][EDGE_VALUE_BITS-1:0]         edge_carry;

  // plane stage
  logic                                    plane_update;
  logic                                    plane_end_pass;
  logic                                    plane_end_batch;
  logic                                    plane_parity;
  logic [SLOT_INDEX_BITS-1:0]              plane_slot;
  logic [BIN_COORD_BITS-1:0]               plane_x;
  logic [BIN_COORD_BITS-1:0]               plane_y;
  logic [2:0][EDGE_VALUE_BITS-1:0]         plane_edge_sum;
  logic [2:0][EDGE_VALUE_BITS-1:0]         plane_edge_carry;
  logic [2:0]                              plane_inside;
  logic [SETUP_ZMIN_LSB-SETUP_Z0_LSB-1:0]  plane_setup;
  logic [DEPTH_VALUE_BITS-1:0]             depth_origin;
  logic [DEPTH_VALUE_BITS-1:0]             depth_step_x;
  logic [DEPTH_VALUE_BITS-1:0]             depth_step_y;
  logic [TERMS-1:0][DEPTH_VALUE_BITS-1:0]  near_terms;
  logic [TERMS-1:0][DEPTH_VALUE_BITS-1:0]  far_terms;
  logic [DEPTH_VALUE_BITS-1:0]             near_sum;
  logic [DEPTH_VALUE_BITS-1:0]             near_carry;
  logic [DEPTH_VALUE_BITS-1:0]             far_sum;
  logic [DEPTH_VALUE_BITS-1:0]             far_carry;

  // range stage
  logic                                    range_update;
  logic                                    range_end_pass;
  logic                                    range_end_batch;
  logic                                    range_parity;
  logic [SLOT_INDEX_BITS-1:0]              range_slot;
  logic [7:0]                              range_address;
  logic                                    range_covered;
  logic [1:0][DEPTH_VALUE_BITS-1:0]        range_sum;
  logic [1:0][DEPTH_VALUE_BITS-1:0]        range_carry;
  logic [SETUP_BITS-SETUP_ZMIN_LSB-1:0]    range_setup;
  logic [DEPTH_BITS-1:0]                   depth_min;
  logic [DEPTH_BITS-1:0]                   depth_max;
  logic [DEPTH_VALUE_BITS-1:0]             below_min_term;
  logic [DEPTH_VALUE_BITS-1:0]             above_max_term;
  logic [1:0][DEPTH_BITS-1:0]              clamped;

  // pipeline flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_update <= 1'b0;
      edge_end_pass <= 1'b0;
      edge_end_batch <= 1'b0;
      plane_update <= 1'b0;
      plane_end_pass <= 1'b0;
      plane_end_batch <= 1'b0;
      range_update <= 1'b0;
      range_end_pass <= 1'b0;
      range_end_batch <= 1'b0;
    end else begin
      edge_update <= update;
      edge_end_pass <= end_pass;
      edge_end_batch <= end_batch;
      plane_update <= edge_update;
      plane_end_pass <= edge_end_pass;
      plane_end_batch <= edge_end_batch;
      range_update <= plane_update;
      range_end_pass <= plane_end_pass;
      range_end_batch <= plane_end_batch;
    end
  end

  // pipeline fields
  always_ff @(posedge clk) begin
    edge_slot <= slot[SLOT_INDEX_BITS-1:0];
    edge_x <= bin_x;
    edge_y <= bin_y;
    edge_parity <= parity;
    plane_slot <= edge_slot;
    plane_x <= edge_x;
    plane_y <= edge_y;
    plane_parity <= edge_parity;
    plane_edge_sum <= edge_sum;
    plane_edge_carry <= edge_carry;
    range_slot <= plane_slot;
    range_address <= {plane_y[BIN_COORD_BITS-1:1], plane_x[BIN_COORD_BITS-1:1]};
    range_parity <= plane_parity;
    range_covered <= &plane_inside;
    range_sum[0] <= near_sum;
    range_carry[0] <= near_carry;
    range_sum[1] <= far_sum;
    range_carry[1] <= far_carry;
  end

  // Edge stage: E = c + a x + b y, plus a and b where negative, which moves the bin origin to the
  // corner where the edge function is lowest.
  assign edge_setup = slot_edges[edge_slot];

  for (genvar k = 0; k < 3; k++) begin : g_edge
    localparam int C_LSB = SETUP_EDGE_LSB + k * EDGE_BITS;
    localparam int B_LSB = C_LSB + EDGE_C_BITS;
    localparam int A_LSB = B_LSB + EDGE_B_BITS;

    logic [EDGE_VALUE_BITS-1:0]            a;
    logic [EDGE_VALUE_BITS-1:0]            b;
    logic [TERMS-1:0][EDGE_VALUE_BITS-1:0] terms;

    assign a = EDGE_VALUE_BITS'($signed(edge_setup[A_LSB +: EDGE_A_BITS]));
    assign b = EDGE_VALUE_BITS'($signed(edge_setup[B_LSB +: EDGE_B_BITS]));

    for (genvar n = 0; n < BIN_COORD_BITS; n++) begin : g_bit
      assign terms[n] = (a << n) & {EDGE_VALUE_BITS{edge_x[n]}};
      assign terms[BIN_COORD_BITS + n] = (b << n) & {EDGE_VALUE_BITS{edge_y[n]}};
    end

    assign terms[2 * BIN_COORD_BITS] = EDGE_VALUE_BITS'($signed(edge_setup[C_LSB +: EDGE_C_BITS]));
    assign terms[2 * BIN_COORD_BITS + 1] = a & {EDGE_VALUE_BITS{a[EDGE_VALUE_BITS-1]}};
    assign terms[2 * BIN_COORD_BITS + 2] = b & {EDGE_VALUE_BITS{b[EDGE_VALUE_BITS-1]}};

    slice_compressor #(
      .OPERANDS (TERMS),
      .WIDTH    (EDGE_VALUE_BITS)
    ) u_sum (
      .operands (terms),
      .carry_in (1'b0),
      .sum      (edge_sum[k]),
      .carry    (edge_carry[k])
    );
  end

  // Plane stage: finish the edges, and sum the depth plane at its nearest and farthest corners.
  for (genvar k = 0; k < 3; k++) begin : g_inside
    assign plane_inside[k] = $signed(EDGE_VALUE_BITS'(plane_edge_sum[k] + plane_edge_carry[k])) >= 0;
  end

  assign plane_setup = slot_planes[plane_slot];
  assign depth_origin = DEPTH_VALUE_BITS'($signed(plane_setup[0 +: PLANE_Z0_BITS]));
  assign depth_step_x = DEPTH_VALUE_BITS'($signed(plane_setup[DZI_OFFSET +: PLANE_DZ_BITS]));
  assign depth_step_y = DEPTH_VALUE_BITS'($signed(plane_setup[DZJ_OFFSET +: PLANE_DZ_BITS]));

  for (genvar n = 0; n < BIN_COORD_BITS; n++) begin : g_plane_bit
    assign near_terms[n] = (depth_step_x << n) & {DEPTH_VALUE_BITS{plane_x[n]}};
    assign near_terms[BIN_COORD_BITS + n] = (depth_step_y << n) & {DEPTH_VALUE_BITS{plane_y[n]}};
  end

  assign near_terms[2 * BIN_COORD_BITS] = depth_origin;
  assign near_terms[2 * BIN_COORD_BITS + 1] = depth_step_x & {DEPTH_VALUE_BITS{depth_step_x[DEPTH_VALUE_BITS-1]}};
  assign near_terms[2 * BIN_COORD_BITS + 2] = depth_step_y & {DEPTH_VALUE_BITS{depth_step_y[DEPTH_VALUE_BITS-1]}};

  // The far sum rounds up: 15 goes into the four low bits of the x term of weight 16, which are
  // zero, so floor(Z / 16) of the far sum is ceil of the far corner's depth.
  always_comb begin
    far_terms = near_terms;
    far_terms[STEP_LSB] = near_terms[STEP_LSB] | DEPTH_VALUE_BITS'((1 << STEP_LSB) - 1);
    far_terms[2 * BIN_COORD_BITS + 1] = depth_step_x & {DEPTH_VALUE_BITS{~depth_step_x[DEPTH_VALUE_BITS-1]}};
    far_terms[2 * BIN_COORD_BITS + 2] = depth_step_y & {DEPTH_VALUE_BITS{~depth_step_y[DEPTH_VALUE_BITS-1]}};
  end

  slice_compressor #(
    .OPERANDS (TERMS),
    .WIDTH    (DEPTH_VALUE_BITS)
  ) u_near_sum (
    .operands (near_terms),
    .carry_in (1'b0),
    .sum      (near_sum),
    .carry    (near_carry)
  );

  slice_compressor #(
    .OPERANDS (TERMS),
    .WIDTH    (DEPTH_VALUE_BITS)
  ) u_far_sum (
    .operands (far_terms),
    .carry_in (1'b0),
    .sum      (far_sum),
    .carry    (far_carry)
  );

  // Range stage: clamp both ends to the primitive's depth limits. A step count v is below zmin when
  // 16 v < 16 zmin and above zmax when 16 v >= 16 zmax + 16, so both tests are signs of sums taken
  // straight from the carry-save pair.
  assign range_setup = slot_ranges[range_slot];
  assign depth_min = range_setup[0 +: DEPTH_BITS];
  assign depth_max = range_setup[ZMAX_OFFSET +: DEPTH_BITS];
  assign below_min_term = ~{(DEPTH_VALUE_BITS - DEPTH_BITS - STEP_LSB)'(0), depth_min, STEP_LSB'(0)};
  assign above_max_term = {~{(DEPTH_VALUE_BITS - DEPTH_BITS - STEP_LSB)'(0), depth_max}, STEP_LSB'(0)};

  for (genvar e = 0; e < 2; e++) begin : g_clamp
    logic [DEPTH_VALUE_BITS-1:0] below_sum;
    logic [DEPTH_VALUE_BITS-1:0] below_carry;
    logic [DEPTH_VALUE_BITS-1:0] above_sum;
    logic [DEPTH_VALUE_BITS-1:0] above_carry;
    logic                        below;
    logic                        above;
    logic [DEPTH_VALUE_BITS-1:0] value;

    slice_compressor #(
      .OPERANDS (3),
      .WIDTH    (DEPTH_VALUE_BITS)
    ) u_below (
      .operands ({below_min_term, range_carry[e], range_sum[e]}),
      .carry_in (1'b1),
      .sum      (below_sum),
      .carry    (below_carry)
    );

    slice_compressor #(
      .OPERANDS (3),
      .WIDTH    (DEPTH_VALUE_BITS)
    ) u_above (
      .operands ({above_max_term, range_carry[e], range_sum[e]}),
      .carry_in (1'b0),
      .sum      (above_sum),
      .carry    (above_carry)
    );

    assign below = $signed(DEPTH_VALUE_BITS'(below_sum + below_carry)) < 0;
    assign above = $signed(DEPTH_VALUE_BITS'(above_sum + above_carry)) >= 0;
    assign value = range_sum[e] + range_carry[e];

    always_comb begin
      if (below) begin
        clamped[e] = depth_min;
      end else if (above) begin
        clamped[e] = depth_max;
      end else begin
        clamped[e] = DEPTH_BITS'(value >> STEP_LSB);
      end
    end
  end

  // to the append pipeline
  assign result_update = range_update;
  assign result_address = range_address;
  assign result_covered = range_covered;
  assign result_near = clamped[0];
  assign result_far = clamped[1];
  assign result_index = range_setup[INDEX_OFFSET +: INDEX_BITS];
  assign result_end_pass = range_end_pass;
  assign result_end_batch = range_end_batch;
  assign result_parity = range_parity;

  // The range stage reads its slot before a write in the same cycle takes effect, so only the
  // edge and plane stages can be hit by a slot reuse. The state is random until the first reset.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(edge_update && slot_write[edge_slot]));
      assert (!(plane_update && slot_write[plane_slot]));
      assert (!(update && (int'(slot) >= SETUP_SLOTS)));
    end
  end
`endif

endmodule
