// Primitive input register and flow control.
// An accepted primitive waits in the input register for one cycle and then goes into the buffer or the fetch
// register, unless a buffer read takes the port. prim_ready comes from a flop that promises room for one more
// transfer. It stays low until the slices have finished their initial clear, and after prim_last until the
// batch's configuration flit has been sent, because the next batch's configuration is latched at its first
// accepted primitive.

module top_input
  import tiler_pkg::*;
#(
  localparam int LAST_BIT = PRIM_YMAX_LSB + BIN_COORD_BITS,
  localparam int STORED_BITS = LAST_BIT + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   prim_valid,
  output logic                   prim_ready,
  input  logic [PRIM_BITS-1:0]   prim_data,
  input  logic                   prim_last,

  output logic                   input_valid,
  output logic [STORED_BITS-1:0] input_word,
  input  logic                   read_issue,
  input  logic                   read_issue_next,
  input  logic                   room_one_next,
  input  logic                   room_two_next,

  input  logic                   clear_done,
  input  logic [63:0]            pending_config,
  output logic [63:0]            batch_config,
  input  logic                   config_sent
);

  logic ready;
  logic accept;
  logic input_valid_next;
  logic batch_open;
  logic batch_open_next;
  logic config_pending;
  logic config_pending_next;
  logic room;
  logic port_free;
  logic ready_next;
  logic [PRIM_BITS-1:LAST_BIT] unused_reserved;

  // The synchronised reset falls with core_rst_n, so no transfer is taken at the first edge of a reset.
  assign prim_ready = ready & rst_n;
  assign accept = prim_valid & prim_ready;
  assign unused_reserved = prim_data[PRIM_BITS-1:LAST_BIT];

  // the input register empties in every cycle without a buffer read
  assign input_valid_next = accept | (input_valid & read_issue);

  // batch bookkeeping
  assign batch_open_next = accept ? ~prim_last : batch_open;
  assign config_pending_next = (accept & ~batch_open) | (config_pending & ~config_sent);

  // ready for the next cycle
  assign room = input_valid_next ? room_two_next : room_one_next;
  assign port_free = ~input_valid_next | ~read_issue_next;
  assign ready_next = clear_done & room & port_free & (batch_open_next | ~config_pending_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      batch_open <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      ready <= ready_next;
      input_valid <= input_valid_next;
      batch_open <= batch_open_next;
      config_pending <= config_pending_next;
    end
  end

  // primitive word, with the last flag above the bin bounds
  always_ff @(posedge clk) begin
    if (accept) begin
      input_word <= {prim_last, prim_data[LAST_BIT-1:0]};
    end
  end

  // batch configuration, latched at the batch's first primitive
  always_ff @(posedge clk) begin
    if (accept & ~batch_open) begin
      batch_config <= pending_config;
    end
  end

endmodule
