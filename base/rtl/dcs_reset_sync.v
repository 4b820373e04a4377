// Core reset synchroniser

module dcs_reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output rst_sync_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Hand the reset to the tester in scan mode
  assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
