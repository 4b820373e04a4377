// Link bank model with a stuck bit

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  // Bit 5 of word 37 always reads 1
  localparam [7:0] STUCK_WORD = 8'd37;
  localparam integer STUCK_BIT = 5;

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
      if (addr_in == STUCK_WORD)
        rd_out[STUCK_BIT] <= 1'b1;
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
