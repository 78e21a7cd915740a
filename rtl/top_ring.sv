// Register ring node 0 with the configuration and counter crossings.
// Ring writes land in shadow registers on ring_clk, and every write to a configuration register sends the
// whole set to the core by request and acknowledge, where it is kept as the pending configuration. The core
// counters travel the other way through a free-running crossing, so a ring read never waits for the core.

module top_ring
  import tiler_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [15:0]          batches,
  input  logic [15:0]          updates,
  input  logic [15:0]          binning_cycles,
  output logic [63:0]          pending_config
);

  localparam int SIZE_BITS = 2 * BIN_COORD_BITS;
  localparam int REGISTERS = 8;

  logic                            in_valid;
  logic [RING_BITS-1:0]            in_data;
  logic                            write_strobe;
  logic [RING_REGISTER_BITS-1:0]   write_register;
  logic [RING_BITS-1:0]            write_data;
  logic [2:0][THRESHOLD_BITS-1:0]  threshold;
  logic [SIZE_BITS-1:0]            batch_size;
  logic                            config_write;
  logic                            config_busy;
  logic [63:0]                     config_word;
  logic                            config_load;
  logic [47:0]                     counters;
  logic [REGISTERS*RING_BITS-1:0]  read_values;
  logic                            unused_counter_busy;
  logic                            unused_counter_load;
  logic [63:SIZE_BITS+48]          unused_config_word;

  // ring input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  ring_node #(
    .REGISTERS (REGISTERS)
  ) u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .node_id        (3'd0),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .read_values    (read_values),
    .write_strobe   (write_strobe),
    .write_register (write_register),
    .write_data     (write_data)
  );

  // configuration shadows
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      threshold[0] <= DEFAULT_THRESHOLD0;
      threshold[1] <= DEFAULT_THRESHOLD1;
      threshold[2] <= DEFAULT_THRESHOLD2;
      batch_size <= DEFAULT_BATCH_SIZE[SIZE_BITS-1:0];
    end else if (write_strobe) begin
      case (write_register)
        REG_THRESHOLD0: threshold[0] <= write_data;
        REG_THRESHOLD1: threshold[1] <= write_data;
        REG_THRESHOLD2: threshold[2] <= write_data;
        REG_BATCH_SIZE: batch_size <= write_data[SIZE_BITS-1:0];
        default: ;
      endcase
    end
  end

  assign config_write = write_strobe & (write_register <= REG_BATCH_SIZE);

  cdc_handshake #(
    .WIDTH (64)
  ) u_config_crossing (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_rst_n),
    .source_start      (config_write),
    .source_data       ({{(16 - SIZE_BITS){1'b0}}, batch_size, threshold}),
    .source_busy       (config_busy),
    .destination_clk   (core_clk),
    .destination_rst_n (core_rst_n),
    .destination_data  (config_word),
    .destination_load  (config_load)
  );

  // pending configuration in the core
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_config <= {DEFAULT_BATCH_SIZE, DEFAULT_THRESHOLD2, DEFAULT_THRESHOLD1, DEFAULT_THRESHOLD0};
    end else if (config_load) begin
      pending_config <= {{(16 - SIZE_BITS){1'b0}}, config_word[SIZE_BITS+47:0]};
    end
  end

  assign unused_config_word = config_word[63:SIZE_BITS+48];

  // counter mirror
  cdc_handshake #(
    .WIDTH (48)
  ) u_counter_crossing (
    .source_clk        (core_clk),
    .source_rst_n      (core_rst_n),
    .source_start      (1'b1),
    .source_data       ({binning_cycles, updates, batches}),
    .source_busy       (unused_counter_busy),
    .destination_clk   (ring_clk),
    .destination_rst_n (ring_rst_n),
    .destination_data  (counters),
    .destination_load  (unused_counter_load)
  );

  // register file, address 0 in the low bits
  assign read_values = {counters, {(RING_BITS - 1){1'b0}}, config_busy,
                        {(RING_BITS - SIZE_BITS){1'b0}}, batch_size, threshold};

endmodule
