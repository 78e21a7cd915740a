// Four-state model of the fakeram_256x128 macro

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Read data stays unknown until its word is written. An unknown enable or
  // address spoils the read data and every word that the access may write, so
  // an SRAM control that the reset leaves unknown shows at the outputs.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
      if (we_in !== 1'b0) begin
        if ($isunknown(addr_in)) begin
          for (int word = 0; word < 256; word++) begin
            memory[word] <= 'x;
          end
        end else if (ce_in === 1'b1 && we_in === 1'b1) begin
          memory[addr_in] <= wd_in;
        end else begin
          memory[addr_in] <= 'x;
        end
      end
    end
  end

endmodule
