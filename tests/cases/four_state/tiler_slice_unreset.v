// Slice netlist whose lane 0 valid register has no reset

// Every other output is tied or comes from a reset register, so lane_out_valid[0]
// is the only control output that the reset leaves unknown.
module tiler_slice (core_clk, core_rst_in_n, core_rst_out_n, ring_clk, ring_in_valid, ring_out_valid, ring_rst_in_n,
    ring_rst_out_n, scan_enable, chain_in, chain_out, lane_in_data, lane_in_ready, lane_in_valid, lane_out_data,
    lane_out_ready, lane_out_valid, ring_in_data, ring_out_data, scan_in, scan_out, slice_id, status_in, status_out);
  input core_clk;
  input core_rst_in_n;
  output core_rst_out_n;
  input ring_clk;
  input ring_in_valid;
  output ring_out_valid;
  input ring_rst_in_n;
  output ring_rst_out_n;
  input scan_enable;
  input [373:0] chain_in;
  output [373:0] chain_out;
  input [95:0] lane_in_data;
  output [2:0] lane_in_ready;
  input [2:0] lane_in_valid;
  output [127:0] lane_out_data;
  input [3:0] lane_out_ready;
  output [3:0] lane_out_valid;
  input [15:0] ring_in_data;
  output [15:0] ring_out_data;
  input [16:0] scan_in;
  output [16:0] scan_out;
  input [1:0] slice_id;
  input [2:0] status_in;
  output [3:0] status_out;

  wire core_rst_in;
  wire ring_rst_in;
  wire lane_valid_hold;

  // reset registers
  INVx1_ASAP7_75t_R core_rst_invert (.A(core_rst_in_n), .Y(core_rst_in));
  DFFHQNx1_ASAP7_75t_R core_rst_register (.CLK(core_clk), .D(core_rst_in), .QN(core_rst_out_n));
  INVx1_ASAP7_75t_R ring_rst_invert (.A(ring_rst_in_n), .Y(ring_rst_in));
  DFFHQNx1_ASAP7_75t_R ring_rst_register (.CLK(ring_clk), .D(ring_rst_in), .QN(ring_rst_out_n));

  // lane 0 valid, held by its own output and never cleared
  INVx1_ASAP7_75t_R lane_valid_invert (.A(lane_out_valid[0]), .Y(lane_valid_hold));
  DFFHQNx1_ASAP7_75t_R lane_valid_register (.CLK(core_clk), .D(lane_valid_hold), .QN(lane_out_valid[0]));

  // idle outputs
  assign chain_out = 374'b0;
  assign lane_in_ready = 3'b0;
  assign lane_out_data = 128'b0;
  assign lane_out_valid[3:1] = 3'b0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = 16'b0;
  assign scan_out = 17'b0;
  assign status_out = 4'b0;
endmodule
