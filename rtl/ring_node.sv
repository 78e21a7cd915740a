// Register-ring node: one register stage that decodes the frames passing through it.
// The first flit after an idle cycle is a header. When the header addresses this node, a
// read replaces the second flit with the register value and a write strobes the second
// flit into the register. After reset the node decodes nothing until it has seen an idle
// cycle, so a frame cut by the reset passes unchanged. The first cycle after the release
// does not count as idle, since the register ahead may still show its reset value.

module ring_node #(
  parameter int REGISTERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              node_id,
  input  logic                    in_valid,
  input  logic [15:0]             in_data,
  output logic                    out_valid,
  output logic [15:0]             out_data,
  input  logic [REGISTERS*16-1:0] read_values,
  output logic                    write_strobe,
  output logic [3:0]              write_register,
  output logic [15:0]             write_data
);

  logic        settled;
  logic        previous_idle;
  logic        header;
  logic        addressed;
  logic        read_pending;
  logic        write_pending;
  logic [3:0]  register_select;
  logic [15:0] read_value;

  // header decode
  assign header = in_valid & previous_idle;
  assign addressed = in_data[14:12] == node_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
      previous_idle <= 1'b0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      out_valid <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      settled <= 1'b1;
      previous_idle <= settled & ~in_valid;
      read_pending <= header & addressed & ~in_data[15];
      write_pending <= header & addressed & in_data[15];
      out_valid <= in_valid;
      write_strobe <= in_valid & write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      register_select <= in_data[11:8];
    end
  end

  // register read, 0 beyond the last register
  always_comb begin
    read_value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (register_select == 4'(r)) begin
        read_value = read_values[16*r +: 16];
      end
    end
  end

  // flit stage
  always_ff @(posedge clk) begin
    if (read_pending) begin
      out_data <= read_value;
    end else begin
      out_data <= in_data;
    end
  end

  assign write_register = register_select;
  assign write_data = out_data;

endmodule
