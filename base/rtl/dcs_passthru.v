// DMA read-return pass-through

module dcs_passthru (
  input          clk,
  input  [575:0] dma_in,
  output [575:0] dma_out
);

  reg [575:0] stage1;
  reg [575:0] stage2;

  // Delay by exactly two edges, no reset
  always @(posedge clk) begin
    stage1 <= dma_in;
    stage2 <= stage1;
  end

  assign dma_out = stage2;

endmodule
