// Pass-done parity and the status lanes towards the west

module slice_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_done,
  input  logic       readout_done,
  input  logic       readout_parity,
  input  logic [2:0] status_in,
  output logic [3:0] status_out
);

  logic       parity;
  logic [3:0] status_east;

  // The initial clear counts as pass 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b1;
    end else if (clear_done) begin
      parity <= 1'b0;
    end else if (readout_done) begin
      parity <= readout_parity;
    end
  end

  // two registers per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_east <= '1;
      status_out <= '1;
    end else begin
      status_east <= {status_in, parity};
      status_out <= status_east;
    end
  end

endmodule
