// Link bank model with a stuck read bit

module fakeram7_256x32 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [31:0]  wd_in,
  output reg [31:0]  rd_out
);

  // Bit 17 of word 148 always reads 1
  // Only link bank 2 holds a pattern word at 148, so the other banks read as usual.
  localparam [7:0] STUCK_WORD = 8'd148;
  localparam integer STUCK_BIT = 17;

  reg [31:0] memory [0:255];

  integer index;

  always @(posedge clk) begin
    if ((^ce_in) === 1'bx || (ce_in === 1'b1 && (^{we_in, addr_in}) === 1'bx)) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end else if (ce_in) begin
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
