// Four-state model of the fakeregfile_128x64 macro

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // read port, old word when the write port hits the same address
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // An unknown enable or address spoils every word that the write may reach.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ($isunknown(waddr_in)) begin
        for (int word = 0; word < 128; word++) begin
          memory[word] <= 'x;
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= 'x;
      end
    end
  end

endmodule
