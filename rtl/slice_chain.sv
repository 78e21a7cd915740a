// Chain flit registers at the west and east edges, and this slice's view of the flit

module slice_chain
  import tiler_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slice_id,
  input  logic [FLIT_BITS-1:0]      chain_in,
  output logic [FLIT_BITS-1:0]      chain_out,
  output logic                      update,
  output logic [BIN_COORD_BITS-1:0] bin_x,
  output logic [BIN_COORD_BITS-1:0] bin_y,
  output logic [SLOT_BITS-1:0]      slot,
  output logic                      setup_write,
  output logic [SETUP_SLOTS-1:0]    slot_write,
  output logic [SETUP_BITS-1:0]     setup,
  output logic                      config_write,
  output logic                      end_pass,
  output logic                      end_batch,
  output logic                      parity
);

  flit_t incoming;
  flit_t west;
  flit_t east;
  logic [SLICES-1:0] mask;

  assign incoming = flit_t'(chain_in);

  // west and east registers, flags reset
  always_ff @(posedge clk) begin
    west <= incoming;
    east <= west;
    if (!rst_n) begin
      west.valid <= 1'b0;
      west.config_flit <= 1'b0;
      west.setup_write <= 1'b0;
      west.mask <= '0;
      west.end_primitive <= 1'b0;
      west.end_pass <= 1'b0;
      west.end_batch <= 1'b0;
      east.valid <= 1'b0;
      east.config_flit <= 1'b0;
      east.setup_write <= 1'b0;
      east.mask <= '0;
      east.end_primitive <= 1'b0;
      east.end_pass <= 1'b0;
      east.end_batch <= 1'b0;
    end
  end

  assign chain_out = east;

  // this slice's bin in the window
  assign mask = west.mask;
  assign update = west.valid & mask[slice_id];
  assign bin_x = west.window_x + BIN_COORD_BITS'(slice_id[0] ^ west.window_x[0]);
  assign bin_y = west.window_y + BIN_COORD_BITS'(slice_id[1] ^ west.window_y[0]);

  // The slot and parity go out qualified by their flit's update or pass mark, which also keeps
  // synthesis from merging the next stage's copies with the east register.
  assign slot = west.slot & {SLOT_BITS{update}};
  assign setup = west.setup;
  assign setup_write = west.valid & west.setup_write;
  assign config_write = west.valid & west.config_flit;

  for (genvar k = 0; k < SETUP_SLOTS; k++) begin : g_slot_write
    assign slot_write[k] = setup_write & (west.slot == SLOT_BITS'(k));
  end

  // pass marks
  assign end_pass = west.valid & west.end_pass;
  assign end_batch = west.valid & west.end_batch;
  assign parity = west.parity & end_pass;

endmodule
