// Skid register: a valid/ready stage at full rate with every output taken from a flop.
// Words go straight to the output register while it is free or draining. When the output
// stalls, the word that was already accepted waits in the skid register and in_ready falls
// until the output takes it.

module skid_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             output_free;
  logic             accept;
  logic             skid_valid_next;

  assign output_free = ~out_valid | out_ready;
  assign accept = in_valid & in_ready;

  // skid fills on a stalled output, drains into a free one
  always_comb begin
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else begin
      skid_valid_next = skid_valid | accept;
    end
  end

  // valid state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (output_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else begin
        out_data <= in_data;
      end
    end
    if (in_ready) begin
      skid_data <= in_data;
    end
  end

endmodule
