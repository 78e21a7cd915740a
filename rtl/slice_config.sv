// Batch configuration, taken from a configuration flit

module slice_config
  import tiler_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             config_write,
  input  logic [CONFIG_HEIGHT_LSB+BIN_COORD_BITS-1:0] setup,
  output logic [2:0][THRESHOLD_BITS-1:0]   thresholds,
  output logic [BIN_COORD_BITS-1:0]        width_minus_one,
  output logic [BIN_COORD_BITS-1:0]        height_minus_one
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresholds[0] <= DEFAULT_THRESHOLD0;
      thresholds[1] <= DEFAULT_THRESHOLD1;
      thresholds[2] <= DEFAULT_THRESHOLD2;
      width_minus_one <= DEFAULT_BATCH_SIZE[4:0];
      height_minus_one <= DEFAULT_BATCH_SIZE[9:5];
    end else if (config_write) begin
      thresholds[0] <= setup[CONFIG_THRESHOLD0_LSB +: THRESHOLD_BITS];
      thresholds[1] <= setup[CONFIG_THRESHOLD1_LSB +: THRESHOLD_BITS];
      thresholds[2] <= setup[CONFIG_THRESHOLD2_LSB +: THRESHOLD_BITS];
      width_minus_one <= setup[CONFIG_WIDTH_LSB +: BIN_COORD_BITS];
      height_minus_one <= setup[CONFIG_HEIGHT_LSB +: BIN_COORD_BITS];
    end
  end

endmodule
