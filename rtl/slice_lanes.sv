// Stream lanes: this slice's stream as lane 0, the west neighbour's lanes 0 to 2 as lanes 1 to 3

module slice_lanes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         own_valid,
  input  logic [31:0]  own_data,
  output logic         own_ready,
  input  logic [2:0]   lane_in_valid,
  input  logic [95:0]  lane_in_data,
  output logic [2:0]   lane_in_ready,
  output logic [3:0]   lane_out_valid,
  output logic [127:0] lane_out_data,
  input  logic [3:0]   lane_out_ready
);

  logic [3:0]       in_valid;
  logic [3:0][31:0] in_data;
  logic [3:0]       in_ready;

  assign in_valid = {lane_in_valid, own_valid};
  assign in_data = {lane_in_data, own_data};
  assign own_ready = in_ready[0];
  assign lane_in_ready = in_ready[3:1];

  for (genvar k = 0; k < 4; k++) begin : g_lane
    skid_register #(
      .WIDTH (32)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid[k]),
      .in_data   (in_data[k]),
      .in_ready  (in_ready[k]),
      .out_valid (lane_out_valid[k]),
      .out_data  (lane_out_data[32*k +: 32]),
      .out_ready (lane_out_ready[k])
    );
  end

endmodule
