// Word crossing by four-phase request and acknowledge.
// The source captures its word into a hold register and raises request. The destination
// loads the hold register when it sees request without its own acknowledge, raises
// acknowledge, and drops it after request has fallen. The hold register changes only
// while request and the synchronised acknowledge are both low, so every load is whole.
// We assume both sides are reset together at power-up, with both clocks running.

module cdc_handshake #(
  parameter int WIDTH = 16
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_start,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_load
);

  logic             changed;
  logic             request;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;
  logic [4:0]       settle_count;
  logic             settled;
  logic             capture;
  logic             request_synced;
  logic             acknowledge;
  logic             load;

  // source side
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (source_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // A source reset can cut a request that is still on its way through the destination
  // synchroniser. Captures wait 16 cycles after the reset, which together with the
  // 16-cycle minimum reset covers three periods of a destination clock up to 10 times slower.
  assign settled = settle_count[4];
  assign capture = source_rst_n & settled & changed & ~request & ~acknowledge_synced;
  assign source_busy = changed | request | acknowledge_synced;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      settle_count <= '0;
      changed <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      // source_data may change at the edge that samples source_start, so a start in the
      // capture cycle marks the word as changed again.
      changed <= source_start | (changed & ~capture);
      request <= capture | (request & ~acknowledge_synced);
    end
  end

  always_ff @(posedge source_clk) begin
    if (capture) begin
      hold <= source_data;
    end
  end

  // destination side
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (destination_clk),
    .d   (request),
    .q   (request_synced)
  );

  assign load = destination_rst_n & request_synced & ~acknowledge;

  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_load <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      destination_load <= load;
    end
  end

  // Not reset. A destination reset alone can load the same word again.
  always_ff @(posedge destination_clk) begin
    if (load) begin
      destination_data <= hold;
    end
  end

endmodule
