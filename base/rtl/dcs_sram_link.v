// Link bank wrapper

module dcs_sram_link (
  input         clk,
  input         scan_en,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  input         mbist_sel,
  input         mbist_ce,
  input         mbist_we,
  input  [7:0]  mbist_addr,
  input         mbist_wdata,
  output [31:0] rdata
);

  wire        macro_ce;
  wire        macro_we;
  wire [7:0]  macro_addr;
  wire [31:0] macro_wdata;

  // Select the test or the functional side
  assign macro_we    = mbist_sel ? mbist_we : we;
  assign macro_addr  = mbist_sel ? mbist_addr : addr;
  assign macro_wdata = mbist_sel ? {32{mbist_wdata}} : wdata;

  // Block the enable in scan shift so the chains never write the array
  assign macro_ce = (mbist_sel ? mbist_ce : ce) & ~scan_en;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
