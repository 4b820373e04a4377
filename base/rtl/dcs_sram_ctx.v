// Context table wrapper

module dcs_sram_ctx (
  input         clk,
  input         scan_en,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         mbist_sel,
  input         mbist_ce,
  input         mbist_we,
  input  [6:0]  mbist_addr,
  input         mbist_wdata
);

  wire        macro_ren;
  wire        macro_wen;
  wire [6:0]  macro_raddr;
  wire [6:0]  macro_waddr;
  wire [63:0] macro_wdata;

  // Select the test or the functional side
  assign macro_raddr = mbist_sel ? mbist_addr : raddr;
  assign macro_waddr = mbist_sel ? mbist_addr : waddr;
  assign macro_wdata = mbist_sel ? {64{mbist_wdata}} : wdata;

  // Block both enables in scan shift so the chains never write the array
  assign macro_ren = (mbist_sel ? mbist_ce & ~mbist_we : ren) & ~scan_en;
  assign macro_wen = (mbist_sel ? mbist_ce & mbist_we : wen) & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
