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
  logic batch_open;
  logic config_pending;
  logic config_kept;
  logic held;
  logic ready_idle;
  logic ready_accept;
  logic config_load;
  logic [63:0] config_sample;
  logic [PRIM_BITS-1:LAST_BIT] unused_reserved;

  // The synchronised reset falls with core_rst_n, so no transfer is taken at the first edge of a reset.
  assign prim_ready = ready & rst_n;
  assign accept = prim_valid & prim_ready;

  // The input register empties in every cycle without a buffer read. A primitive held by a read keeps it full.
  assign held = input_valid & read_issue;
  assign config_kept = config_pending & ~config_sent;

  // Ready for the next cycle, worked out from registers for either outcome of this cycle's transfer and picked
  // by accept at the end, so prim_valid and prim_last pass only a few gates on their way to the ready flop.
  assign ready_idle = clear_done & (held ? room_two_next & ~read_issue_next : room_one_next)
                    & (batch_open | ~config_kept);
  assign ready_accept = clear_done & room_two_next & ~read_issue_next
                      & (~prim_last | ~(~batch_open | config_kept));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      input_valid <= 1'b0;
      batch_open <= 1'b0;
      config_pending <= 1'b0;
    end else begin
      ready <= accept ? ready_accept : ready_idle;
      input_valid <= accept | held;
      if (accept) begin
        batch_open <= ~prim_last;
      end
      config_pending <= (accept & ~batch_open) | config_kept;
    end
  end

  // Primitive word, with the last flag above the bin bounds. The register takes the port whenever it offered
  // room, which it does only while it holds nothing, so its enables come from the ready flop.
  assign unused_reserved = prim_data[PRIM_BITS-1:LAST_BIT];

  always_ff @(posedge clk) begin
    if (ready) begin
      input_word <= {prim_last, prim_data[LAST_BIT-1:0]};
    end
  end

  // Batch configuration, as pending at the batch's first primitive. It is copied one cycle later from a free
  // running sample, so that prim_valid does not drive the enables of the whole register. The walker and the
  // configuration flit read it two cycles after the accept at the earliest.
  always_ff @(posedge clk) begin
    config_sample <= pending_config;
    config_load <= accept & ~batch_open;
    if (config_load) begin
      batch_config <= config_sample;
    end
  end

endmodule
